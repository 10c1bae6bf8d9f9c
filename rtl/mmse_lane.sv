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

  // Split operands into 12-bit parts and B into 6-bit halves
  logic signed [11:0] a_re;
  logic signed [11:0] a_im;
  logic signed [5:0]  b_re_high;
  logic signed [5:0]  b_im_high;
  logic signed [6:0]  b_re_low;
  logic signed [6:0]  b_im_low;

  assign a_re = a_1[11:0];
  assign a_im = a_1[23:12];
  assign b_re_high = b_1[11:6];
  assign b_im_high = b_1[23:18];
  assign b_re_low = {1'b0, b_1[5:0]};
  assign b_im_low = {1'b0, b_1[17:12]};

  // Form half products
  logic signed [17:0] rr_high;
  logic signed [17:0] rr_low;
  logic signed [17:0] ii_high;
  logic signed [17:0] ii_low;
  logic signed [17:0] ri_high;
  logic signed [17:0] ri_low;
  logic signed [17:0] ir_high;
  logic signed [17:0] ir_low;

  assign rr_high = a_re * b_re_high;
  assign rr_low = a_re * b_re_low;
  assign ii_high = a_im * b_im_high;
  assign ii_low = a_im * b_im_low;
  assign ri_high = a_re * b_im_high;
  assign ri_low = a_re * b_im_low;
  assign ir_high = a_im * b_re_high;
  assign ir_low = a_im * b_re_low;

  // Register the half products
  logic               first_2;
  logic               last_2;
  logic               preload_en_2;
  logic               negate_ii_2;
  logic               negate_ri_2;
  logic               negate_ir_2;
  logic signed [17:0] rr_high_2;
  logic signed [17:0] rr_low_2;
  logic signed [17:0] ii_high_2;
  logic signed [17:0] ii_low_2;
  logic signed [17:0] ri_high_2;
  logic signed [17:0] ri_low_2;
  logic signed [17:0] ir_high_2;
  logic signed [17:0] ir_low_2;
  logic        [63:0] preload_2;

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
    rr_high_2 <= rr_high;
    rr_low_2 <= rr_low;
    ii_high_2 <= ii_high;
    ii_low_2 <= ii_low;
    ri_high_2 <= ri_high;
    ri_low_2 <= ri_low;
    ir_high_2 <= ir_high;
    ir_low_2 <= ir_low;
    preload_2 <= preload_1;
  end

  // Negate partial products by inversion, adding 65 for the two missing carries
  logic signed [32:0] rr_high_term;
  logic signed [32:0] rr_low_term;
  logic signed [32:0] ii_high_term;
  logic signed [32:0] ii_low_term;
  logic signed [32:0] ri_high_term;
  logic signed [32:0] ri_low_term;
  logic signed [32:0] ir_high_term;
  logic signed [32:0] ir_low_term;
  logic signed [32:0] re_carry;
  logic signed [32:0] im_carry;
  logic signed [32:0] preload_re;
  logic signed [32:0] preload_im;
  logic signed [32:0] addend_re;
  logic signed [32:0] addend_im;

  assign rr_high_term = 33'(rr_high_2) <<< 6;
  assign rr_low_term = 33'(rr_low_2);
  assign ii_high_term = (33'(ii_high_2) ^ {33{negate_ii_2}}) <<< 6;
  assign ii_low_term = 33'(ii_low_2) ^ {33{negate_ii_2}};
  assign ri_high_term = (33'(ri_high_2) ^ {33{negate_ri_2}}) <<< 6;
  assign ri_low_term = 33'(ri_low_2) ^ {33{negate_ri_2}};
  assign ir_high_term = (33'(ir_high_2) ^ {33{negate_ir_2}}) <<< 6;
  assign ir_low_term = 33'(ir_low_2) ^ {33{negate_ir_2}};
  assign re_carry = negate_ii_2 ? 33'sd65 : 33'sd0;
  assign im_carry = (negate_ri_2 ? 33'sd65 : 33'sd0) + (negate_ir_2 ? 33'sd65 : 33'sd0);

  // Add the preload to the first product of a sum
  assign preload_re = preload_en_2 ? 33'(signed'(preload_2[31:0])) : 33'sd0;
  assign preload_im = preload_en_2 ? 33'(signed'(preload_2[63:32])) : 33'sd0;

  assign addend_re = rr_high_term + rr_low_term + ii_high_term + ii_low_term + re_carry + preload_re;
  assign addend_im = ri_high_term + ri_low_term + ir_high_term + ir_low_term + im_carry + preload_im;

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
