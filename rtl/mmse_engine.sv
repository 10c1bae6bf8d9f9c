// Uplink MMSE combining engine

module mmse_engine
  import mmse_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [383:0] s_axis_tdata,
  input  logic [2:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic [0:0]   m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  input  logic         slot_strobe,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Leave the scan ports to the chains stitched after synthesis
  assign scan_out = 16'd0;

  // Reset, for every register, clock gate and port handshake alike
  logic rst;

  mmse_reset_sync u_reset_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst_out  (rst)
  );

  // Staging SRAMs
  logic         ring_ce;
  logic         ring_we;
  logic [7:0]   ring_addr;
  logic [255:0] ring_wdata_lo;
  logic [255:0] ring_wdata_hi;
  logic [255:0] ring_rdata_lo;
  logic [255:0] ring_rdata_hi;

  mmse_sram u_stage_lo (
    .clk   (clk),
    .ce    (ring_ce),
    .we    (ring_we),
    .addr  (ring_addr),
    .wdata (ring_wdata_lo),
    .rdata (ring_rdata_lo)
  );

  mmse_sram u_stage_hi (
    .clk   (clk),
    .ce    (ring_ce),
    .we    (ring_we),
    .addr  (ring_addr),
    .wdata (ring_wdata_hi),
    .rdata (ring_rdata_hi)
  );

  // Covariance, inverse and weight SRAMs
  logic         cov0_ce;
  logic         cov0_we;
  logic [7:0]   cov0_addr;
  logic [255:0] cov0_rdata;
  logic         cov1_ce;
  logic         cov1_we;
  logic [7:0]   cov1_addr;
  logic [255:0] cov1_rdata;
  logic         inv_ce;
  logic         inv_we;
  logic [7:0]   inv_addr;
  logic [255:0] inv_rdata;
  logic         wgt_ce;
  logic         wgt_we;
  logic [7:0]   wgt_addr;
  logic [255:0] wgt_rdata;
  logic [255:0] sram_wdata;

  mmse_sram u_cov_0 (
    .clk   (clk),
    .ce    (cov0_ce),
    .we    (cov0_we),
    .addr  (cov0_addr),
    .wdata (sram_wdata),
    .rdata (cov0_rdata)
  );

  mmse_sram u_cov_1 (
    .clk   (clk),
    .ce    (cov1_ce),
    .we    (cov1_we),
    .addr  (cov1_addr),
    .wdata (sram_wdata),
    .rdata (cov1_rdata)
  );

  mmse_sram u_inv (
    .clk   (clk),
    .ce    (inv_ce),
    .we    (inv_we),
    .addr  (inv_addr),
    .wdata (sram_wdata),
    .rdata (inv_rdata)
  );

  mmse_sram u_wgt (
    .clk   (clk),
    .ce    (wgt_ce),
    .we    (wgt_we),
    .addr  (wgt_addr),
    .wdata (sram_wdata),
    .rdata (wgt_rdata)
  );

  // Staging buffer and parser
  logic         ring_rd_valid;
  logic         ring_rd_req;
  logic [7:0]   ring_rd_addr;
  logic         ring_rd_grant;
  logic [8:0]   ring_head;
  logic [8:0]   ring_tail;
  logic         group_valid;
  logic [6:0]   group_len;
  logic         group_pop;
  logic         bypass_ready;
  logic         bypass_valid;
  logic [3:0]   bypass_subband;
  logic         bypass_out_of_range;
  logic         bypass_tlast;
  logic [383:0] bypass_data;

  mmse_stage u_stage (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tuser        (s_axis_tuser),
    .s_axis_tlast        (s_axis_tlast),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tready       (s_axis_tready),
    .slot_strobe         (slot_strobe),
    .ring_ce             (ring_ce),
    .ring_we             (ring_we),
    .ring_addr           (ring_addr),
    .ring_wdata_lo       (ring_wdata_lo),
    .ring_wdata_hi       (ring_wdata_hi),
    .ring_rd_valid       (ring_rd_valid),
    .ring_rd_req         (ring_rd_req),
    .ring_rd_addr        (ring_rd_addr),
    .ring_rd_grant       (ring_rd_grant),
    .ring_head           (ring_head),
    .ring_tail           (ring_tail),
    .group_valid         (group_valid),
    .group_len           (group_len),
    .group_pop           (group_pop),
    .bypass_ready        (bypass_ready),
    .bypass_valid        (bypass_valid),
    .bypass_subband      (bypass_subband),
    .bypass_out_of_range (bypass_out_of_range),
    .bypass_tlast        (bypass_tlast),
    .bypass_data         (bypass_data)
  );

  // Sequencer
  cmd_t         cmd;
  logic         re_load;
  logic         re_bypass;
  logic         sram_rd_cov0;
  logic         sram_rd_cov1;
  logic         sram_rd_inv;
  logic         sram_rd_wgt;
  logic [7:0]   sram_rd_addr;
  logic [255:0] head_lo;
  logic [191:0] head_hi;
  logic [31:0]  lambda;
  logic [7:0]   a_shift;
  logic [5:0]   diag_shift;
  logic [10:0]  recip;
  logic [3:0]   sample_bits;
  logic [5:0]   diag_clog2;
  logic         norm_clear;
  logic         test_fail;
  logic         u_saturated;
  logic [2:0]   test_drop;
  logic [1:0]   test_scale;
  logic [5:0]   weight_bits;
  logic         out_pop;
  logic [7:0]   layer_mask;

  mmse_seq u_seq (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .ring_rd_req         (ring_rd_req),
    .ring_rd_addr        (ring_rd_addr),
    .ring_rd_grant       (ring_rd_grant),
    .ring_head           (ring_head),
    .ring_tail           (ring_tail),
    .group_valid         (group_valid),
    .group_len           (group_len),
    .group_pop           (group_pop),
    .bypass_ready        (bypass_ready),
    .bypass_valid        (bypass_valid),
    .bypass_subband      (bypass_subband),
    .bypass_out_of_range (bypass_out_of_range),
    .bypass_tlast        (bypass_tlast),
    .head_lo             (head_lo),
    .head_hi             (head_hi),
    .cmd                 (cmd),
    .re_load             (re_load),
    .re_bypass           (re_bypass),
    .sram_rd_cov0        (sram_rd_cov0),
    .sram_rd_cov1        (sram_rd_cov1),
    .sram_rd_inv         (sram_rd_inv),
    .sram_rd_wgt         (sram_rd_wgt),
    .sram_rd_addr        (sram_rd_addr),
    .lambda              (lambda),
    .recip               (recip),
    .sample_bits         (sample_bits),
    .a_shift             (a_shift),
    .diag_shift          (diag_shift),
    .diag_clog2          (diag_clog2),
    .norm_clear          (norm_clear),
    .test_fail           (test_fail),
    .u_saturated         (u_saturated),
    .test_drop           (test_drop),
    .test_scale          (test_scale),
    .weight_bits         (weight_bits),
    .out_pop             (out_pop),
    .layer_mask          (layer_mask)
  );

  // Lane array
  logic                  op_valid;
  logic                  op_first;
  logic                  op_last;
  logic [23:0]           op_a;
  logic                  op_a_conj;
  logic                  op_b_ext;
  logic [3:0]            op_b_idx;
  logic                  op_preload_en;
  logic [LANES-1:0]      op_a_lane_sel;
  logic [LANES*24-1:0]   op_a_lane;
  logic [LANES-1:0]      op_a_lane_conj;
  logic [LANES*24-1:0]   op_b_lane;
  logic [LANES-1:0]      op_b_lane_conj;
  logic [LANES*64-1:0]   op_preload_lane;
  logic                  fw_en;
  logic [3:0]            fw_idx;
  logic [23:0]           fw_data;
  logic                  fw_conj;
  logic [LANES-1:0]      fw_lane_en;
  logic [LANES-1:0]      fl_lane_en;
  logic [383:0]          fl_data;
  logic                  fl_conj;
  logic                  res_valid;
  logic [LANES*40-1:0]   res_re;
  logic [LANES*40-1:0]   res_im;

  mmse_lanes #(
    .LANES (LANES)
  ) u_lanes (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .op_valid        (op_valid),
    .op_first        (op_first),
    .op_last         (op_last),
    .op_a            (op_a),
    .op_a_conj       (op_a_conj),
    .op_b_ext        (op_b_ext),
    .op_b_idx        (op_b_idx),
    .op_preload_en   (op_preload_en),
    .op_a_lane_sel   (op_a_lane_sel),
    .op_a_lane       (op_a_lane),
    .op_a_lane_conj  (op_a_lane_conj),
    .op_b_lane       (op_b_lane),
    .op_b_lane_conj  (op_b_lane_conj),
    .op_preload_lane (op_preload_lane),
    .fw_en           (fw_en),
    .fw_idx          (fw_idx),
    .fw_data         (fw_data),
    .fw_conj         (fw_conj),
    .fw_lane_en      (fw_lane_en),
    .fl_lane_en      (fl_lane_en),
    .fl_data         (fl_data),
    .fl_conj         (fl_conj),
    .res_valid       (res_valid),
    .res_re          (res_re),
    .res_im          (res_im)
  );

  // Operand network
  logic       wr_valid;
  logic [1:0] wr_target;
  logic [7:0] wr_addr;
  logic [255:0] wr_data;
  ctx_t       issue_ctx;

  mmse_opnet u_opnet (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .cmd             (cmd),
    .re_load         (re_load),
    .re_bypass       (re_bypass),
    .bypass_data     (bypass_data),
    .ring_rdata_lo   (ring_rdata_lo),
    .ring_rdata_hi   (ring_rdata_hi),
    .ring_rd_valid   (ring_rd_valid),
    .head_lo         (head_lo),
    .head_hi         (head_hi),
    .sram_rd_cov0    (sram_rd_cov0),
    .sram_rd_cov1    (sram_rd_cov1),
    .sram_rd_inv     (sram_rd_inv),
    .sram_rd_wgt     (sram_rd_wgt),
    .sram_rd_addr    (sram_rd_addr),
    .wr_valid        (wr_valid),
    .wr_target       (wr_target),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .cov0_ce         (cov0_ce),
    .cov0_we         (cov0_we),
    .cov0_addr       (cov0_addr),
    .cov0_rdata      (cov0_rdata),
    .cov1_ce         (cov1_ce),
    .cov1_we         (cov1_we),
    .cov1_addr       (cov1_addr),
    .cov1_rdata      (cov1_rdata),
    .inv_ce          (inv_ce),
    .inv_we          (inv_we),
    .inv_addr        (inv_addr),
    .inv_rdata       (inv_rdata),
    .wgt_ce          (wgt_ce),
    .wgt_we          (wgt_we),
    .wgt_addr        (wgt_addr),
    .wgt_rdata       (wgt_rdata),
    .sram_wdata      (sram_wdata),
    .lambda          (lambda),
    .recip           (recip),
    .sample_bits     (sample_bits),
    .a_shift         (a_shift),
    .diag_shift      (diag_shift),
    .diag_clog2      (diag_clog2),
    .op_valid        (op_valid),
    .op_first        (op_first),
    .op_last         (op_last),
    .op_a            (op_a),
    .op_a_conj       (op_a_conj),
    .op_b_ext        (op_b_ext),
    .op_b_idx        (op_b_idx),
    .op_preload_en   (op_preload_en),
    .op_a_lane_sel   (op_a_lane_sel),
    .op_a_lane       (op_a_lane),
    .op_a_lane_conj  (op_a_lane_conj),
    .op_b_lane       (op_b_lane),
    .op_b_lane_conj  (op_b_lane_conj),
    .op_preload_lane (op_preload_lane),
    .fw_en           (fw_en),
    .fw_idx          (fw_idx),
    .fw_data         (fw_data),
    .fw_conj         (fw_conj),
    .fw_lane_en      (fw_lane_en),
    .fl_lane_en      (fl_lane_en),
    .fl_data         (fl_data),
    .fl_conj         (fl_conj),
    .issue_ctx       (issue_ctx)
  );

  // Normalize unit and output stream
  mmse_norm u_norm (
    .clk           (clk),
    .rst           (rst),
    .port_rst      (rst),
    .scan_en       (scan_en),
    .res_valid     (res_valid),
    .res_re        (res_re),
    .res_im        (res_im),
    .issue_ctx     (issue_ctx),
    .layer_mask    (layer_mask),
    .norm_clear    (norm_clear),
    .wr_valid      (wr_valid),
    .wr_target     (wr_target),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .test_fail     (test_fail),
    .u_saturated   (u_saturated),
    .test_drop     (test_drop),
    .test_scale    (test_scale),
    .weight_bits   (weight_bits),
    .out_pop       (out_pop),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  // Check that no SRAM read meets a write-back. The write takes the port, so such a read would
  // be lost, and the sequencer's pass order must keep the two apart.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(sram_rd_cov0 & wr_valid & (wr_target == TGT_COV0)));
      assert (!(sram_rd_cov1 & wr_valid & (wr_target == TGT_COV1)));
      assert (!(sram_rd_inv & wr_valid & (wr_target == TGT_INV)));
      assert (!(sram_rd_wgt & wr_valid & (wr_target == TGT_WGT)));
    end
  end

endmodule
