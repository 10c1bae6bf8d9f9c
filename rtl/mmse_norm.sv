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
  output logic         u_saturated,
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

  // Form U = 2 sigma I - sigma^2 T with sigma = s / 8. Outside the scaled pass s is 8, which
  // gives 2I - T exactly. T has 16 bits here, so U saturates at both ends. The diagonal lane
  // is found a cycle ahead, from the context of the coming row.
  logic [255:0] um_word;
  logic [7:0]   um_diagonal;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      um_diagonal[lane] <= {ctx_r1.group, 3'(lane)} == ctx_r1.row;
    end
  end

  always_comb begin
    logic signed [15:0] t_re;
    logic signed [15:0] t_im;
    logic signed [22:0] square_re;
    logic signed [22:0] square_im;
    logic signed [22:0] diagonal;
    logic signed [23:0] scaled_re;
    logic signed [23:0] scaled_im;
    logic signed [17:0] u_re;
    logic signed [17:0] u_im;
    logic               on_diagonal;
    um_word = '0;
    for (int lane = 0; lane < 8; lane++) begin
      t_re = rounded[2*lane][15:0];
      t_im = rounded[2*lane+1][15:0];
      on_diagonal = um_diagonal[lane];

      // Multiply T by s^2 = 64, 49, 36 or 25
      case (ctx_r2.scale)
        2'd0: begin
          square_re = 23'(t_re) <<< 6;
          square_im = 23'(t_im) <<< 6;
          diagonal = 23'sd131072;
        end
        2'd1: begin
          square_re = (23'(t_re) <<< 5) + (23'(t_re) <<< 4) + 23'(t_re);
          square_im = (23'(t_im) <<< 5) + (23'(t_im) <<< 4) + 23'(t_im);
          diagonal = 23'sd114688;
        end
        2'd2: begin
          square_re = (23'(t_re) <<< 5) + (23'(t_re) <<< 2);
          square_im = (23'(t_im) <<< 5) + (23'(t_im) <<< 2);
          diagonal = 23'sd98304;
        end
        default: begin
          square_re = (23'(t_re) <<< 4) + (23'(t_re) <<< 3) + 23'(t_re);
          square_im = (23'(t_im) <<< 4) + (23'(t_im) <<< 3) + 23'(t_im);
          diagonal = 23'sd81920;
        end
      endcase

      // Round off six bits, ties to even, and saturate
      scaled_re = (on_diagonal ? 24'(diagonal) : 24'sd0) - 24'(square_re) + 24'sd32;
      scaled_im = 24'sd32 - 24'(square_im);
      u_re = scaled_re[23:6];
      u_im = scaled_im[23:6];
      if (scaled_re[5:0] == 6'd0) begin
        u_re[0] = 1'b0;
      end
      if (scaled_im[5:0] == 6'd0) begin
        u_im[0] = 1'b0;
      end
      if (u_re > 18'sd2047) begin
        u_re = 18'sd2047;
      end else if (u_re < -18'sd2048) begin
        u_re = -18'sd2048;
      end
      if (u_im > 18'sd2047) begin
        u_im = 18'sd2047;
      end else if (u_im < -18'sd2048) begin
        u_im = -18'sd2048;
      end
      um_word[24*lane +: 24] = {u_im[11:0], u_re[11:0]};
    end
  end

  // Copy the magnitudes of T for the sum S of |I| + |Q|. A negative part is kept as its
  // complement and its sign bit is added back in the sum, which keeps the negation out of
  // the path. The copy also keeps the extra load off the rounding registers.
  logic        copy_valid;
  logic [14:0] copy_magnitude [16];
  logic [15:0] copy_sign;

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_valid <= 1'b0;
    end else begin
      copy_valid <= is_um & ctx_r2.test;
    end
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < 16; part++) begin
      copy_magnitude[part] <= rounded[part][14:0] ^ {15{rounded[part][15]}};
      copy_sign[part] <= rounded[part][15];
    end
  end

  // Find a saturated part, which drops the warm start. Both 32767 and -32768 leave a
  // complement of 32767.
  logic part_saturated;
  logic saturated_seen;

  always_comb begin
    part_saturated = 1'b0;
    for (int part = 0; part < 16; part++) begin
      if (copy_magnitude[part] == 15'h7fff) begin
        part_saturated = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | norm_clear) begin
      saturated_seen <= 1'b0;
    end else if (copy_valid & part_saturated) begin
      saturated_seen <= 1'b1;
    end
  end

  // Keep the rows of T that later rows pair with for tr T^2. Bank A holds rows 0 to 7 of the
  // group 0 pass, then rows 8 to 15 of the group 1 pass. Bank B holds rows 8 to 15 of the
  // group 0 pass for rows 0 to 7 of the group 1 pass.
  logic [31:0] bank_a [8][8];
  logic [31:0] bank_b [8][8];

  always_ff @(posedge clk) begin
    if (is_um & ctx_r2.test) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (ctx_r2.group == ctx_r2.row[3]) begin
          bank_a[ctx_r2.row[2:0]][lane] <= {rounded[2*lane+1][15:0], rounded[2*lane][15:0]};
        end else if (!ctx_r2.group) begin
          bank_b[ctx_r2.row[2:0]][lane] <= {rounded[2*lane+1][15:0], rounded[2*lane][15:0]};
        end
      end
    end
  end

  // Select each lane's partner T(c, r) for its T(r, c) one cycle ahead, from the context of
  // the coming row. A pair counts twice and a diagonal once. Bank A is read above its
  // diagonal only, so synthesis drops the rest of it.
  logic [31:0] partner [8];
  logic [7:0]  partner_pair;
  logic [7:0]  partner_diagonal;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      partner[lane] <= bank_b[lane][ctx_r1.row[2:0]];
      if (ctx_r1.group == ctx_r1.row[3]) begin
        partner[lane] <= '0;
        for (int column = lane + 1; column < 8; column++) begin
          if (ctx_r1.row[2:0] == 3'(column)) begin
            partner[lane] <= bank_a[lane][column];
          end
        end
        partner_pair[lane] <= 3'(lane) < ctx_r1.row[2:0];
        partner_diagonal[lane] <= 3'(lane) == ctx_r1.row[2:0];
      end else begin
        partner_pair[lane] <= ctx_r1.group;
        partner_diagonal[lane] <= 1'b0;
      end
    end
  end

  // Multiply each lane's value by its partner's, I by I and Q by Q, each product left as two
  // rows without carry propagation. With u = a + 2^15 taken unsigned,
  // a * b = ua * ub + 2^15 (~ua + ~ub) + 2^30 - 2^32 + 2^16 on 16-bit complements; the constant
  // cancels in the difference of the two products.
  localparam int SUM_WIDTH = 48;

  typedef logic [SUM_WIDTH-1:0] sum_row_t;

  function automatic sum_row_t [1:0] compress(input sum_row_t rows [36], input int rows_in);
    sum_row_t work [36];
    sum_row_t sum;
    sum_row_t carry;
    int       count;
    int       next;
    work = rows;
    count = rows_in;
    while (count > 2) begin
      next = 0;
      for (int group = 0; group + 3 <= count; group += 3) begin
        sum = work[group] ^ work[group+1] ^ work[group+2];
        carry = ((work[group] & work[group+1]) | (work[group] & work[group+2])
                 | (work[group+1] & work[group+2])) << 1;
        work[next] = sum;
        work[next+1] = carry;
        next += 2;
      end
      for (int rest = count - count % 3; rest < count; rest++) begin
        work[next] = work[rest];
        next += 1;
      end
      count = next;
    end
    return {work[1], work[0]};
  endfunction

  function automatic sum_row_t [1:0] product_rows(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] a_offset;
    logic [15:0] b_offset;
    sum_row_t    rows [36];
    a_offset = {~a[15], a[14:0]};
    b_offset = {~b[15], b[14:0]};
    for (int index = 0; index < 36; index++) begin
      rows[index] = '0;
    end
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      rows[bit_index] = SUM_WIDTH'(a_offset & {16{b_offset[bit_index]}}) << bit_index;
    end
    rows[16] = SUM_WIDTH'(~a_offset) << 15;
    rows[17] = SUM_WIDTH'(~b_offset) << 15;
    return compress(rows, 18);
  endfunction

  logic       product_valid;
  sum_row_t   product_re [8][2];
  sum_row_t   product_im [8][2];
  logic [7:0] product_used;
  logic [7:0] product_double;
  logic [5:0] product_constant;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= is_um & ctx_r2.test;
    end
  end

  always_ff @(posedge clk) begin
    logic [15:0] own_re;
    logic [15:0] own_im;
    logic [15:0] other_re;
    logic [15:0] other_im;
    for (int lane = 0; lane < 8; lane++) begin
      own_re = rounded[2*lane][15:0];
      own_im = rounded[2*lane+1][15:0];
      other_re = partner_diagonal[lane] ? own_re : partner[lane][15:0];
      other_im = partner_diagonal[lane] ? own_im : partner[lane][31:16];
      {product_re[lane][1], product_re[lane][0]} <= product_rows(own_re, other_re);
      {product_im[lane][1], product_im[lane][0]} <= product_rows(own_im, other_im);
      product_used[lane] <= partner_pair[lane] | partner_diagonal[lane];
      product_double[lane] <= partner_pair[lane];
    end
    product_constant <= 6'(2 * $countones(partner_pair | partner_diagonal)
                           + 2 * $countones(partner_pair));
  end

  // Add the diagonal into tr T
  logic signed [20:0] trace_first;

  always_ff @(posedge clk) begin
    if (rst | norm_clear) begin
      trace_first <= '0;
    end else if (is_um & ctx_r2.test) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (um_diagonal[lane]) begin
          trace_first <= trace_first + 21'(signed'(rounded[2*lane][15:0]));
        end
      end
    end
  end

  // Add up the row's products, I times I less Q times Q and twice for a pair, as rows
  // R0 + R1 + ~Q0 + ~Q1 + 2, doubled for a pair, and the row's magnitudes for S. Each total
  // is left as two rows modulo 2^48.
  logic           pair_valid;
  sum_row_t [1:0] row_second;
  sum_row_t [1:0] row_magnitude;

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_row_t rows [36];
    sum_row_t parts [36];
    sum_row_t term [4];
    for (int index = 0; index < 36; index++) begin
      rows[index] = '0;
      parts[index] = '0;
    end
    for (int lane = 0; lane < 8; lane++) begin
      term[0] = product_re[lane][0];
      term[1] = product_re[lane][1];
      term[2] = ~product_im[lane][0];
      term[3] = ~product_im[lane][1];
      for (int index = 0; index < 4; index++) begin
        if (!product_used[lane]) begin
          rows[4*lane+index] = '0;
        end else if (product_double[lane]) begin
          rows[4*lane+index] = {term[index][SUM_WIDTH-2:0], 1'b0};
        end else begin
          rows[4*lane+index] = term[index];
        end
      end
    end
    rows[32] = sum_row_t'(product_constant);
    for (int part = 0; part < 16; part++) begin
      parts[part] = sum_row_t'(copy_magnitude[part]);
      parts[16+part] = sum_row_t'(copy_sign[part]);
    end
    row_second <= compress(rows, 33);
    row_magnitude <= compress(parts, 32);
  end

  // Accumulate tr T^2 and 24 S, in carry-save form
  sum_row_t [1:0] trace_second;
  sum_row_t [1:0] magnitude_total;

  always_ff @(posedge clk) begin
    sum_row_t rows [36];
    sum_row_t parts [36];
    for (int index = 0; index < 36; index++) begin
      rows[index] = '0;
      parts[index] = '0;
    end
    rows[0] = trace_second[0];
    rows[1] = trace_second[1];
    rows[2] = row_second[0];
    rows[3] = row_second[1];
    parts[0] = magnitude_total[0];
    parts[1] = magnitude_total[1];
    parts[2] = row_magnitude[0] << 4;
    parts[3] = row_magnitude[0] << 3;
    parts[4] = row_magnitude[1] << 4;
    parts[5] = row_magnitude[1] << 3;
    if (rst | norm_clear) begin
      trace_second <= '0;
      magnitude_total <= '0;
    end else if (pair_valid) begin
      trace_second <= compress(rows, 4);
      magnitude_total <= compress(parts, 6);
    end
  end

  // Limits floor(256 x 1.5 / sigma) of sigma = (s / 8) 2^-j, from the largest sigma down
  localparam logic [24:0] SCALE_LIMIT [22] = '{
    25'd393216, 25'd449389, 25'd524288, 25'd629145, 25'd786432, 25'd898779, 25'd1048576,
    25'd1258291, 25'd1572864, 25'd1797558, 25'd2097152, 25'd2516582, 25'd3145728,
    25'd3595117, 25'd4194304, 25'd5033164, 25'd6291456, 25'd7190235, 25'd8388608,
    25'd10066329, 25'd12582912, 25'd14380470
  };

  // Square tr T, and form 16 |tr T| + 2048 less the square. Subtract the bound's base from
  // each limit, so that the last stage compares the root alone.
  logic [SUM_WIDTH-1:0] first_square;
  logic [SUM_WIDTH-1:0] spread_constant;
  logic [SUM_WIDTH-1:0] spread_rest;
  logic signed [25:0]   bound_base;
  logic signed [26:0]   level_room [22];

  always_ff @(posedge clk) begin
    logic [20:0]        magnitude;
    logic signed [41:0] square;
    magnitude = trace_first[20] ? 21'(-trace_first) : 21'(trace_first);
    square = trace_first * trace_first;
    first_square <= SUM_WIDTH'(square);
    spread_constant <= (SUM_WIDTH'(magnitude) << 4) + SUM_WIDTH'(2049);
    spread_rest <= spread_constant + ~first_square;
    bound_base <= (26'(trace_first) + 26'sd8) <<< 4;
    for (int level = 0; level < 22; level++) begin
      level_room[level] <= 27'(SCALE_LIMIT[level]) - 27'(bound_base);
    end
  end

  // Bound the spread of the eigenvalues, W = 16 tr T^2 - (tr T)^2 plus the rounding of the
  // parts of T, 24 S + 16 |tr T| + 2048
  logic [46:0] spread;

  always_ff @(posedge clk) begin
    sum_row_t       rows [36];
    sum_row_t [1:0] pair;
    sum_row_t       sum;
    for (int index = 0; index < 36; index++) begin
      rows[index] = '0;
    end
    rows[0] = trace_second[0] << 4;
    rows[1] = trace_second[1] << 4;
    rows[2] = magnitude_total[0];
    rows[3] = magnitude_total[1];
    rows[4] = spread_rest;
    pair = compress(rows, 5);
    sum = pair[0] + pair[1];
    spread <= sum[47] ? 47'd0 : sum[46:0];
  end

  // Look up ceil(16 sqrt(15 m)) for m = 0 to 256, so that 16 sqrt(15 W) <= root 2^h
  function automatic logic [9:0] root_entry(int m);
    int r;
    r = 0;
    while (r * r < 3840 * m) begin
      r++;
    end
    return 10'(r);
  endfunction

  logic [9:0] root_table [512];

  for (genvar m = 0; m < 512; m++) begin : g_root
    localparam logic [9:0] ENTRY = (m <= 256) ? root_entry(m) : 10'd0;
    assign root_table[m] = ENTRY;
  end

  // Take the eight leading bits of W at an even shift 2h, one more if any bit below is cut
  logic [9:0] root;
  logic [4:0] root_half;

  always_ff @(posedge clk) begin
    logic [8:0] index;
    logic [4:0] half;
    index = 9'(spread[7:0]);
    half = 5'd0;
    for (int step = 1; step < 20; step++) begin
      if ((spread >> (2 * step + 6)) != 47'd0) begin
        index = 9'(spread[2*step +: 8]) + 9'd1;
        half = 5'(step);
      end
    end
    root <= root_table[index];
    root_half <= half;
  end

  // Pick the largest sigma = (s / 8) 2^-j, s = 8, 7, 6, 5 and j = 0 to 5, with
  // 16 (tr T + 8) + 16 sqrt(15 W) <= 256 x 1.5 / sigma. Drop the start if none has, or if
  // tr T is 0 or below, which no positive definite X gives.
  // The bound lands in the cycle in which the sequencer reads it at the end of the drain.
  logic bound_over;

  always_ff @(posedge clk) begin
    logic [35:0] root_value;
    logic [4:0]  level;
    logic        found;
    root_value = 36'(root) << root_half;
    level = 5'd0;
    found = 1'b0;
    for (int index = 0; index < 22; index++) begin
      if (!found && !level_room[index][26] && root_value <= 36'(level_room[index])) begin
        level = 5'(index);
        found = 1'b1;
      end
    end
    test_drop <= 3'(level >> 2);
    test_scale <= level[1:0];
    bound_over <= ~found | trace_first[20] | (trace_first == 21'sd0);
  end

  assign test_fail = saturated_seen | bound_over;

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

  // Note a part of U at either end of its range in the word just written, which keeps a warm
  // start's estimate. Reading the registered word keeps the check off the rounding path.
  logic um_written;

  always_ff @(posedge clk) begin
    if (rst) begin
      um_written <= 1'b0;
    end else begin
      um_written <= is_um & ~second_pending & ~pack_emit;
    end
  end

  always_ff @(posedge clk) begin
    logic at_limit;
    at_limit = 1'b0;
    for (int part = 0; part < 16; part++) begin
      if ((wr_data[12*part +: 12] == 12'h7ff) | (wr_data[12*part +: 12] == 12'h800)) begin
        at_limit = 1'b1;
      end
    end
    if (rst | norm_clear) begin
      u_saturated <= 1'b0;
    end else if (um_written & at_limit) begin
      u_saturated <= 1'b1;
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
