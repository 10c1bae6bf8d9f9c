// Reset synchronizer

module mmse_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_out,
  output logic port_rst_out
);

  logic first_stage;
  logic second_stage;
  logic port_stage;

  // Assert at once, release after two rising edges
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first_stage <= 1'b1;
      second_stage <= 1'b1;
      port_stage <= 1'b1;
    end else begin
      first_stage <= 1'b0;
      second_stage <= first_stage;
      port_stage <= first_stage;
    end
  end

  // Gate the stream handshakes with a second-stage copy that sees the same first stage, so
  // the paths to the ports stay off the reset tree
  assign rst_out = second_stage;
  assign port_rst_out = port_stage;

endmodule
