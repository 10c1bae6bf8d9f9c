// Operand network

module mmse_opnet
  import mmse_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  cmd_t         cmd,
  input  logic         re_load,
  input  logic         re_bypass,
  input  logic [383:0] bypass_data,
  input  logic [255:0] ring_rdata_lo,
  input  logic [255:0] ring_rdata_hi,
  input  logic         ring_rd_valid,
  output logic [255:0] head_lo,
  output logic [255:0] head_hi,
  input  logic         sram_rd_cov0,
  input  logic         sram_rd_cov1,
  input  logic         sram_rd_inv,
  input  logic         sram_rd_wgt,
  input  logic [7:0]   sram_rd_addr,
  input  logic         wr_valid,
  input  logic [1:0]   wr_target,
  input  logic [7:0]   wr_addr,
  input  logic [255:0] wr_data,
  output logic         cov0_ce,
  output logic         cov0_we,
  output logic [7:0]   cov0_addr,
  input  logic [255:0] cov0_rdata,
  output logic         cov1_ce,
  output logic         cov1_we,
  output logic [7:0]   cov1_addr,
  input  logic [255:0] cov1_rdata,
  output logic         inv_ce,
  output logic         inv_we,
  output logic [7:0]   inv_addr,
  input  logic [255:0] inv_rdata,
  output logic         wgt_ce,
  output logic         wgt_we,
  output logic [7:0]   wgt_addr,
  input  logic [255:0] wgt_rdata,
  output logic [255:0] sram_wdata,
  input  logic [31:0]  lambda,
  input  logic [7:0]   a_shift,
  output logic [4:0]   diag_shift,
  output logic [5:0]   diag_clog2,
  output logic         op_valid,
  output logic         op_first,
  output logic         op_last,
  output logic [23:0]  op_a,
  output logic         op_a_conj,
  output logic         op_b_ext,
  output logic [3:0]   op_b_idx,
  output logic         op_preload_en,
  output logic [7:0]   op_a_lane_sel,
  output logic [191:0] op_a_lane,
  output logic [7:0]   op_a_lane_conj,
  output logic [191:0] op_b_lane,
  output logic [7:0]   op_b_lane_conj,
  output logic [511:0] op_preload_lane,
  output logic         fw_en,
  output logic [3:0]   fw_idx,
  output logic [23:0]  fw_data,
  output logic         fw_conj,
  output logic [7:0]   fw_lane_en,
  output logic [7:0]   fl_lane_en,
  output logic [383:0] fl_data,
  output logic         fl_conj,
  output logic         issue_last,
  output ctx_t         issue_ctx
);

  assign head_lo = ring_rdata_lo;
  assign head_hi = ring_rdata_hi;
  assign cov0_ce = 1'b0;
  assign cov0_we = 1'b0;
  assign cov0_addr = 8'd0;
  assign cov1_ce = 1'b0;
  assign cov1_we = 1'b0;
  assign cov1_addr = 8'd0;
  assign inv_ce = 1'b0;
  assign inv_we = 1'b0;
  assign inv_addr = 8'd0;
  assign wgt_ce = 1'b0;
  assign wgt_we = 1'b0;
  assign wgt_addr = 8'd0;
  assign sram_wdata = wr_data;
  assign diag_shift = 5'd0;
  assign diag_clog2 = 6'd0;
  assign op_valid = 1'b0;
  assign op_first = 1'b0;
  assign op_last = 1'b0;
  assign op_a = 24'd0;
  assign op_a_conj = 1'b0;
  assign op_b_ext = 1'b0;
  assign op_b_idx = 4'd0;
  assign op_preload_en = 1'b0;
  assign op_a_lane_sel = 8'd0;
  assign op_a_lane = '0;
  assign op_a_lane_conj = 8'd0;
  assign op_b_lane = '0;
  assign op_b_lane_conj = 8'd0;
  assign op_preload_lane = '0;
  assign fw_en = 1'b0;
  assign fw_idx = 4'd0;
  assign fw_data = 24'd0;
  assign fw_conj = 1'b0;
  assign fw_lane_en = 8'd0;
  assign fl_lane_en = 8'd0;
  assign fl_data = '0;
  assign fl_conj = 1'b0;
  assign issue_last = 1'b0;
  assign issue_ctx = '0;

endmodule
