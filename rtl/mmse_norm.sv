// Normalize, round and output stream

module mmse_norm
  import mmse_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,
  input  logic         scan_en,
  input  logic         res_valid,
  input  logic [319:0] res_re,
  input  logic [319:0] res_im,
  input  ctx_t         issue_ctx,
  input  logic [7:0]   layer_mask,
  input  logic         norm_clear,
  output logic         wr_valid,
  output logic [1:0]   wr_target,
  output logic [7:0]   wr_addr,
  output logic [255:0] wr_data,
  output logic         test_fail,
  output logic [2:0]   test_drop,
  output logic [1:0]   test_scale,
  output logic [5:0]   weight_bits,
  output logic         out_pop,
  output logic [255:0] m_axis_tdata,
  output logic [0:0]   m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready
);

  // Delay the context to the lanes' result
  ctx_t ctx_d [4];
  ctx_t ctx_r1;
  // Each result kind reads its own fields of the context
  /* verilator lint_off UNUSEDSIGNAL */
  ctx_t ctx_r2;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    ctx_d[0] <= issue_ctx;
    ctx_d[1] <= ctx_d[0];
    ctx_d[2] <= ctx_d[1];
    ctx_d[3] <= ctx_d[2];
    ctx_r1 <= ctx_d[3];
    ctx_r2 <= ctx_r1;
  end

  // Round every part of every lane
  // Every rounding unit runs in step, so the first one's valid serves all
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] round_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] rounded [16];

  for (genvar part = 0; part < 16; part++) begin : g_round
    logic [39:0] part_value;
    logic [7:0]  part_shift;

    // Give each rounding unit its own copy of the shift, which feeds a wide shifter
    always_ff @(posedge clk) begin
      part_shift <= ctx_d[2].shift;
    end

    if (part % 2 == 0) begin : g_re
      assign part_value = res_re[40*(part/2) +: 40];
    end else begin : g_im
      assign part_value = res_im[40*(part/2) +: 40];
    end

    mmse_round u_round (
      .clk       (clk),
      .rst       (rst),
      .in_valid  (res_valid),
      .x         (part_value),
      .shift     (part_shift),
      .width_sel (ctx_d[3].width),
      .out_valid (round_valid[part]),
      .y         (rounded[part])
    );
  end

  logic result_valid;
  logic is_out;
  logic is_cov;
  logic is_um;
  logic is_xu;
  logic is_meas;
  logic is_xmeas;
  logic is_weight;

  assign result_valid = round_valid[0];
  assign is_out = result_valid & (ctx_r2.dest == DEST_OUT);
  assign is_cov = result_valid & (ctx_r2.dest == DEST_COVWB);
  assign is_um = result_valid & (ctx_r2.dest == DEST_UM);
  assign is_xu = result_valid & (ctx_r2.dest == DEST_XU);
  assign is_meas = result_valid & (ctx_r2.dest == DEST_WMEAS);
  assign is_xmeas = result_valid & (ctx_r2.dest == DEST_XMEAS);
  assign is_weight = result_valid & (ctx_r2.dest == DEST_WWRITE);

  // Pack the covariance words, four sums each
  logic [255:0] cov_word_low;
  logic [255:0] cov_word_high;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      cov_word_low[64*lane +: 64] = {rounded[2*lane+1], rounded[2*lane]};
      cov_word_high[64*lane +: 64] = {rounded[2*lane+9], rounded[2*lane+8]};
    end
  end

  // Form U = 2 sigma I - sigma^2 T with sigma = s / 8, and find a warm start with a negative
  // diagonal of T. Outside the scaled pass s is 8, which gives 2I - T exactly.
  logic [255:0] um_word;
  logic         diagonal_bad;

  always_comb begin
    logic signed [13:0] t_re;
    logic signed [13:0] t_im;
    logic signed [19:0] square_re;
    logic signed [19:0] square_im;
    logic signed [19:0] diagonal;
    logic signed [19:0] scaled_re;
    logic signed [19:0] scaled_im;
    logic signed [13:0] u_re;
    logic signed [13:0] u_im;
    logic               on_diagonal;
    um_word = '0;
    diagonal_bad = 1'b0;
    for (int lane = 0; lane < 8; lane++) begin
      t_re = 14'(signed'(rounded[2*lane][11:0]));
      t_im = 14'(signed'(rounded[2*lane+1][11:0]));
      on_diagonal = {ctx_r2.group, 3'(lane)} == ctx_r2.row;

      // Multiply T by s^2 = 64, 49, 36 or 25
      case (ctx_r2.scale)
        2'd0: begin
          square_re = 20'(t_re) <<< 6;
          square_im = 20'(t_im) <<< 6;
          diagonal = 20'sd131072;
        end
        2'd1: begin
          square_re = (20'(t_re) <<< 5) + (20'(t_re) <<< 4) + 20'(t_re);
          square_im = (20'(t_im) <<< 5) + (20'(t_im) <<< 4) + 20'(t_im);
          diagonal = 20'sd114688;
        end
        2'd2: begin
          square_re = (20'(t_re) <<< 5) + (20'(t_re) <<< 2);
          square_im = (20'(t_im) <<< 5) + (20'(t_im) <<< 2);
          diagonal = 20'sd98304;
        end
        default: begin
          square_re = (20'(t_re) <<< 4) + (20'(t_re) <<< 3) + 20'(t_re);
          square_im = (20'(t_im) <<< 4) + (20'(t_im) <<< 3) + 20'(t_im);
          diagonal = 20'sd81920;
        end
      endcase

      // Round off six bits, ties to even, and saturate above
      scaled_re = (on_diagonal ? diagonal : 20'sd0) - square_re + 20'sd32;
      scaled_im = 20'sd32 - square_im;
      u_re = scaled_re[19:6];
      u_im = scaled_im[19:6];
      if (scaled_re[5:0] == 6'd0) begin
        u_re[0] = 1'b0;
      end
      if (scaled_im[5:0] == 6'd0) begin
        u_im[0] = 1'b0;
      end
      if (u_re > 14'sd2047) begin
        u_re = 14'sd2047;
      end
      if (u_im > 14'sd2047) begin
        u_im = 14'sd2047;
      end
      um_word[24*lane +: 24] = {u_im[11:0], u_re[11:0]};
      if (on_diagonal & (t_re < 14'sd0)) begin
        diagonal_bad = 1'b1;
      end
    end
  end

  // Copy the magnitudes of T for the row sums. A negative part is kept as its complement
  // and its sign bit is added back in the sums, which keeps the negation out of the path.
  // The copy also keeps the extra load off the rounding registers.
  logic        copy_valid;
  logic        copy_group;
  logic [10:0] copy_magnitude [16];
  logic [15:0] copy_sign;

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_valid <= 1'b0;
    end else begin
      copy_valid <= is_um & ctx_r2.test;
    end
  end

  always_ff @(posedge clk) begin
    copy_group <= ctx_r2.group;
    for (int part = 0; part < 16; part++) begin
      copy_magnitude[part] <= rounded[part][10:0] ^ {11{rounded[part][11]}};
      copy_sign[part] <= rounded[part][11];
    end
  end

  // Find a saturated part, after which the row sums cannot be trusted. Both 2047 and -2048
  // leave a complement of 2047.
  logic part_saturated;

  always_comb begin
    part_saturated = 1'b0;
    for (int part = 0; part < 16; part++) begin
      if (copy_magnitude[part] == 11'h7ff) begin
        part_saturated = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | norm_clear) begin
      test_fail <= 1'b0;
    end else if ((is_um & ctx_r2.test & diagonal_bad) | (copy_valid & part_saturated)) begin
      test_fail <= 1'b1;
    end
  end

  // Sum |I| + |Q| over each half row of T
  logic [12:0] quad_sum [4];
  logic        quad_valid;
  logic        quad_group;
  logic [12:0] quad_sum_q [4];
  logic        half_valid;
  logic        half_group;
  logic [14:0] half_sum;

  always_comb begin
    for (int quad = 0; quad < 4; quad++) begin
      quad_sum[quad] = 13'd0;
      for (int index = 0; index < 4; index++) begin
        quad_sum[quad] = quad_sum[quad] + 13'(copy_magnitude[4*quad+index])
                         + 13'(copy_sign[4*quad+index]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      quad_valid <= 1'b0;
      half_valid <= 1'b0;
    end else begin
      quad_valid <= copy_valid;
      half_valid <= quad_valid;
    end
  end

  always_ff @(posedge clk) begin
    quad_group <= copy_group;
    quad_sum_q <= quad_sum;
    half_group <= quad_group;
    half_sum <= 15'(quad_sum_q[0]) + 15'(quad_sum_q[1]) + 15'(quad_sum_q[2]) + 15'(quad_sum_q[3]);
  end

  // Join the two halves of each row. Both groups stream rows 0 to 15 in order, so the half
  // of row r from group 0 leaves the sixteen-entry shift register as row r of group 1 arrives.
  logic [14:0] half_delay [16];
  logic [15:0] row_sum;

  always_ff @(posedge clk) begin
    if (half_valid) begin
      half_delay[0] <= half_sum;
      for (int entry = 1; entry < 16; entry++) begin
        half_delay[entry] <= half_delay[entry-1];
      end
    end
  end

  assign row_sum = 16'(half_sum) + (half_group ? 16'(half_delay[15]) : 16'd0);

  // Mark the row sums L above 1536 / sigma - 16 for sigma = (s / 8) 2^-j, s = 8, 7, 6, 5 and
  // j = 0 to 5, from the largest sigma down. The 16 LSB cover the rounding of the row's 32
  // parts, so the scaled start keeps every eigenvalue of T at 1.5 or below. Unsaturated
  // parts keep L at 65,504 or below, which the limit of j = 5 and s = 6 covers. A half row
  // of group 0 never exceeds its own row, so it may set a mark as well.
  localparam logic [16:0] SCALE_LIMIT [22] = '{
    17'd1520, 17'd1739, 17'd2032, 17'd2441, 17'd3056, 17'd3494, 17'd4080, 17'd4899,
    17'd6128, 17'd7005, 17'd8176, 17'd9814, 17'd12272, 17'd14027, 17'd16368, 17'd19644,
    17'd24560, 17'd28070, 17'd32752, 17'd39305, 17'd49136, 17'd56157
  };
  logic [21:0] row_over;

  always_ff @(posedge clk) begin
    if (rst | norm_clear) begin
      row_over <= '0;
    end else if (half_valid) begin
      for (int level = 0; level < 22; level++) begin
        if (17'(row_sum) > SCALE_LIMIT[level]) begin
          row_over[level] <= 1'b1;
        end
      end
    end
  end

  // Pick the largest sigma that no row sum exceeds. The marks of every row run from level 0
  // up, so the highest mark gives the count. The count of the last row lands one cycle
  // before the sequencer reads it at the end of the drain, so this pipeline has room for
  // one more stage at most.
  logic [4:0] scale_step;

  always_comb begin
    scale_step = 5'd0;
    for (int level = 0; level < 22; level++) begin
      if (row_over[level]) begin
        scale_step = 5'(level + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    test_drop <= 3'(scale_step >> 2);
    test_scale <= scale_step[1:0];
  end

  // Pack the weight words with inactive layers zero
  logic [255:0] weight_word;

  always_comb begin
    weight_word = '0;
    for (int lane = 0; lane < 8; lane++) begin
      if (layer_mask[lane]) begin
        weight_word[24*lane +: 24] = {rounded[2*lane+1][11:0], rounded[2*lane][11:0]};
      end
    end
  end

  // Measure the largest part as the OR of magnitudes, over active layers for the weights and
  // over every lane for X U
  // Only the bit length of the OR is read, so a negative part enters as its complement,
  // widened by one bit where the magnitude is a power of two. That keeps the carry chain
  // of the negation out of the path and gives the same bit length.
  logic [7:0]  measure_lanes;
  logic [31:0] measure_now;
  logic [31:0] measure_or;

  assign measure_lanes = (ctx_r2.dest == DEST_XMEAS) ? 8'hff : layer_mask;

  always_comb begin
    logic [31:0] complement;
    logic        low_ones;
    measure_now = 32'd0;
    for (int part = 0; part < 16; part++) begin
      complement = ~rounded[part];
      low_ones = ~|(complement[31:1] & ~complement[30:0]);
      if (measure_lanes[part/2]) begin
        if (!rounded[part][31]) begin
          measure_now = measure_now | rounded[part];
        end else if (low_ones) begin
          measure_now = measure_now | {complement[30:0], 1'b1};
        end else begin
          measure_now = measure_now | complement;
        end
      end
    end
  end

  // Register each row's measure before it joins the OR. The measure then lands one cycle
  // after the row's write-back would, well inside the drain of the pass.
  logic [31:0] measure_row;
  logic        measure_pending;

  always_ff @(posedge clk) begin
    if (is_meas | is_xmeas) begin
      measure_row <= measure_now;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | norm_clear) begin
      measure_pending <= 1'b0;
      measure_or <= 32'd0;
    end else begin
      measure_pending <= is_meas | is_xmeas;
      if (measure_pending) begin
        measure_or <= measure_or | measure_row;
      end
    end
  end

  always_comb begin
    weight_bits = 6'd0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (measure_or[bit_index]) begin
        weight_bits = 6'(bit_index + 1);
      end
    end
  end

  // Pack the triangle ten mantissas a word, taking the row's valid lanes one a cycle
  logic [23:0]  pack_hold [8];
  logic [2:0]   first_lane;
  logic [2:0]   pack_lane;
  logic         pack_busy;
  logic         pack_end;
  logic [1:0]   pack_target;
  logic [7:0]   pack_base;
  logic [23:0]  pack_buffer [10];
  logic [3:0]   pack_fill;
  logic [3:0]   pack_word;
  logic [23:0]  pack_value;
  logic         pack_emit;
  logic [255:0] pack_data;

  always_comb begin
    if (!ctx_r2.group) begin
      first_lane = ctx_r2.row[2:0];
    end else if (ctx_r2.row > 4'd8) begin
      first_lane = 3'(ctx_r2.row - 4'd8);
    end else begin
      first_lane = 3'd0;
    end
  end

  always_comb begin
    pack_value = 24'd0;
    for (int lane = 0; lane < 8; lane++) begin
      if (pack_lane == 3'(lane)) begin
        pack_value = pack_hold[lane];
      end
    end
    pack_data = '0;
    for (int slot = 0; slot < 10; slot++) begin
      pack_data[24*slot +: 24] = (pack_fill == 4'(slot)) ? pack_value : pack_buffer[slot];
    end
  end

  assign pack_emit = pack_busy & ((pack_fill == 4'd9) | (pack_end & (pack_lane == 3'd7)));

  always_ff @(posedge clk) begin
    if (rst | norm_clear) begin
      pack_busy <= 1'b0;
      pack_fill <= 4'd0;
      pack_word <= 4'd0;
    end else begin
      if (is_xu) begin
        pack_busy <= 1'b1;
        pack_lane <= first_lane;
      end else if (pack_busy) begin
        pack_busy <= pack_lane != 3'd7;
        pack_lane <= pack_lane + 3'd1;
      end
      if (pack_busy) begin
        pack_fill <= pack_emit ? 4'd0 : pack_fill + 4'd1;
        if (pack_emit) begin
          pack_word <= pack_word + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (is_xu) begin
      for (int lane = 0; lane < 8; lane++) begin
        pack_hold[lane] <= {rounded[2*lane+1][11:0], rounded[2*lane][11:0]};
      end
      pack_end <= ctx_r2.group & (ctx_r2.row == 4'd15);
      pack_target <= ctx_r2.target;
      pack_base <= ctx_r2.addr;
    end
    for (int slot = 0; slot < 10; slot++) begin
      if (pack_busy & (pack_fill == 4'(slot))) begin
        pack_buffer[slot] <= pack_value;
      end
    end
  end

  // Write back, the second covariance word one cycle later
  logic         second_pending;
  logic [7:0]   second_addr;
  logic [1:0]   second_target;
  logic [255:0] second_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
      second_pending <= 1'b0;
    end else begin
      wr_valid <= is_cov | is_um | pack_emit | is_weight | second_pending;
      second_pending <= is_cov;
    end
  end

  always_ff @(posedge clk) begin
    if (is_cov) begin
      second_word <= cov_word_high;
      second_addr <= ctx_r2.addr + 8'd1;
      second_target <= ctx_r2.target;
    end
    if (second_pending) begin
      wr_data <= second_word;
      wr_addr <= second_addr;
      wr_target <= second_target;
    end else if (pack_emit) begin
      wr_data <= pack_data;
      wr_addr <= pack_base + 8'(pack_word);
      wr_target <= pack_target;
    end else begin
      wr_target <= ctx_r2.target;
      wr_addr <= ctx_r2.addr;
      if (is_cov) begin
        wr_data <= cov_word_low;
      end else if (is_um) begin
        wr_data <= um_word;
      end else begin
        wr_data <= weight_word;
      end
    end
  end

  // Output buffer: the head register drives the port, a spare entry takes a beat that waits
  logic [255:0] out_word;
  logic [257:0] head_beat;
  logic [257:0] spare_beat;
  logic         head_valid;
  logic         spare_valid;
  logic         head_take;
  logic         head_load;
  logic         spare_load;
  logic         out_clk;

  always_comb begin
    out_word = '0;
    for (int lane = 0; lane < 8; lane++) begin
      if (layer_mask[lane] & ~ctx_r2.zero) begin
        out_word[32*lane +: 32] = {rounded[2*lane+1][15:0], rounded[2*lane][15:0]};
      end
    end
  end

  assign out_pop = m_axis_tvalid & m_axis_tready;
  assign head_take = ~head_valid | out_pop;
  assign head_load = head_take & (spare_valid | is_out);
  assign spare_load = is_out & ~(head_take & ~spare_valid);

  mmse_clock_gate u_out_gate (
    .clk     (clk),
    .en      (head_load | spare_load | rst),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (rst) begin
      head_beat[257:256] <= 2'd0;
    end else if (head_load) begin
      head_beat <= spare_valid ? spare_beat : {ctx_r2.tlast, ctx_r2.flag, out_word};
    end
    if (spare_load) begin
      spare_beat <= {ctx_r2.tlast, ctx_r2.flag, out_word};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid <= head_load | (head_valid & ~out_pop);
      spare_valid <= spare_load | (spare_valid & ~head_take);
    end
  end

  assign m_axis_tvalid = head_valid & ~port_rst;
  assign m_axis_tdata = head_beat[255:0];
  assign m_axis_tuser = head_beat[256];
  assign m_axis_tlast = head_beat[257];

endmodule
