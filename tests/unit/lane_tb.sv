// Lane testbench

module lane_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         scan_en = 1'b0;
  logic         op_valid = 1'b0;
  logic         op_first = 1'b0;
  logic         op_last = 1'b0;
  logic [23:0]  op_a = '0;
  logic         op_a_conj = 1'b0;
  logic         op_b_ext = 1'b0;
  logic [23:0]  op_b = '0;
  logic         op_b_conj = 1'b0;
  logic [3:0]   op_b_idx = '0;
  logic         op_preload_en = 1'b0;
  logic [63:0]  op_preload = '0;
  logic         fw_en = 1'b0;
  logic [3:0]   fw_idx = '0;
  logic [23:0]  fw_data = '0;
  logic         fw_conj = 1'b0;
  logic         fl_en = 1'b0;
  logic [383:0] fl_data = '0;
  logic         fl_conj = 1'b0;
  logic         res_valid;
  logic [39:0]  res_re;
  logic [39:0]  res_im;

  mmse_lane dut (.*);

  always #0.4069ns clk = ~clk;

  // Reference state
  logic [23:0] model_data [16];
  logic        model_conj [16];
  longint      model_re;
  longint      model_im;
  longint      due_re [int];
  longint      due_im [int];
  int          cycle = 0;
  int          errors = 0;
  int          sums_checked = 0;
  int          sums_open = 0;
  bit          inject_error = 0;

  function automatic longint part(input logic [11:0] value);
    return longint'(signed'(value));
  endfunction

  function automatic longint wrap40(input longint value);
    logic [39:0] bits;
    bits = value[39:0];
    return longint'(signed'(bits));
  endfunction

  // Favour the extremes of the 12-bit range
  function automatic logic [11:0] pick_part();
    case ($urandom % 6)
      0: return 12'h800;
      1: return 12'h7ff;
      default: return 12'($urandom);
    endcase
  endfunction

  function automatic logic [23:0] pick_operand();
    return {pick_part(), pick_part()};
  endfunction

  // Compare the outputs with the results due this cycle
  task automatic check_outputs();
    if (due_re.exists(cycle)) begin
      if (res_valid !== 1'b1) begin
        $display("ERROR: cycle %0d: res_valid low where a result is due", cycle);
        errors++;
      end else if (res_re !== due_re[cycle][39:0] || res_im !== due_im[cycle][39:0]) begin
        $display("ERROR: cycle %0d: result %h %h, expected %h %h", cycle, res_re, res_im, due_re[cycle][39:0], due_im[cycle][39:0]);
        errors++;
      end
      sums_checked++;
      due_re.delete(cycle);
      due_im.delete(cycle);
    end else if (res_valid !== 1'b0) begin
      $display("ERROR: cycle %0d: res_valid is %b with no result due", cycle, res_valid);
      errors++;
    end
  endtask

  // Drive one cycle of random traffic
  task automatic drive_cycle(input bit issue, input bit first, input bit last);
    longint a_re;
    longint a_im;
    longint b_re;
    longint b_im;
    logic [23:0] b_word;
    bit b_conj;

    op_valid = issue;
    op_first = issue ? first : 1'($urandom);
    op_last = issue ? last : 1'($urandom);
    op_a = pick_operand();
    op_a_conj = 1'($urandom);
    op_b_ext = 1'($urandom);
    op_b = pick_operand();
    op_b_conj = 1'($urandom);
    op_b_idx = 4'($urandom);
    op_preload_en = 1'($urandom);
    op_preload = {$urandom, $urandom};
    fl_en = ($urandom % 40) == 0;
    fw_en = ($urandom % 4) == 0;
    fw_idx = ($urandom % 3 == 0) ? op_b_idx : 4'($urandom);
    fw_data = pick_operand();
    fw_conj = 1'($urandom);
    fl_conj = 1'($urandom);
    for (int entry = 0; entry < 16; entry++) begin
      fl_data[24*entry +: 24] = pick_operand();
    end

    // Reference product on the file as it stands before this cycle's write
    if (issue) begin
      b_word = op_b_ext ? op_b : model_data[op_b_idx];
      b_conj = op_b_ext ? op_b_conj : model_conj[op_b_idx];
      a_re = part(op_a[11:0]);
      a_im = op_a_conj ? -part(op_a[23:12]) : part(op_a[23:12]);
      b_re = part(b_word[11:0]);
      b_im = b_conj ? -part(b_word[23:12]) : part(b_word[23:12]);
      if (first) begin
        model_re = op_preload_en ? longint'(signed'(op_preload[31:0])) : 0;
        model_im = op_preload_en ? longint'(signed'(op_preload[63:32])) : 0;
      end
      model_re = wrap40(model_re + a_re * b_re - a_im * b_im);
      model_im = wrap40(model_im + a_re * b_im + a_im * b_re);
      if (last) begin
        due_re[cycle + 4] = model_re;
        due_im[cycle + 4] = model_im;
        if (inject_error && sums_open == 5) begin
          due_re[cycle + 4] = model_re + 1;
        end
        sums_open++;
      end
    end

    // Apply this cycle's file write to the reference
    if (fl_en) begin
      for (int entry = 0; entry < 16; entry++) begin
        model_data[entry] = fl_data[24*entry +: 24];
        model_conj[entry] = fl_conj;
      end
    end else if (fw_en) begin
      model_data[fw_idx] = fw_data;
      model_conj[fw_idx] = fw_conj;
    end
  endtask

  // Advance one cycle, check, then drive
  task automatic step(input bit issue, input bit first, input bit last);
    @(negedge clk);
    cycle++;
    check_outputs();
    drive_cycle(issue, first, last);
  endtask

  // One sum of random length with random bubbles
  task automatic run_sum(input int length, input int bubble_percent);
    for (int index = 0; index < length; index++) begin
      while (($urandom % 100) < bubble_percent) begin
        step(1'b0, 1'b0, 1'b0);
      end
      step(1'b1, index == 0, index == length - 1);
    end
  endtask

  // Reset in the middle of traffic
  task automatic reset_now(input int cycles);
    @(negedge clk);
    cycle++;
    check_outputs();
    rst = 1'b1;
    drive_cycle(1'b0, 1'b0, 1'b0);
    // Results due after the reset edge are lost
    foreach (due_re[key]) begin
      if (key > cycle) begin
        due_re.delete(key);
        due_im.delete(key);
      end
    end
    repeat (cycles - 1) begin
      step(1'b0, 1'b0, 1'b0);
    end
    @(negedge clk);
    cycle++;
    check_outputs();
    rst = 1'b0;
    drive_cycle(1'b1, 1'b1, 1'b1);
  endtask

  int sum_count = 3000;

  initial begin
    if ($value$plusargs("sums=%d", sum_count)) begin end
    if ($test$plusargs("inject_error")) inject_error = 1;
    $display("lane_tb: %0d sums", sum_count);

    // Fill the file during reset, so every entry is known
    fl_en = 1'b1;
    for (int entry = 0; entry < 16; entry++) begin
      fl_data[24*entry +: 24] = pick_operand();
      model_data[entry] = fl_data[24*entry +: 24];
      model_conj[entry] = 1'b0;
    end
    repeat (3) @(negedge clk);
    fl_en = 1'b0;
    rst = 1'b0;

    for (int index = 0; index < sum_count; index++) begin
      case ($urandom % 10)
        0: run_sum(1, 0);
        1: run_sum(($urandom % 4) + 1, 0);
        2: run_sum(($urandom % 24) + 1, 30);
        3: begin
          repeat ($urandom % 6) step(1'b0, 1'b0, 1'b0);
          run_sum(($urandom % 16) + 1, 10);
        end
        default: run_sum(($urandom % 16) + 1, 5);
      endcase
      if (index % 500 == 499) begin
        $display("lane_tb: %0d sums issued, %0d checked", index + 1, sums_checked);
      end
      if (index % 700 == 350) begin
        $display("lane_tb: reset in mid-traffic at cycle %0d", cycle);
        run_sum(8, 0);
        reset_now(($urandom % 3) + 1);
      end
    end

    // Drain
    repeat (8) step(1'b0, 1'b0, 1'b0);

    if (due_re.num() != 0) begin
      $display("ERROR: %0d results never came out", due_re.num());
      errors++;
    end
    if (errors == 0 && sums_checked > 0) begin
      $display("lane_tb: PASS, %0d sums checked over %0d cycles", sums_checked, cycle);
    end else begin
      $display("lane_tb: FAIL, %0d errors, %0d sums checked", errors, sums_checked);
      $error("lane_tb failed");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #20ms;
    $display("lane_tb: FAIL, watchdog");
    $error("lane_tb watchdog");
    $finish;
  end

endmodule
