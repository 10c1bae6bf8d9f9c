// Lane array

module mmse_lanes #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                op_valid,
  input  logic                op_first,
  input  logic                op_last,
  input  logic [23:0]         op_a,
  input  logic                op_a_conj,
  input  logic [LANES-1:0]    op_a_lane_sel,
  input  logic [LANES*24-1:0] op_a_lane,
  input  logic [LANES-1:0]    op_a_lane_conj,
  input  logic                op_b_ext,
  input  logic [LANES*24-1:0] op_b_lane,
  input  logic [LANES-1:0]    op_b_lane_conj,
  input  logic [3:0]          op_b_idx,
  input  logic                op_preload_en,
  input  logic [LANES*64-1:0] op_preload_lane,
  input  logic                fw_en,
  input  logic [LANES-1:0]    fw_lane_en,
  input  logic [3:0]          fw_idx,
  input  logic [23:0]         fw_data,
  input  logic                fw_conj,
  input  logic [LANES-1:0]    fl_lane_en,
  input  logic [383:0]        fl_data,
  input  logic                fl_conj,
  output logic                res_valid,
  output logic [LANES*40-1:0] res_re,
  output logic [LANES*40-1:0] res_im
);

  // Stop elaboration at any other lane count, because the control schedule is written for eight lanes.
  if (LANES != 8) begin : g_lane_count_check
    mmse_lanes_supports_eight_lanes_only u_lane_count_check ();
  end

  logic [LANES-1:0] lane_valid;

  for (genvar lane = 0; lane < LANES; lane++) begin : u_lane
    logic [23:0] lane_a;
    logic        lane_a_conj;
    logic        lane_fw_en;

    // Choose the broadcast or the lane's own A
    assign lane_a = op_a_lane_sel[lane] ? op_a_lane[24*lane +: 24] : op_a;
    assign lane_a_conj = op_a_lane_sel[lane] ? op_a_lane_conj[lane] : op_a_conj;
    assign lane_fw_en = fw_en & fw_lane_en[lane];

    mmse_lane u_lane (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .op_valid      (op_valid),
      .op_first      (op_first),
      .op_last       (op_last),
      .op_a          (lane_a),
      .op_a_conj     (lane_a_conj),
      .op_b_ext      (op_b_ext),
      .op_b          (op_b_lane[24*lane +: 24]),
      .op_b_conj     (op_b_lane_conj[lane]),
      .op_b_idx      (op_b_idx),
      .op_preload_en (op_preload_en),
      .op_preload    (op_preload_lane[64*lane +: 64]),
      .fw_en         (lane_fw_en),
      .fw_idx        (fw_idx),
      .fw_data       (fw_data),
      .fw_conj       (fw_conj),
      .fl_en         (fl_lane_en[lane]),
      .fl_data       (fl_data),
      .fl_conj       (fl_conj),
      .res_valid     (lane_valid[lane]),
      .res_re        (res_re[40*lane +: 40]),
      .res_im        (res_im[40*lane +: 40])
    );
  end

  assign res_valid = lane_valid[0];

endmodule
