// Lane array testbench

module lanes_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 8;

  logic                clk = 1'b0;
  logic                rst = 1'b1;
  logic                scan_en = 1'b0;
  logic                op_valid = 1'b0;
  logic                op_first = 1'b0;
  logic                op_last = 1'b0;
  logic [23:0]         op_a = '0;
  logic                op_a_conj = 1'b0;
  logic [LANES-1:0]    op_a_lane_sel = '0;
  logic [LANES*24-1:0] op_a_lane = '0;
  logic [LANES-1:0]    op_a_lane_conj = '0;
  logic                op_b_ext = 1'b0;
  logic [LANES*24-1:0] op_b_lane = '0;
  logic [LANES-1:0]    op_b_lane_conj = '0;
  logic [3:0]          op_b_idx = '0;
  logic                op_preload_en = 1'b0;
  logic [LANES*64-1:0] op_preload_lane = '0;
  logic                fw_en = 1'b0;
  logic [LANES-1:0]    fw_lane_en = '0;
  logic [3:0]          fw_idx = '0;
  logic [23:0]         fw_data = '0;
  logic                fw_conj = 1'b0;
  logic [LANES-1:0]    fl_lane_en = '0;
  logic [383:0]        fl_data = '0;
  logic                fl_conj = 1'b0;
  logic                res_valid;
  logic [LANES*40-1:0] res_re;
  logic [LANES*40-1:0] res_im;

  mmse_lanes #(.LANES(LANES)) dut (.*);

  always #0.4069ns clk = ~clk;

  // Reference state of every lane
  logic [23:0] model_data [LANES][16];
  logic        model_conj [LANES][16];
  longint      model_re [LANES];
  longint      model_im [LANES];
  longint      due_re [int][LANES];
  longint      due_im [int][LANES];
  int          cycle = 0;
  int          errors = 0;
  int          sums_checked = 0;
  int          sums_issued = 0;
  bit          inject_error = 0;

  function automatic longint part(input logic [11:0] value);
    return longint'(signed'(value));
  endfunction

  function automatic logic [23:0] pick_operand();
    logic [11:0] re;
    logic [11:0] im;
    re = ($urandom % 5 == 0) ? 12'h800 : 12'($urandom);
    im = ($urandom % 5 == 0) ? 12'h800 : 12'($urandom);
    return {im, re};
  endfunction

  // Compare every lane with the results due this cycle
  task automatic check_outputs();
    if (due_re.exists(cycle)) begin
      if (res_valid !== 1'b1) begin
        $display("ERROR: cycle %0d: res_valid low where a result is due", cycle);
        errors++;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (res_re[40*lane +: 40] !== due_re[cycle][lane][39:0] || res_im[40*lane +: 40] !== due_im[cycle][lane][39:0]) begin
          $display("ERROR: cycle %0d lane %0d: result %h %h, expected %h %h", cycle, lane,
                   res_re[40*lane +: 40], res_im[40*lane +: 40], due_re[cycle][lane][39:0], due_im[cycle][lane][39:0]);
          errors++;
        end
      end
      sums_checked++;
      due_re.delete(cycle);
      due_im.delete(cycle);
    end else if (res_valid !== 1'b0) begin
      $display("ERROR: cycle %0d: res_valid is %b with no result due", cycle, res_valid);
      errors++;
    end
  endtask

  // Drive one cycle with random per-lane choices
  task automatic step(input bit issue, input bit first, input bit last);
    @(negedge clk);
    cycle++;
    check_outputs();

    op_valid = issue;
    op_first = first;
    op_last = last;
    op_a = pick_operand();
    op_a_conj = 1'($urandom);
    op_a_lane_sel = LANES'($urandom);
    op_a_lane_conj = LANES'($urandom);
    op_b_ext = 1'($urandom);
    op_b_lane_conj = LANES'($urandom);
    op_b_idx = 4'($urandom);
    op_preload_en = 1'($urandom);
    fw_en = ($urandom % 3) == 0;
    fw_lane_en = LANES'($urandom);
    fw_idx = 4'($urandom);
    fw_data = pick_operand();
    fw_conj = 1'($urandom);
    fl_lane_en = ($urandom % 10 == 0) ? LANES'($urandom) : '0;
    fl_conj = 1'($urandom);
    for (int lane = 0; lane < LANES; lane++) begin
      op_a_lane[24*lane +: 24] = pick_operand();
      op_b_lane[24*lane +: 24] = pick_operand();
      op_preload_lane[64*lane +: 64] = {$urandom, $urandom};
    end
    for (int entry = 0; entry < 16; entry++) begin
      fl_data[24*entry +: 24] = pick_operand();
    end

    for (int lane = 0; lane < LANES; lane++) begin
      longint a_re;
      longint a_im;
      longint b_re;
      longint b_im;
      logic [23:0] a_word;
      logic [23:0] b_word;
      bit a_conj;
      bit b_conj;

      // Reference product from the file before this cycle's write
      if (issue) begin
        a_word = op_a_lane_sel[lane] ? op_a_lane[24*lane +: 24] : op_a;
        a_conj = op_a_lane_sel[lane] ? op_a_lane_conj[lane] : op_a_conj;
        b_word = op_b_ext ? op_b_lane[24*lane +: 24] : model_data[lane][op_b_idx];
        b_conj = op_b_ext ? op_b_lane_conj[lane] : model_conj[lane][op_b_idx];
        a_re = part(a_word[11:0]);
        a_im = a_conj ? -part(a_word[23:12]) : part(a_word[23:12]);
        b_re = part(b_word[11:0]);
        b_im = b_conj ? -part(b_word[23:12]) : part(b_word[23:12]);
        if (first) begin
          model_re[lane] = op_preload_en ? longint'(signed'(op_preload_lane[64*lane +: 32])) : 0;
          model_im[lane] = op_preload_en ? longint'(signed'(op_preload_lane[64*lane+32 +: 32])) : 0;
        end
        model_re[lane] = model_re[lane] + a_re * b_re - a_im * b_im;
        model_im[lane] = model_im[lane] + a_re * b_im + a_im * b_re;
        if (last) begin
          due_re[cycle + 4][lane] = model_re[lane];
          due_im[cycle + 4][lane] = model_im[lane];
          if (inject_error && sums_issued == 3 && lane == 5) begin
            due_im[cycle + 4][lane] = model_im[lane] - 1;
          end
        end
      end

      // Apply this cycle's file write
      if (fl_lane_en[lane]) begin
        for (int entry = 0; entry < 16; entry++) begin
          model_data[lane][entry] = fl_data[24*entry +: 24];
          model_conj[lane][entry] = fl_conj;
        end
      end else if (fw_en && fw_lane_en[lane]) begin
        model_data[lane][fw_idx] = fw_data;
        model_conj[lane][fw_idx] = fw_conj;
      end
    end
    if (issue && last) begin
      sums_issued++;
    end
  endtask

  int sum_count = 1000;

  initial begin
    if ($value$plusargs("sums=%d", sum_count)) begin end
    if ($test$plusargs("inject_error")) inject_error = 1;
    $display("lanes_tb: %0d sums on %0d lanes", sum_count, LANES);

    // Load every file during reset
    fl_lane_en = '1;
    for (int entry = 0; entry < 16; entry++) begin
      fl_data[24*entry +: 24] = pick_operand();
      for (int lane = 0; lane < LANES; lane++) begin
        model_data[lane][entry] = fl_data[24*entry +: 24];
        model_conj[lane][entry] = 1'b0;
      end
    end
    repeat (3) @(negedge clk);
    fl_lane_en = '0;
    rst = 1'b0;

    for (int index = 0; index < sum_count; index++) begin
      automatic int length = ($urandom % 12) + 1;
      for (int term = 0; term < length; term++) begin
        while ($urandom % 10 == 0) begin
          step(1'b0, 1'b0, 1'b0);
        end
        step(1'b1, term == 0, term == length - 1);
      end
      if (index % 250 == 249) begin
        $display("lanes_tb: %0d sums issued, %0d checked", index + 1, sums_checked);
      end
    end

    repeat (8) step(1'b0, 1'b0, 1'b0);

    if (due_re.num() != 0) begin
      $display("ERROR: %0d results never came out", due_re.num());
      errors++;
    end
    if (errors == 0 && sums_checked > 0) begin
      $display("lanes_tb: PASS, %0d sums checked on every lane over %0d cycles", sums_checked, cycle);
    end else begin
      $display("lanes_tb: FAIL, %0d errors, %0d sums checked", errors, sums_checked);
      $error("lanes_tb failed");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #20ms;
    $display("lanes_tb: FAIL, watchdog");
    $error("lanes_tb watchdog");
    $finish;
  end

endmodule
