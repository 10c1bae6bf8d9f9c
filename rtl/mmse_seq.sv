// Slot sequencer

module mmse_seq
  import mmse_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  output logic         ring_rd_req,
  output logic [7:0]   ring_rd_addr,
  input  logic         ring_rd_grant,
  output logic [8:0]   ring_head,
  input  logic [8:0]   ring_tail,
  input  logic         group_valid,
  input  logic [6:0]   group_len,
  output logic         group_pop,
  output logic         bypass_ready,
  input  logic         bypass_valid,
  input  logic [3:0]   bypass_subband,
  input  logic         bypass_out_of_range,
  input  logic         bypass_tlast,
  input  logic [255:0] head_lo,
  input  logic [255:0] head_hi,
  output cmd_t         cmd,
  output logic         re_load,
  output logic         re_bypass,
  output logic         sram_rd_cov0,
  output logic         sram_rd_cov1,
  output logic         sram_rd_inv,
  output logic         sram_rd_wgt,
  output logic [7:0]   sram_rd_addr,
  output logic [31:0]  lambda,
  output logic [7:0]   a_shift,
  input  logic [4:0]   diag_shift,
  input  logic [5:0]   diag_clog2,
  output logic         norm_clear,
  input  logic         test_fail,
  input  logic [1:0]   x_class,
  input  logic [5:0]   weight_bits,
  input  logic         out_pop,
  output logic [7:0]   layer_mask
);

  assign ring_rd_req = 1'b0;
  assign ring_rd_addr = 8'd0;
  assign ring_head = 9'd0;
  assign group_pop = 1'b0;
  assign bypass_ready = 1'b0;
  assign cmd = '0;
  assign re_load = 1'b0;
  assign re_bypass = 1'b0;
  assign sram_rd_cov0 = 1'b0;
  assign sram_rd_cov1 = 1'b0;
  assign sram_rd_inv = 1'b0;
  assign sram_rd_wgt = 1'b0;
  assign sram_rd_addr = 8'd0;
  assign lambda = 32'd0;
  assign a_shift = 8'd0;
  assign norm_clear = 1'b0;
  assign layer_mask = 8'hff;

endmodule
