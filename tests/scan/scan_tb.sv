// Scan shift testbench

module scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import scan_chains_pkg::*;

  localparam real PERIOD_NS = 5.0;
  localparam int CYCLES = LONGEST + 64;
  localparam int PROGRESS_STEP = 256;
  localparam int REPORT_LIMIT = 10;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic [383:0] s_axis_tdata = '0;
  logic [2:0]   s_axis_tuser = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [255:0] m_axis_tdata;
  logic [0:0]   m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic         slot_strobe = 1'b0;

  mmse_engine dut (.*);

  always #(PERIOD_NS / 2) clk = ~clk;

  logic [15:0] pattern [CYCLES];
  int seed = 1;
  int checked = 0;
  int expected_checks = 0;
  int mismatches = 0;
  int unknown = 0;
  int unknown_before = 0;

  // Compare every chain whose first pattern bit has reached scan_out
  task automatic check_outputs(int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int index = cycle + 1 - LENGTH[chain];
      logic expected;
      if (index < 0) begin
        if ($isunknown(scan_out[chain])) unknown_before++;
        continue;
      end
      expected = pattern[index][chain] ^ INVERT[chain];
      checked++;
      if (scan_out[chain] !== expected) begin
        if ($isunknown(scan_out[chain])) unknown++;
        mismatches++;
        if (mismatches <= REPORT_LIMIT) begin
          $display("scan_tb: cycle %0d chain %0d scan_out %b, expected %b (pattern bit %0d)",
                   cycle, chain, scan_out[chain], expected, index);
        end
      end
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    foreach (pattern[cycle]) pattern[cycle] = 16'($urandom());
    for (int chain = 0; chain < CHAINS; chain++) expected_checks += CYCLES - LENGTH[chain] + 1;
    $display("scan_tb: %0d chains, longest %0d, %0d shift cycles at %.1f ns, seed %0d",
             CHAINS, LONGEST, CYCLES, PERIOD_NS, seed);

    // Shift with reset held off, so that the clock gates open by their test enable alone
    scan_in = pattern[0];
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk);
      @(negedge clk);
      check_outputs(cycle);
      if (cycle + 1 < CYCLES) scan_in = pattern[cycle + 1];
      if ((cycle + 1) % PROGRESS_STEP == 0) begin
        $display("scan_tb: %0d cycles shifted, %0d bits checked, %0d mismatches", cycle + 1, checked, mismatches);
      end
    end

    $display("scan_tb: %0d bits checked, %0d mismatches, %0d unknown after the first pass, %0d unknown before it",
             checked, mismatches, unknown, unknown_before);
    if (checked != expected_checks) begin
      $error("scan_tb: FAIL, %0d bits checked where %0d were due", checked, expected_checks);
    end else if (mismatches != 0) begin
      $error("scan_tb: FAIL, %0d of %0d scan_out bits wrong", mismatches, checked);
    end else begin
      $display("SCAN PASS: %0d chains shifted %0d cycles, %0d scan_out bits checked", CHAINS, CYCLES, checked);
    end
    $finish;
  end

endmodule
