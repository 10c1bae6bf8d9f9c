// MMSE engine top-level testbench

module mmse_engine_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int STIMULUS_DEPTH = 65536;
  localparam int EXPECTED_DEPTH = 65536;
  localparam int LATENCY_LIMIT = 29;
  localparam int STALL_LIMIT = 100000;
  localparam int QUIET_CYCLES = 400;
  localparam int PROGRESS_STEP = 1000;
  localparam int HOLD_WAIT_LIMIT = 2000;
  localparam int SLOT24_LIMIT = 102400;
  localparam int POWER_UP_CYCLES = 8;
  localparam int LATE_PHASE = 950;
  localparam int RELEASE_EDGES = 4;

  localparam logic [3:0] OP_BEAT = 4'd0;
  localparam logic [3:0] OP_IDLE = 4'd1;
  localparam logic [3:0] OP_DRAIN = 4'd2;
  localparam logic [3:0] OP_RESET = 4'd3;
  localparam logic [3:0] OP_END = 4'd4;
  localparam logic [3:0] OP_STROBE = 4'd5;
  localparam logic [3:0] OP_STALL = 4'd6;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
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
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  mmse_engine dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .slot_strobe   (slot_strobe),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run settings
  string test_name = "workload";
  string case_dir = "tests/cases";
  int    seed = 1;
  real   period_ns = 0.8138;
  int    valid_percent = 100;
  int    ready_percent = 100;
  int    slot24_limit = SLOT24_LIMIT;

  // Case files
  logic [399:0] stimulus [STIMULUS_DEPTH];
  logic [271:0] expected [EXPECTED_DEPTH];
  logic [31:0]  meta [8];
  int           stimulus_count = 0;
  int           expected_count = 0;
  int           cycle_limit = 0;
  logic         no_flags = 1'b0;
  real          amplitude_limit_db = 0.0;
  int           burst_limit = 0;

  // Load the case and start the clock
  initial begin
    string path;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("slot_limit=%d", slot24_limit));
    path = {case_dir, "/", test_name};
    $readmemh({path, "/meta.hex"}, meta);
    $readmemh({path, "/stimulus.hex"}, stimulus);
    $readmemh({path, "/expected.hex"}, expected);
    stimulus_count = int'(meta[0]);
    expected_count = int'(meta[1]);
    cycle_limit = int'(meta[2]);
    valid_percent = int'(meta[3]);
    ready_percent = int'(meta[4]);
    no_flags = meta[5][0] === 1'b1;
    if (!$isunknown(meta[6])) amplitude_limit_db = real'(meta[6]) / 100.0;
    if (!$isunknown(meta[7])) burst_limit = int'(meta[7]);
    void'($value$plusargs("valid=%d", valid_percent));
    void'($value$plusargs("ready=%d", ready_percent));
    if (stimulus_count <= 0 || stimulus_count > STIMULUS_DEPTH || expected_count < 0
        || expected_count > EXPECTED_DEPTH || $isunknown(meta[0]) || $isunknown(meta[1])) begin
      $display("case %s: unreadable case files in %s", test_name, path);
      $display("BENCH FAIL");
      $finish;
    end
    $display("case %s: %0d stimulus words, %0d output beats, seed %0d, input %0d%%, output %0d%%, period %0.4f ns",
             test_name, stimulus_count, expected_count, seed, valid_percent, ready_percent, period_ns);
    if (no_flags) $display("case %s: no output beat may carry m_axis_tuser", test_name);
    if (amplitude_limit_db > 0.0) begin
      $display("case %s: output amplitude of groups 2 and 3 within %0.2f dB of group 1", test_name,
               amplitude_limit_db);
    end
    if (burst_limit > 0) begin
      $display("case %s: a data RE behind a timed DMRS burst leaves within %0d cycles of the burst's first beat",
               test_name, burst_limit);
    end
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'd2654435761);
    if (random_state == 32'h0) random_state = 32'h1;

    // Drop rst_n before the first rising edge, so that power-up counts its edges as any reset
    fork
      #(period_ns / 4.0) rst_n = 1'b0;
    join_none
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Random source
  logic [31:0] random_state = 32'h1;

  task automatic draw(input int range, output int value);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    value = int'(random_state % 32'(range));
  endtask

  task automatic roll(input int percent, output logic hit);
    int value;
    draw(100, value);
    hit = value < percent;
  endtask

  task automatic random_beat(output logic [383:0] data);
    int value;
    for (int i = 0; i < 12; i++) begin
      draw(1 << 30, value);
      data[32*i +: 32] = {value[1:0], value[29:0]};
    end
  endtask

  // Reset pin, moved at a set phase of the clock period
  event reset_fall;
  event reset_rise;
  real  fall_delay = 0.0;
  real  rise_delay = 0.0;

  always begin
    @(reset_fall);
    #(fall_delay) rst_n = 1'b0;
  end

  always begin
    @(reset_rise);
    #(rise_delay) rst_n = 1'b1;
  end

  // Record handshake signals that move between rising edges
  realtime last_edge_time = -1.0;
  realtime change_times [$];
  logic    watch_changes = 1'b0;

  always @(s_axis_tready or m_axis_tvalid) begin
    if (watch_changes && $realtime > last_edge_time) change_times.push_back($realtime);
  end

  // Bench state
  typedef enum logic [2:0] {
    PHASE_RESET,
    PHASE_RELEASE,
    PHASE_RUN,
    PHASE_IDLE,
    PHASE_DRAIN,
    PHASE_END
  } phase_t;

  phase_t      phase = PHASE_RESET;
  int          cycle = 0;
  int          phase_count = 0;
  logic        power_up = 1'b1;
  int          reset_low = POWER_UP_CYCLES;
  int          reset_entry = 2;
  int          reset_edge = 0;
  int          release_edge = 0;
  int          fall_phase = 0;
  int          rise_phase = 500;
  int          reset_next_index = 0;
  int          resets = 0;
  int          reset_outputs = 0;
  int          reset_inputs = 0;
  logic        quiet = 1'b0;
  logic        filling = 1'b0;
  logic        filler_taken = 1'b0;
  logic [383:0] filler;
  int          stall_left = 0;
  logic        stall_strobe = 1'b0;
  int          drain_target = 0;
  int          stimulus_index = 0;
  int          expected_index = 0;
  int          segment = 0;
  int          segment_received = 0;
  int          slot = 0;
  int          last_activity = 0;
  int          quiet_count = 0;
  logic        presenting = 1'b0;
  logic        first_after_reset = 1'b0;
  logic        strobe_pending = 1'b0;
  int          measure_strobe_cycle = -1;
  int          slot24_cycles = -1;
  int          latency_max = -1;
  int          latency_count = 0;
  int          input_cycles [$];
  logic        input_isolated [$];
  logic [1:0]  input_group [$];
  int          input_burst [$];
  int          burst_start = -1;
  int          burst_count = 0;
  real         group_sum [4] = '{0.0, 0.0, 0.0, 0.0};
  int          group_count [4] = '{0, 0, 0, 0};
  logic        held = 1'b0;
  logic [257:0] held_beat = '0;
  logic        ready_level = 1'b1;
  int          ready_left = 0;
  int          held_wait = 0;
  int          held_strobes = 0;

  function automatic string layer_text(input logic [255:0] data);
    string text = "";
    for (int l = 0; l < 8; l++) begin
      text = {text, $sformatf(" L%0d(%0d,%0d)", l, $signed(data[32*l +: 16]), $signed(data[32*l+16 +: 16]))};
    end
    return text;
  endfunction

  // Report the first failure only, because the edge's checks run on until the time step ends
  logic failed = 1'b0;

  task automatic fail(input string reason);
    if (!failed) begin
      $display("[%0d] case %s: %s", cycle, test_name, reason);
      $display("BENCH FAIL");
    end
    failed = 1'b1;
    $finish;
  endtask

  // Output amplitude of a beat, the length of its eight layers
  function automatic real magnitude(input logic [255:0] data);
    real power = 0.0;
    for (int l = 0; l < 8; l++) begin
      power = power + real'($signed(data[32*l +: 16])) ** 2 + real'($signed(data[32*l+16 +: 16])) ** 2;
    end
    return $sqrt(power);
  endfunction

  // Compare the mean amplitude of groups 2 and 3 with group 1
  task automatic check_amplitudes();
    real   reference;
    real   ratio_db;
    string failure = "";
    if (group_count[1] == 0 || group_sum[1] <= 0.0) begin
      fail("amplitude check without output beats of group 1");
      return;
    end
    reference = group_sum[1] / real'(group_count[1]);
    $display("amplitude of group 1: %0.1f over %0d beats", reference, group_count[1]);
    for (int g = 2; g < 4; g++) begin
      if (group_count[g] > 0) begin
        ratio_db = 20.0 * $log10(group_sum[g] / real'(group_count[g]) / reference);
        $display("amplitude of group %0d: %0.1f over %0d beats, %0.2f dB against group 1, limit %0.2f dB", g,
                 group_sum[g] / real'(group_count[g]), group_count[g], ratio_db, amplitude_limit_db);
        if ((ratio_db > amplitude_limit_db || ratio_db < -amplitude_limit_db) && failure == "") begin
          failure = $sformatf("output amplitude of group %0d is %0.2f dB from group 1, limit %0.2f dB", g, ratio_db,
                              amplitude_limit_db);
        end
      end
    end
    if (failure != "") fail(failure);
  endtask

  // Drive, check and measure on each rising edge
  always @(posedge clk) begin
    logic [399:0] word;
    logic [3:0]   op;
    logic         hit;
    logic         accepted;
    logic         delivered;
    logic         strobe_now;
    logic [271:0] want;

    cycle = cycle + 1;
    if (cycle_limit > 0 && cycle > cycle_limit) begin
      fail($sformatf("watchdog: cycle limit %0d reached, %0d of %0d output beats received, stimulus word %0d of %0d",
                     cycle_limit, expected_index, expected_count, stimulus_index, stimulus_count));
    end
    if (phase != PHASE_END && phase != PHASE_RESET && phase != PHASE_RELEASE
        && cycle - last_activity > STALL_LIMIT) begin
      fail($sformatf("watchdog: no handshake for %0d cycles, %0d of %0d output beats received",
                     STALL_LIMIT, expected_index, expected_count));
    end

    // Check that the handshake signals moved only at rising edges
    foreach (change_times[i]) begin
      if (change_times[i] < $realtime) begin
        fail($sformatf("s_axis_tready or m_axis_tvalid changed at %0.4f ns, between the rising edges at %0.4f and %0.4f ns",
                       change_times[i], last_edge_time, $realtime));
      end
    end
    change_times.delete();
    last_edge_time = $realtime;
    watch_changes = 1'b1;

    // Count the edges after rst_n falls and after it rises
    if (phase == PHASE_RESET) reset_edge = reset_edge + 1;
    if (phase == PHASE_RELEASE) release_edge = release_edge + 1;
    quiet = (phase == PHASE_RESET && reset_edge > reset_entry)
            || (phase == PHASE_RELEASE && release_edge <= RELEASE_EDGES);

    // Check the ports held quiet in reset
    if (quiet) begin
      if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) begin
        fail($sformatf("in reset: s_axis_tready %b, m_axis_tvalid %b at edge %0d after rst_n %s, both must be 0",
                       s_axis_tready, m_axis_tvalid, phase == PHASE_RESET ? reset_edge : release_edge,
                       phase == PHASE_RESET ? "fell" : "rose"));
      end
    end else if (!power_up) begin
      if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast})) begin
        fail($sformatf("unknown control output after reset: s_axis_tready %b, m_axis_tvalid %b, m_axis_tuser %b, m_axis_tlast %b",
                       s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast));
      end
    end

    // Output side
    delivered = 1'b0;
    if (!power_up && !quiet) begin
      if (held && (m_axis_tvalid !== 1'b1 || {m_axis_tlast, m_axis_tuser, m_axis_tdata} !== held_beat)) begin
        fail("output beat changed or withdrawn while m_axis_tready was low");
      end
      delivered = m_axis_tvalid && m_axis_tready;
      held = m_axis_tvalid && !m_axis_tready;
      held_beat = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
    end
    if (delivered) begin
      last_activity = cycle;
      if (phase == PHASE_RESET) reset_outputs = reset_outputs + 1;
      if (no_flags && m_axis_tuser !== 1'b0) begin
        fail($sformatf("output beat %0d carries m_axis_tuser %b, and no beat of this case may be flagged",
                       expected_index, m_axis_tuser));
      end
      if (expected_index >= expected_count || int'(expected[expected_index][271:264]) != segment) begin
        fail($sformatf("extra output beat after %0d beats of segment %0d: tdata %h tuser %b tlast %b",
                       segment_received, segment, m_axis_tdata, m_axis_tuser, m_axis_tlast));
      end
      want = expected[expected_index];
      if ({m_axis_tlast, m_axis_tuser, m_axis_tdata} !== want[257:0] && !failed) begin
        $display("[%0d] case %s: output beat %0d (beat %0d after reset %0d) differs", cycle, test_name,
                 expected_index, segment_received, segment);
        $display("  expected tuser %b tlast %b tdata %h", want[256], want[257], want[255:0]);
        $display("  actual   tuser %b tlast %b tdata %h", m_axis_tuser, m_axis_tlast, m_axis_tdata);
        $display("  expected%s", layer_text(want[255:0]));
        $display("  actual  %s", layer_text(m_axis_tdata));
        fail("output mismatch");
      end
      if (input_cycles.size() == 0) begin
        fail("output beat without a data RE at the input");
      end
      if (input_isolated[0]) begin
        latency_count = latency_count + 1;
        $display("[%0d] isolated data RE %0d: %0d cycles from input to output handshake", cycle,
                 expected_index, cycle - input_cycles[0]);
        if (cycle - input_cycles[0] > latency_max) begin
          latency_max = cycle - input_cycles[0];
        end
        if (cycle - input_cycles[0] > LATENCY_LIMIT) begin
          fail($sformatf("isolated data RE left %0d cycles after its input handshake, limit %0d",
                         cycle - input_cycles[0], LATENCY_LIMIT));
        end
      end
      if (input_burst[0] >= 0) begin
        burst_count = burst_count + 1;
        $display("[%0d] data RE %0d behind DMRS burst %0d: %0d cycles from the burst's first input handshake to its output handshake, limit %0d",
                 cycle, expected_index, burst_count, cycle - input_burst[0], burst_limit);
        if (burst_limit > 0 && cycle - input_burst[0] > burst_limit) begin
          fail($sformatf("data RE left %0d cycles after the first beat of its DMRS burst, limit %0d",
                         cycle - input_burst[0], burst_limit));
        end
      end
      if (input_group[0] != 2'd0) begin
        group_sum[input_group[0]] = group_sum[input_group[0]] + magnitude(m_axis_tdata);
        group_count[input_group[0]] = group_count[input_group[0]] + 1;
      end
      void'(input_cycles.pop_front());
      void'(input_isolated.pop_front());
      void'(input_group.pop_front());
      void'(input_burst.pop_front());
      if (expected_index == expected_count - 1 && measure_strobe_cycle >= 0) begin
        slot24_cycles = cycle - measure_strobe_cycle;
      end
      expected_index = expected_index + 1;
      segment_received = segment_received + 1;
      if (expected_index % PROGRESS_STEP == 0) begin
        $display("[%0d] %0d of %0d output beats checked", cycle, expected_index, expected_count);
      end
    end

    // Input side
    accepted = presenting && s_axis_tvalid && s_axis_tready;
    filler_taken = filling && s_axis_tvalid && s_axis_tready;
    if (filler_taken) begin
      last_activity = cycle;
      reset_inputs = reset_inputs + 1;
    end
    if (first_after_reset) begin
      first_after_reset = 1'b0;
      if (presenting && s_axis_tready !== 1'b1) begin
        fail("first input beat after reset not accepted in the first cycle");
      end
    end
    strobe_now = slot_strobe;
    if (slot_strobe) begin
      slot = slot + 1;
      if (s_axis_tready !== 1'b1) held_strobes = held_strobes + 1;
      $display("[%0d] slot strobe %0d, %0d of %0d output beats checked, s_axis_tready %b", cycle, slot, expected_index,
               expected_count, s_axis_tready);
      if (strobe_pending) begin
        measure_strobe_cycle = cycle;
      end
      slot_strobe <= 1'b0;
      strobe_pending = 1'b0;
    end
    if (accepted) begin
      last_activity = cycle;
      word = stimulus[stimulus_index];
      if (word[391]) begin
        burst_start = cycle;
      end
      if (word[386:384] == 3'd0) begin
        input_cycles.push_back(cycle);
        input_isolated.push_back(word[390]);
        input_group.push_back(word[397:396]);
        input_burst.push_back(burst_start);
        burst_start = -1;
      end
      presenting = 1'b0;
      s_axis_tvalid <= 1'b0;
      stimulus_index = stimulus_index + 1;
    end

    // Send the stall's slot strobe while a beat waits at the input
    if (stall_left > 0 && stall_strobe && presenting && !accepted && s_axis_tready === 1'b0 && !strobe_now) begin
      slot_strobe <= 1'b1;
      stall_strobe = 1'b0;
    end

    // Output readiness
    if (phase == PHASE_RESET || phase == PHASE_RELEASE) begin
      m_axis_tready <= 1'b1;
    end else if (stall_left > 0) begin
      stall_left = stall_left - 1;
      m_axis_tready <= 1'b0;
      if (stall_left == 0 && stall_strobe) begin
        fail("the input was never held off during the output stall, so its slot strobe was not sent");
      end
    end else if (phase == PHASE_END && expected_index >= expected_count) begin
      m_axis_tready <= 1'b1;
    end else begin
      // Hold each ready or stall decision for 1 to 32 cycles, so that the output buffer fills
      if (ready_left <= 0) begin
        roll(ready_percent, ready_level);
        draw(32, ready_left);
        ready_left = ready_left + 1;
      end
      ready_left = ready_left - 1;
      m_axis_tready <= ready_level;
    end

    // Stimulus sequencing
    case (phase)
      PHASE_RESET: begin
        // Beats offered before the engine enters reset are discarded, so the list moves on
        if (reset_edge == reset_entry && !power_up) begin
          $display("[%0d] reset %0d: in reset after edge %0d, %0d output beats and %0d input beats taken from the fall until then",
                   cycle, resets, reset_entry, reset_outputs, reset_inputs);
          expected_index = reset_next_index;
          segment = segment + 1;
          segment_received = 0;
          input_cycles.delete();
          input_isolated.delete();
          input_group.delete();
          input_burst.delete();
          burst_start = -1;
          held = 1'b0;
        end
        if (reset_edge >= reset_low) begin
          rise_delay = period_ns * real'(rise_phase) / 1000.0;
          -> reset_rise;
          phase = PHASE_RELEASE;
          release_edge = 0;
        end
      end
      PHASE_RELEASE: begin
        if (release_edge == RELEASE_EDGES) begin
          filling = 1'b0;
          s_axis_tvalid <= 1'b0;
          phase = PHASE_RUN;
          power_up = 1'b0;
          first_after_reset = 1'b1;
          last_activity = cycle;
        end
      end
      PHASE_IDLE: begin
        phase_count = phase_count - 1;
        if (phase_count <= 0) phase = PHASE_RUN;
      end
      PHASE_DRAIN: begin
        if (segment_received >= drain_target) begin
          phase_count = phase_count - 1;
          if (phase_count <= 0) phase = PHASE_RUN;
        end
      end
      PHASE_END: begin
        if (expected_index >= expected_count) begin
          quiet_count = quiet_count + 1;
          if (quiet_count >= QUIET_CYCLES) begin
            if (latency_count > 0) begin
              $display("FIGURE latency_cycles %0d", latency_max);
            end
            if (slot24_cycles >= 0) begin
              $display("FIGURE slot24_cycles %0d", slot24_cycles);
            end
            if (amplitude_limit_db > 0.0) check_amplitudes();
            if (burst_limit > 0 && burst_count == 0) begin
              fail("the case limits the time of a DMRS burst, and no data RE behind a timed burst left");
            end
            if (slot24_cycles > slot24_limit) begin
              fail($sformatf("measured slot took %0d cycles, limit %0d", slot24_cycles, slot24_limit));
            end else if (!failed) begin
              $display("[%0d] case %s: %0d output beats checked, %0d slots, %0d strobes while the input was held off, %0d mid-traffic resets, %0d isolated REs measured",
                       cycle, test_name, expected_count, slot, held_strobes, resets, latency_count);
              $display("BENCH PASS");
              $finish;
            end
          end
        end
      end
      default: begin
      end
    endcase

    if (phase == PHASE_RUN && !presenting) begin
      word = stimulus[stimulus_index];
      op = word[395:392];
      case (op)
        OP_BEAT: begin
          if (first_after_reset) begin
            hit = 1'b1;
          end else begin
            roll(valid_percent, hit);
          end
          if (word[388] && strobe_now) begin
            hit = 1'b0;
          end
          if (hit) begin
            s_axis_tdata <= word[383:0];
            s_axis_tuser <= word[386:384];
            s_axis_tlast <= word[387];
            s_axis_tvalid <= 1'b1;
            presenting = 1'b1;
            if (word[388]) begin
              slot_strobe <= 1'b1;
              strobe_pending = word[389];
            end
          end
        end
        OP_STROBE: begin
          // Keep the strobe line low for a cycle between two strobes, and wait for the input
          // to be held off when the word asks for it
          held_wait = held_wait + 1;
          if (!strobe_now && (!word[32] || s_axis_tready === 1'b0 || held_wait > HOLD_WAIT_LIMIT)) begin
            held_wait = 0;
            slot_strobe <= 1'b1;
            phase = PHASE_IDLE;
            phase_count = int'(word[31:0]);
            stimulus_index = stimulus_index + 1;
          end
        end
        OP_IDLE: begin
          phase = PHASE_IDLE;
          phase_count = int'(word[31:0]);
          stimulus_index = stimulus_index + 1;
        end
        OP_DRAIN: begin
          phase = PHASE_DRAIN;
          phase_count = int'(word[31:0]);
          drain_target = int'(word[63:32]);
          stimulus_index = stimulus_index + 1;
        end
        OP_STALL: begin
          stall_left = int'(word[31:0]);
          stall_strobe = word[32];
          stimulus_index = stimulus_index + 1;
          $display("[%0d] output held not ready for %0d cycles, slot strobe once the input is held off: %b", cycle,
                   stall_left, stall_strobe);
        end
        OP_RESET: begin
          // Drop rst_n inside the coming cycle, with input offered and the output ready
          resets = resets + 1;
          reset_low = int'(word[31:0]);
          fall_phase = int'(word[47:32]);
          rise_phase = int'(word[63:48]);
          reset_next_index = int'(word[95:64]);
          reset_entry = fall_phase >= LATE_PHASE ? 3 : 2;
          reset_edge = 0;
          reset_outputs = 0;
          reset_inputs = 0;
          stall_left = 0;
          stall_strobe = 1'b0;
          fall_delay = period_ns * real'(fall_phase) / 1000.0;
          -> reset_fall;
          m_axis_tready <= 1'b1;
          phase = PHASE_RESET;
          stimulus_index = stimulus_index + 1;
          $display("[%0d] reset asserted %0d/1000 of a period after this edge, %0d output beats received in this segment, output beat waiting: %b",
                   cycle, fall_phase, segment_received, m_axis_tvalid);
        end
        OP_END: begin
          phase = PHASE_END;
          $display("[%0d] all %0d stimulus words sent, waiting for output", cycle, stimulus_count);
        end
        default: begin
          fail($sformatf("bad stimulus word %0d", stimulus_index));
        end
      endcase
    end

    // Offer data REs in reset, which the engine must discard or refuse
    if ((phase == PHASE_RESET || phase == PHASE_RELEASE) && (!filling || filler_taken)) begin
      random_beat(filler);
      s_axis_tdata <= filler;
      s_axis_tuser <= 3'd0;
      s_axis_tlast <= 1'b0;
      s_axis_tvalid <= 1'b1;
      filling = 1'b1;
    end
  end

endmodule
