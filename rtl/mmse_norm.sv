// Normalize, round and output stream

module mmse_norm
  import mmse_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         res_valid,
  input  logic [319:0] res_re,
  input  logic [319:0] res_im,
  input  logic         issue_last,
  input  ctx_t         issue_ctx,
  input  logic [7:0]   layer_mask,
  input  logic         norm_clear,
  output logic         wr_valid,
  output logic [1:0]   wr_target,
  output logic [7:0]   wr_addr,
  output logic [255:0] wr_data,
  output logic         test_fail,
  output logic [1:0]   x_class,
  output logic [5:0]   weight_bits,
  output logic         out_pop,
  output logic [255:0] m_axis_tdata,
  output logic [0:0]   m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready
);

  assign wr_valid = 1'b0;
  assign wr_target = 2'd0;
  assign wr_addr = 8'd0;
  assign wr_data = '0;
  assign test_fail = 1'b0;
  assign x_class = 2'd0;
  assign weight_bits = 6'd0;
  assign out_pop = 1'b0;
  assign m_axis_tdata = '0;
  assign m_axis_tuser = 1'b0;
  assign m_axis_tlast = 1'b0;
  assign m_axis_tvalid = 1'b0;

endmodule
