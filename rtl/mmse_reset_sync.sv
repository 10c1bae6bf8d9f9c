// Reset synchronizer

module mmse_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_out,
  output logic port_rst_out
);

  logic first_stage;
  logic second_stage;

  // Assert at once, release after two rising edges
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first_stage <= 1'b1;
      second_stage <= 1'b1;
    end else begin
      first_stage <= 1'b0;
      second_stage <= first_stage;
    end
  end

  // The stream handshakes take the same second stage on a net of their own. A copy of the
  // second stage would make the first stage feed two flip-flops, which a synchronizer must not.
  assign rst_out = second_stage;
  assign port_rst_out = second_stage;

endmodule
