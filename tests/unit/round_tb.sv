// Round unit testbench

module round_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        in_valid = 1'b0;
  logic [39:0] x = '0;
  logic [7:0]  shift = '0;
  logic [1:0]  width_sel = '0;
  logic        out_valid;
  logic [31:0] y;

  mmse_round dut (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .x         (x),
    .shift     (shift),
    .width_sel (width_sel),
    .out_valid (out_valid),
    .y         (y)
  );

  always #0.4069ns clk = ~clk;

  // Exact reference on wide integers
  function automatic logic [31:0] reference(input logic signed [39:0] value, input int amount, input int width);
    logic signed [255:0] wide;
    logic signed [255:0] quotient;
    logic signed [255:0] remainder;
    logic signed [255:0] half;
    logic signed [255:0] high;
    logic signed [255:0] low;
    wide = 256'(value);
    if (amount <= 0) begin
      quotient = wide <<< (-amount);
    end else begin
      quotient = wide >>> amount;
      remainder = wide - (quotient <<< amount);
      half = 256'sd1 <<< (amount - 1);
      if (remainder > half || (remainder == half && quotient[0])) begin
        quotient = quotient + 256'sd1;
      end
    end
    high = (256'sd1 <<< (width - 1)) - 256'sd1;
    low = -(256'sd1 <<< (width - 1));
    if (quotient > high) begin
      quotient = high;
    end
    if (quotient < low) begin
      quotient = low;
    end
    return quotient[31:0];
  endfunction

  // Pick x from several classes
  function automatic logic [39:0] pick_x(input int index);
    logic [39:0] value;
    int          position;
    case (index % 8)
      0: value = 40'({$urandom, $urandom});
      1: value = 40'($signed($urandom % 4096) - 2048);
      2: begin
        position = $urandom % 40;
        value = 40'(1) << position;
      end
      3: begin
        position = $urandom % 40;
        value = -(40'(1) << position);
      end
      4: begin
        position = ($urandom % 39) + 1;
        value = (40'({$urandom, $urandom}) << position) | (40'(1) << (position - 1));
      end
      5: value = {1'b0, {39{1'b1}}};
      6: value = {1'b1, 39'd0};
      default: value = 40'($signed($urandom % 5) - 2);
    endcase
    return value;
  endfunction

  logic [31:0] expected_queue[$];
  int          count_x = 600;
  int          checked = 0;
  int          errors = 0;
  bit          inject_error = 0;

  // Check each result in order
  always @(posedge clk) begin
    if (!rst && out_valid) begin
      if (expected_queue.size() == 0) begin
        $display("ERROR: out_valid with no result pending");
        errors++;
      end else begin
        automatic logic [31:0] expected = expected_queue.pop_front();
        if (y !== expected) begin
          if (errors < 10) begin
            $display("ERROR: result %0d: y=%h expected %h", checked, y, expected);
          end
          errors++;
        end
        checked++;
      end
    end
  end

  // Drive one input after an occasional bubble
  task automatic drive(input logic [39:0] value, input int amount, input int select, input int width, input bit corrupt);
    logic [31:0] expected;
    @(negedge clk);
    while ($urandom % 8 == 0) begin
      in_valid = 1'b0;
      @(negedge clk);
    end
    in_valid = 1'b1;
    x = value;
    shift = 8'(amount);
    width_sel = 2'(select);
    expected = reference(value, amount, width);
    if (inject_error && corrupt) begin
      expected = expected ^ 32'd1;
    end
    expected_queue.push_back(expected);
  endtask

  initial begin
    automatic logic [39:0] value;
    automatic int          width;
    if ($value$plusargs("count=%d", count_x)) begin end
    if ($test$plusargs("inject_error")) inject_error = 1;
    $display("round_tb: %0d values of x, every shift, three widths", count_x);

    repeat (3) @(negedge clk);
    rst = 1'b0;

    // Sweep x, shift and width
    for (int index = 0; index < count_x; index++) begin
      value = pick_x(index);
      for (int amount = -128; amount < 128; amount++) begin
        for (int select = 0; select < 3; select++) begin
          width = (select == 0) ? 12 : ((select == 1) ? 16 : 32);
          drive(value, amount, select, width, index == 1 && amount == 3 && select == 2);
        end
      end
      if (index % 100 == 99) begin
        $display("round_tb: %0d values of x done, %0d results checked", index + 1, checked);
      end
    end

    @(negedge clk);
    in_valid = 1'b0;
    repeat (4) @(negedge clk);

    if (expected_queue.size() != 0) begin
      $display("ERROR: %0d results never came out", expected_queue.size());
      errors++;
    end
    if (errors == 0 && checked > 0) begin
      $display("round_tb: PASS, %0d results checked", checked);
    end else begin
      $display("round_tb: FAIL, %0d errors in %0d results", errors, checked);
      $error("round_tb failed");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #50ms;
    $display("round_tb: FAIL, watchdog");
    $error("round_tb watchdog");
    $finish;
  end

endmodule
