// Complex multiply-accumulate lane

module mmse_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         op_valid,
  input  logic         op_first,
  input  logic         op_last,
  input  logic [23:0]  op_a,
  input  logic         op_a_conj,
  input  logic         op_b_ext,
  input  logic [23:0]  op_b,
  input  logic         op_b_conj,
  input  logic [3:0]   op_b_idx,
  input  logic         op_preload_en,
  input  logic [63:0]  op_preload,
  input  logic         fw_en,
  input  logic [3:0]   fw_idx,
  input  logic [23:0]  fw_data,
  input  logic         fw_conj,
  input  logic         fl_en,
  input  logic [383:0] fl_data,
  input  logic         fl_conj,
  output logic         res_valid,
  output logic [39:0]  res_re,
  output logic [39:0]  res_im
);

  // Gate the pipeline and file clocks
  logic valid_1;
  logic valid_2;
  logic valid_3;
  logic pipe_enable;
  logic file_enable;
  logic pipe_clk;
  logic file_clk;

  assign pipe_enable = op_valid | valid_1 | valid_2 | valid_3 | res_valid | rst;
  assign file_enable = fw_en | fl_en | rst;

  mmse_clock_gate u_pipe_gate (
    .clk     (clk),
    .en      (pipe_enable),
    .test_en (scan_en),
    .gclk    (pipe_clk)
  );

  mmse_clock_gate u_file_gate (
    .clk     (clk),
    .en      (file_enable),
    .test_en (scan_en),
    .gclk    (file_clk)
  );

  // Write the operand file
  logic [23:0] file_data [16];
  logic [15:0] file_conj;

  always_ff @(posedge file_clk) begin
    if (fl_en) begin
      for (int entry = 0; entry < 16; entry++) begin
        file_data[entry] <= fl_data[24*entry +: 24];
        file_conj[entry] <= fl_conj;
      end
    end else if (fw_en) begin
      file_data[fw_idx] <= fw_data;
      file_conj[fw_idx] <= fw_conj;
    end
  end

  // Select B
  logic [23:0] b_select;
  logic        b_conj_select;

  assign b_select = op_b_ext ? op_b : file_data[op_b_idx];
  assign b_conj_select = op_b_ext ? op_b_conj : file_conj[op_b_idx];

  // Capture the operands
  logic        first_1;
  logic        last_1;
  logic        preload_en_1;
  logic [23:0] a_1;
  logic [23:0] b_1;
  logic        a_conj_1;
  logic        b_conj_1;
  logic [63:0] preload_1;

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
      first_1 <= 1'b0;
      last_1 <= 1'b0;
      preload_en_1 <= 1'b0;
    end else begin
      valid_1 <= op_valid;
      first_1 <= op_first;
      last_1 <= op_last;
      preload_en_1 <= op_first & op_preload_en;
    end
  end

  always_ff @(posedge pipe_clk) begin
    a_1 <= op_a;
    b_1 <= b_select;
    a_conj_1 <= op_a_conj;
    b_conj_1 <= b_conj_select;
    preload_1 <= op_preload;
  end

  // Offset the operands to unsigned, so every product is a sum of nonnegative rows
  // With a = ua - 2048 and b = ub - 2048, a * b = ua * ub + 2048 * (~ua + ~ub) + PRODUCT_OFFSET,
  // taking the complements on 12 bits. The rows are reduced to two vectors without carry
  // propagation, which leaves the carry network to the addend stage.
  localparam int ROW_WIDTH = 25;
  localparam logic signed [32:0] PRODUCT_OFFSET = 33'sd4194304 - 33'sd16773120;

  typedef logic [ROW_WIDTH-1:0] row_t;

  function automatic row_t [1:0] product_rows(input logic [11:0] a, input logic [11:0] b);
    logic [11:0] a_offset;
    logic [11:0] b_offset;
    logic [11:0] a_complement;
    logic [11:0] b_complement;
    row_t        rows [14];
    row_t        sum;
    row_t        carry;
    int          count;
    int          next;
    a_offset = {~a[11], a[10:0]};
    b_offset = {~b[11], b[10:0]};
    a_complement = ~a_offset;
    b_complement = ~b_offset;
    for (int bit_index = 0; bit_index < 12; bit_index++) begin
      rows[bit_index] = ROW_WIDTH'(a_offset & {12{b_offset[bit_index]}}) << bit_index;
    end
    rows[12] = ROW_WIDTH'(a_complement) << 11;
    rows[13] = ROW_WIDTH'(b_complement) << 11;

    // Compress three rows into two until two are left
    count = 14;
    while (count > 2) begin
      next = 0;
      for (int group = 0; group + 3 <= count; group += 3) begin
        sum = rows[group] ^ rows[group+1] ^ rows[group+2];
        carry = ((rows[group] & rows[group+1]) | (rows[group] & rows[group+2])
                 | (rows[group+1] & rows[group+2])) << 1;
        rows[next] = sum;
        rows[next+1] = carry;
        next += 2;
      end
      for (int rest = count - count % 3; rest < count; rest++) begin
        rows[next] = rows[rest];
        next += 1;
      end
      count = next;
    end
    return {rows[1], rows[0]};
  endfunction

  // Form the products as pairs of rows
  row_t [1:0] rr_rows;
  row_t [1:0] ii_rows;
  row_t [1:0] ri_rows;
  row_t [1:0] ir_rows;

  assign rr_rows = product_rows(a_1[11:0], b_1[11:0]);
  assign ii_rows = product_rows(a_1[23:12], b_1[23:12]);
  assign ri_rows = product_rows(a_1[11:0], b_1[23:12]);
  assign ir_rows = product_rows(a_1[23:12], b_1[11:0]);

  // Register the product rows
  logic        first_2;
  logic        last_2;
  logic        preload_en_2;
  logic        negate_ii_2;
  logic        negate_ri_2;
  logic        negate_ir_2;
  row_t [1:0]  rr_rows_2;
  row_t [1:0]  ii_rows_2;
  row_t [1:0]  ri_rows_2;
  row_t [1:0]  ir_rows_2;
  logic [63:0] preload_2;

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      valid_2 <= 1'b0;
      first_2 <= 1'b0;
      last_2 <= 1'b0;
      preload_en_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
      first_2 <= first_1;
      last_2 <= last_1;
      preload_en_2 <= preload_en_1;
    end
  end

  // The real part subtracts ai*bi only when both or neither operand is conjugated.
  always_ff @(posedge pipe_clk) begin
    negate_ii_2 <= ~(a_conj_1 ^ b_conj_1);
    negate_ri_2 <= b_conj_1;
    negate_ir_2 <= a_conj_1;
    rr_rows_2 <= rr_rows;
    ii_rows_2 <= ii_rows;
    ri_rows_2 <= ri_rows;
    ir_rows_2 <= ir_rows;
    preload_2 <= preload_1;
  end

  // Negate a product by inverting both rows and adding 2 less the offset
  logic signed [32:0] rr_sum_term;
  logic signed [32:0] rr_carry_term;
  logic signed [32:0] ii_sum_term;
  logic signed [32:0] ii_carry_term;
  logic signed [32:0] ri_sum_term;
  logic signed [32:0] ri_carry_term;
  logic signed [32:0] ir_sum_term;
  logic signed [32:0] ir_carry_term;
  logic signed [32:0] re_constant;
  logic signed [32:0] im_constant;
  logic signed [32:0] preload_re;
  logic signed [32:0] preload_im;
  logic signed [32:0] addend_re;
  logic signed [32:0] addend_im;

  assign rr_sum_term = 33'(rr_rows_2[0]);
  assign rr_carry_term = 33'(rr_rows_2[1]);
  assign ii_sum_term = 33'(ii_rows_2[0]) ^ {33{negate_ii_2}};
  assign ii_carry_term = 33'(ii_rows_2[1]) ^ {33{negate_ii_2}};
  assign ri_sum_term = 33'(ri_rows_2[0]) ^ {33{negate_ri_2}};
  assign ri_carry_term = 33'(ri_rows_2[1]) ^ {33{negate_ri_2}};
  assign ir_sum_term = 33'(ir_rows_2[0]) ^ {33{negate_ir_2}};
  assign ir_carry_term = 33'(ir_rows_2[1]) ^ {33{negate_ir_2}};
  assign re_constant = negate_ii_2 ? 33'sd2 : 33'(2 * PRODUCT_OFFSET);
  assign im_constant = (negate_ri_2 ? 33'sd2 - PRODUCT_OFFSET : PRODUCT_OFFSET)
                       + (negate_ir_2 ? 33'sd2 - PRODUCT_OFFSET : PRODUCT_OFFSET);

  // Add the preload to the first product of a sum
  assign preload_re = preload_en_2 ? 33'(signed'(preload_2[31:0])) : 33'sd0;
  assign preload_im = preload_en_2 ? 33'(signed'(preload_2[63:32])) : 33'sd0;

  assign addend_re = rr_sum_term + rr_carry_term + ii_sum_term + ii_carry_term + re_constant + preload_re;
  assign addend_im = ri_sum_term + ri_carry_term + ir_sum_term + ir_carry_term + im_constant + preload_im;

  // Register the addends
  logic               first_3;
  logic               last_3;
  logic signed [32:0] addend_re_3;
  logic signed [32:0] addend_im_3;

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      valid_3 <= 1'b0;
      first_3 <= 1'b0;
      last_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
      first_3 <= first_2;
      last_3 <= last_2;
    end
  end

  always_ff @(posedge pipe_clk) begin
    addend_re_3 <= addend_re;
    addend_im_3 <= addend_im;
  end

  // Accumulate, restarting at the first product
  logic signed [39:0] acc_re;
  logic signed [39:0] acc_im;
  logic signed [39:0] base_re;
  logic signed [39:0] base_im;

  assign base_re = first_3 ? 40'sd0 : acc_re;
  assign base_im = first_3 ? 40'sd0 : acc_im;

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= valid_3 & last_3;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (valid_3) begin
      acc_re <= base_re + 40'(addend_re_3);
      acc_im <= base_im + 40'(addend_im_3);
    end
  end

  assign res_re = acc_re;
  assign res_im = acc_im;

endmodule
