// Staging buffer and packet parser

module mmse_stage
  import mmse_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [383:0] s_axis_tdata,
  input  logic [2:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         slot_strobe,
  output logic         ring_ce,
  output logic         ring_we,
  output logic [7:0]   ring_addr,
  output logic [255:0] ring_wdata_lo,
  output logic [255:0] ring_wdata_hi,
  output logic         ring_rd_valid,
  input  logic         ring_rd_req,
  input  logic [7:0]   ring_rd_addr,
  output logic         ring_rd_grant,
  input  logic [8:0]   ring_head,
  output logic [8:0]   ring_tail,
  output logic         group_valid,
  output logic [6:0]   group_len,
  input  logic         group_pop,
  input  logic         bypass_ready,
  output logic         bypass_valid,
  output logic [3:0]   bypass_subband,
  output logic         bypass_out_of_range,
  output logic         bypass_tlast,
  output logic [383:0] bypass_data
);

  assign s_axis_tready = 1'b0;
  assign ring_ce = 1'b0;
  assign ring_we = 1'b0;
  assign ring_addr = 8'd0;
  assign ring_wdata_lo = '0;
  assign ring_wdata_hi = '0;
  assign ring_rd_valid = 1'b0;
  assign ring_rd_grant = 1'b0;
  assign ring_tail = 9'd0;
  assign group_valid = 1'b0;
  assign group_len = 7'd0;
  assign bypass_valid = 1'b0;
  assign bypass_subband = 4'd0;
  assign bypass_out_of_range = 1'b0;
  assign bypass_tlast = 1'b0;
  assign bypass_data = '0;

endmodule
