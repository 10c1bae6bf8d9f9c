// Slot sequencer

module mmse_seq
  import mmse_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  output logic         ring_rd_req,
  output logic [7:0]   ring_rd_addr,
  input  logic         ring_rd_grant,
  output logic [8:0]   ring_head,
  input  logic [8:0]   ring_tail,
  input  logic         group_valid,
  input  logic [6:0]   group_len,
  output logic         group_pop,
  output logic         bypass_ready,
  input  logic         bypass_valid,
  input  logic [3:0]   bypass_subband,
  input  logic         bypass_out_of_range,
  input  logic         bypass_tlast,
  input  logic [255:0] head_lo,
  input  logic [191:0] head_hi,
  output cmd_t         cmd,
  output logic         re_load,
  output logic         re_bypass,
  output logic         sram_rd_cov0,
  output logic         sram_rd_cov1,
  output logic         sram_rd_inv,
  output logic         sram_rd_wgt,
  output logic [7:0]   sram_rd_addr,
  output logic [31:0]  lambda,
  output logic [10:0]  recip,
  output logic [3:0]   sample_bits,
  output logic [7:0]   a_shift,
  input  logic [5:0]   diag_shift,
  input  logic [5:0]   diag_clog2,
  output logic         norm_clear,
  input  logic         test_fail,
  input  logic         u_saturated,
  input  logic [2:0]   test_drop,
  input  logic [1:0]   test_scale,
  input  logic [5:0]   weight_bits,
  input  logic         out_pop,
  output logic [7:0]   layer_mask
);

  // Pass types
  localparam logic [3:0] PT_APPLY    = 4'd0;
  localparam logic [3:0] PT_FL       = 4'd1;
  localparam logic [3:0] PT_ACC      = 4'd2;
  localparam logic [3:0] PT_DIAG     = 4'd3;
  localparam logic [3:0] PT_TLOAD    = 4'd4;
  localparam logic [3:0] PT_TSTREAM  = 4'd5;
  localparam logic [3:0] PT_XULOAD   = 4'd6;
  localparam logic [3:0] PT_XUSTREAM = 4'd7;
  localparam logic [3:0] PT_WSTREAM  = 4'd8;

  // Sources of X
  localparam logic [1:0] XS_INV   = 2'd0;
  localparam logic [1:0] XS_FIRST = 2'd1;
  localparam logic [1:0] XS_IDENT = 2'd2;

  // Cycles from a pass's last element until its last write-back has landed
  localparam int DRAIN = 20;

  typedef struct packed {
    logic [3:0] kind;
    logic [3:0] subband;
    logic       group;
    logic [1:0] xsrc;
    logic       zero;
    logic       flag;
    logic       tlast;
    logic [7:0] shift;
    logic [4:0] index;
    logic [6:0] len;
    logic [8:0] base;
    logic       preload;
    logic       write;
    logic [2:0] lane;
    logic       test;
    logic [1:0] scale;
    logic       second;
    logic       cov_valid;
    logic [7:0] cov_base;
    logic [7:0] x_base;
  } pass_t;

  // Per-subband lookups, limited to the twelve subbands
  function automatic logic subband_bit(input logic [11:0] bits, input logic [3:0] subband);
    logic result;
    result = 1'b0;
    for (int index = 0; index < 12; index++) begin
      if (subband == 4'(index)) begin
        result = bits[index];
      end
    end
    return result;
  endfunction

  // Controller states
  typedef enum logic [4:0] {
    C_IDLE,
    C_GROUP,
    C_GROUP_WAIT,
    C_MARKER,
    C_RECIP,
    C_DIAG,
    C_DIAG_WAIT,
    C_DECIDE,
    C_TLOAD,
    C_TSTREAM,
    C_TCHECK,
    C_XULOAD,
    C_XUSTREAM,
    C_XSCALE,
    C_XDONE,
    C_WMEAS,
    C_WMEAS_WAIT,
    C_WWRITE,
    C_WWRITE_WAIT
  } state_t;

  state_t state;

  // Take the active configuration from the slot marker
  logic [7:0]   cfg_start;
  logic [7:0]   cfg_count;
  logic [7:0]   cfg_mask;
  logic [4:0]   cfg_gain;
  logic [383:0] cfg_lambda;
  logic         cfg_same;
  logic         marker_load;
  logic         cfg_clk;
  // The tags hold fields of other entry kinds and spare bits
  /* verilator lint_off UNUSEDSIGNAL */
  tags_t        head_tags;
  /* verilator lint_on UNUSEDSIGNAL */

  assign head_tags = head_lo[255:192];

  mmse_clock_gate u_config_gate (
    .clk     (clk),
    .en      (marker_load | rst),
    .test_en (scan_en),
    .gclk    (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    if (rst) begin
      cfg_start <= 8'd0;
      cfg_count <= 8'd144;
      cfg_mask <= 8'hff;
      cfg_gain <= 5'd0;
      cfg_lambda <= '0;
      cfg_same <= 1'b0;
    end else begin
      cfg_start <= head_tags.prb_start;
      cfg_count <= head_tags.prb_count;
      cfg_mask <= head_tags.mask;
      cfg_gain <= head_tags.gain;
      cfg_lambda <= {head_hi[191:0], head_lo[191:0]};
      cfg_same <= (head_tags.prb_start == cfg_start) & (head_tags.prb_count == cfg_count)
                  & (head_tags.mask == cfg_mask);
    end
  end

  assign layer_mask = cfg_mask;

  // Drop the old slot's covariance when the range starts at another PRB. The marker is still
  // at the head here, and the configuration takes it at the end of this cycle.
  logic start_moved;

  assign start_moved = head_tags.prb_start != cfg_start;

  logic [3:0] subband_count;

  assign subband_count = 4'((cfg_count + 8'd11) / 8'd12);

  // Per-subband state
  logic [11:0] cov_written;
  logic [11:0] cov_previous;
  logic [11:0] inverse_valid;
  logic [11:0] weights_valid;
  logic [5:0]  exponent_x [12];
  logic [6:0]  exponent_w [12];

  // Follow the ring head
  logic [8:0] head_ptr;
  logic [8:0] fetch_ptr;
  logic       head_valid;
  logic [1:0] fetch_flight;
  logic [1:0] fetch_block;
  logic       fetch_req;
  logic       fetch_grant;

  assign ring_head = head_ptr;

  // Update state
  logic [3:0]        update_subband;
  logic [4:0]        acc_pass;
  logic [1:0]        x_source;
  logic signed [6:0] exponent_cur;
  logic signed [6:0] exponent_cold;
  logic signed [6:0] exponent_next;
  logic [5:0]        shift_a;
  logic              warm_test;
  logic              warm_kept;
  logic [1:0]        u_scale;
  logic [2:0]        level_drop;
  logic              second;
  logic              xu_write;
  logic              group_step;
  logic [4:0]        weight_shift;
  logic [7:0]        shift_t;
  logic [7:0]        shift_xu;
  logic [3:0]        group_subband;
  logic [6:0]        group_length;
  logic              group_preload;
  logic signed [6:0] exponent_stored;

  // Pass engine
  pass_t      pass_q;
  pass_t      run;
  pass_t      start_pass;
  logic       start;
  logic       start_apply;
  logic       active;
  logic [4:0] outer_q;
  logic [6:0] inner_q;
  logic [4:0] outer;
  logic [6:0] inner;
  logic [4:0] outer_last;
  logic [6:0] inner_last;
  logic       running;
  logic       needs_stage;
  logic       advance;
  logic       element_last;
  logic [4:0] quiet;
  logic [3:0] last_kind;
  logic       compatible;
  logic       can_start;

  assign run = pass_q;
  assign outer = outer_q;
  assign inner = inner_q;
  assign running = active;
  assign start_apply = start & (start_pass.kind == PT_APPLY);

  // Bound the loops of each pass
  always_comb begin
    outer_last = 5'd0;
    inner_last = 7'd15;
    case (run.kind)
      PT_APPLY: begin
        inner_last = run.zero ? 7'd0 : 7'd15;
      end
      PT_FL: begin
        inner_last = 7'd0;
      end
      PT_ACC: begin
        outer_last = 5'd1;
        inner_last = (outer == 5'd0) ? 7'd1 : run.len - 7'd1;
      end
      PT_TLOAD, PT_XULOAD: begin
        outer_last = 5'd7;
      end
      PT_TSTREAM, PT_WSTREAM: begin
        outer_last = 5'd15;
      end
      PT_XUSTREAM: begin
        outer_last = run.group ? 5'd15 : 5'd7;
      end
      default: begin
      end
    endcase
  end

  assign element_last = (outer == outer_last) & (inner == inner_last);
  assign needs_stage = (run.kind == PT_ACC) & (outer == 5'd1);
  assign advance = running & (~needs_stage | ring_rd_grant);

  // A pass starts when the engine is idle and the previous results have landed,
  // except that applies and column loads may follow each other at once. The accumulation
  // passes of a group do not read each other's results and have their own rule.
  assign compatible = ((last_kind == PT_APPLY) | (last_kind == PT_FL))
                      & ((start_pass.kind == PT_APPLY) | (start_pass.kind == PT_FL));
  assign can_start = ~active & ((quiet == 5'(DRAIN)) | compatible);

  // A pass's first element leaves one cycle after its start, except an apply's, which leaves
  // at once to keep the apply latency and to run applies back to back.
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      outer_q <= 5'd0;
      inner_q <= 7'd0;
      quiet <= 5'(DRAIN);
      last_kind <= PT_APPLY;
    end else if (start) begin
      active <= ~(start_apply & start_pass.zero);
      outer_q <= ((start_pass.kind == PT_ACC) & ~start_pass.preload) ? 5'd1 : 5'd0;
      inner_q <= start_apply ? 7'd1 : 7'd0;
      if (start_apply) begin
        last_kind <= PT_APPLY;
        quiet <= 5'd0;
      end
    end else if (advance) begin
      last_kind <= run.kind;
      quiet <= 5'd0;
      if (element_last) begin
        active <= 1'b0;
      end else if (inner == inner_last) begin
        inner_q <= 7'd0;
        outer_q <= outer + 5'd1;
      end else begin
        inner_q <= inner + 7'd1;
      end
    end else if (quiet != 5'(DRAIN)) begin
      quiet <= quiet + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pass_q <= start_pass;
    end
  end

  // Find the SRAM bases of a subband
  logic [3:0] base_subband;
  logic [7:0] subband_cov_base;
  logic [7:0] subband_inv_base;

  assign base_subband = (state == C_GROUP) ? group_subband : update_subband;

  always_comb begin
    case (base_subband)
      4'd0, 4'd6: subband_cov_base = 8'd0;
      4'd1, 4'd7: subband_cov_base = 8'd34;
      4'd2, 4'd8: subband_cov_base = 8'd68;
      4'd3, 4'd9: subband_cov_base = 8'd102;
      4'd4, 4'd10: subband_cov_base = 8'd136;
      default: subband_cov_base = 8'd170;
    endcase
  end

  assign subband_inv_base = 8'(14 * update_subband);

  // Build the element
  logic [3:0] pair_u;
  logic [3:0] pair_v;
  logic [3:0] pair_low;
  logic [3:0] pair_high;
  logic       pair_conj;
  // Only the slot of the ordered pair is read here
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] cov_index;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0] tri_slot_index;
  logic [7:0] cov_base;
  logic [7:0] xsrc_addr;
  cmd_t       element;
  cmd_t       pass_element;
  cmd_t       apply_element;
  logic       pass_rd_wgt;
  logic [7:0] pass_rd_addr;
  logic       rd_cov0;
  logic       rd_cov1;
  logic       rd_inv;
  logic       rd_wgt;
  logic [7:0] rd_addr;

  assign cov_base = run.cov_base;

  // Pick element (u, v) of the Hermitian operand
  always_comb begin
    pair_u = inner[3:0];
    pair_v = inner[3:0];
    case (run.kind)
      PT_DIAG: begin
        pair_u = inner[3:0];
        pair_v = inner[3:0];
      end
      PT_TLOAD: begin
        pair_u = inner[3:0];
        pair_v = {run.group, outer[2:0]};
      end
      PT_TSTREAM, PT_XUSTREAM: begin
        pair_u = outer[3:0];
        pair_v = inner[3:0];
      end
      PT_WSTREAM: begin
        pair_u = inner[3:0];
        pair_v = outer[3:0];
      end
      default: begin
      end
    endcase
  end

  assign pair_conj = pair_u > pair_v;
  assign pair_low = pair_conj ? pair_v : pair_u;
  assign pair_high = pair_conj ? pair_u : pair_v;
  assign cov_index = cov_entry(pair_low, pair_high);
  assign tri_slot_index = TRI_PLACES[8*{pair_low, pair_high} +: 4];

  // Look up the word offsets by the unordered pair, so the compare and swap stay off the address path
  logic [3:0] pair_tri_word;
  logic [5:0] pair_cov_word;

  assign pair_tri_word = PAIR_TRI_WORDS[4*{pair_u, pair_v} +: 4];
  assign pair_cov_word = PAIR_COV_WORDS[6*{pair_u, pair_v} +: 6];
  assign xsrc_addr = run.x_base + 8'(pair_tri_word);

  always_comb begin
    pass_element = '0;
    rd_cov0 = 1'b0;
    rd_cov1 = 1'b0;
    rd_inv = 1'b0;
    pass_rd_wgt = 1'b0;
    pass_rd_addr = 8'd0;
    pass_element.valid = advance;
    pass_element.first = inner == 7'd0;
    pass_element.last = inner == inner_last;
    pass_element.idx = inner[3:0];
    pass_element.conj = pair_conj;
    pass_element.diag = pair_u == pair_v;
    pass_element.pass = run.index;
    pass_element.preload = run.preload;
    pass_element.ctx.zero = run.zero;
    pass_element.ctx.flag = run.flag;
    pass_element.ctx.tlast = run.tlast;
    pass_element.ctx.shift = run.shift;
    pass_element.ctx.group = run.group;
    pass_element.ctx.test = run.test;
    pass_element.ctx.scale = run.scale;
    pass_element.ctx.row = outer[3:0];

    // Read X
    if ((run.kind == PT_TLOAD) | (run.kind == PT_XUSTREAM) | (run.kind == PT_WSTREAM)) begin
      pass_element.slot = tri_slot_index;
      pass_rd_addr = xsrc_addr;
      case (run.xsrc)
        XS_INV: begin
          pass_element.src = SRC_INV;
          rd_inv = 1'b1;
        end
        XS_FIRST: begin
          pass_element.src = SRC_WGT;
          pass_rd_wgt = 1'b1;
        end
        default: begin
          pass_element.src = SRC_IDENT;
        end
      endcase
    end

    // Read A
    if ((run.kind == PT_DIAG) | (run.kind == PT_TSTREAM)) begin
      pass_element.slot = {2'b00, cov_index[1:0]};
      pass_rd_addr = cov_base + 8'(pair_cov_word);
      if (run.cov_valid) begin
        pass_element.src = SRC_COV;
        rd_cov0 = run.subband < 4'd6;
        rd_cov1 = run.subband >= 4'd6;
      end else begin
        pass_element.src = SRC_ZERO;
      end
    end

    case (run.kind)
      PT_APPLY: begin
        pass_element.op = OP_MAC;
        pass_element.mode = MODE_APPLY;
        pass_element.src = run.zero ? SRC_NONE : SRC_WGT;
        pass_rd_wgt = ~run.zero;
        pass_rd_addr = {run.subband, inner[3:0]};
        pass_element.ctx.dest = DEST_OUT;
        pass_element.ctx.width = 2'd1;
      end
      PT_FL: begin
        pass_element.op = OP_FL;
        pass_element.lane = run.lane;
      end
      PT_ACC: begin
        pass_element.ctx.dest = DEST_COVWB;
        pass_element.ctx.width = 2'd2;
        pass_element.ctx.shift = 8'd0;
        pass_element.ctx.target = (run.subband < 4'd6) ? TGT_COV0 : TGT_COV1;
        pass_element.ctx.addr = cov_base + {2'b00, run.index, 1'b0};
        if (outer == 5'd0) begin
          pass_element.op = OP_PRE;
          pass_element.src = SRC_COV;
          pass_element.lane = {2'b00, inner[0]};
          pass_element.last = 1'b0;
          rd_cov0 = run.subband < 4'd6;
          rd_cov1 = run.subband >= 4'd6;
          pass_rd_addr = cov_base + {2'b00, run.index, inner[0]};
        end else begin
          pass_element.op = OP_MAC;
          pass_element.mode = MODE_ACC;
          pass_element.src = SRC_STAGE;
        end
      end
      PT_DIAG: begin
        pass_element.op = OP_DIAG;
      end
      PT_TLOAD: begin
        pass_element.op = OP_FW;
        pass_element.lane = outer[2:0];
        pass_element.diag = inner[3:0] == {run.group, outer[2:0]};
      end
      PT_TSTREAM: begin
        pass_element.op = OP_MAC;
        pass_element.mode = MODE_ELEM;
        pass_element.anorm = 1'b1;
        pass_element.ctx.dest = DEST_UM;
        pass_element.ctx.width = 2'd1;
        pass_element.ctx.target = TGT_WGT;
        pass_element.ctx.addr = WGT_UM_BASE + {3'd0, outer[3:0], run.group};
      end
      PT_XULOAD: begin
        pass_element.op = OP_FW;
        pass_element.src = SRC_WGT;
        pass_element.lane = outer[2:0];
        pass_element.slot = {1'b0, outer[2:0]};
        pass_element.conj = 1'b0;
        pass_rd_wgt = 1'b1;
        pass_rd_addr = WGT_UM_BASE + {3'd0, inner[3:0], run.group};
      end
      PT_XUSTREAM: begin
        pass_element.op = OP_MAC;
        pass_element.mode = MODE_ELEM;
        pass_element.ctx.dest = run.write ? DEST_XU : DEST_XMEAS;
        pass_element.ctx.width = run.write ? 2'd0 : 2'd2;
        pass_element.ctx.shift = run.write ? run.shift : 8'd0;
        pass_element.ctx.target = run.second ? TGT_INV : TGT_WGT;
        pass_element.ctx.addr = run.second ? subband_inv_base : WGT_FIRST_BASE;
      end
      PT_WSTREAM: begin
        pass_element.op = OP_MAC;
        pass_element.mode = MODE_ELEM;
        pass_element.ctx.dest = run.write ? DEST_WWRITE : DEST_WMEAS;
        pass_element.ctx.width = run.write ? 2'd0 : 2'd2;
        pass_element.ctx.shift = run.write ? run.shift : 8'd0;
        pass_element.ctx.target = TGT_WGT;
        pass_element.ctx.addr = {run.subband, outer[3:0]};
      end
      default: begin
      end
    endcase

    if (!advance) begin
      rd_cov0 = 1'b0;
      rd_cov1 = 1'b0;
      rd_inv = 1'b0;
      pass_rd_wgt = 1'b0;
    end
  end

  // Issue the first element of an apply
  always_comb begin
    apply_element = '0;
    apply_element.valid = 1'b1;
    apply_element.op = OP_MAC;
    apply_element.mode = MODE_APPLY;
    apply_element.src = start_pass.zero ? SRC_NONE : SRC_WGT;
    apply_element.first = 1'b1;
    apply_element.last = start_pass.zero;
    apply_element.ctx.dest = DEST_OUT;
    apply_element.ctx.width = 2'd1;
    apply_element.ctx.zero = start_pass.zero;
    apply_element.ctx.flag = start_pass.flag;
    apply_element.ctx.tlast = start_pass.tlast;
    apply_element.ctx.shift = start_pass.shift;
  end

  assign element = start_apply ? apply_element : pass_element;
  assign rd_wgt = start_apply ? ~start_pass.zero : pass_rd_wgt;
  assign rd_addr = start_apply ? {start_pass.subband, 4'd0} : pass_rd_addr;

  // Register the element and the SRAM reads
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd.valid <= 1'b0;
      sram_rd_cov0 <= 1'b0;
      sram_rd_cov1 <= 1'b0;
      sram_rd_inv <= 1'b0;
      sram_rd_wgt <= 1'b0;
    end else begin
      cmd.valid <= element.valid;
      sram_rd_cov0 <= rd_cov0;
      sram_rd_cov1 <= rd_cov1;
      sram_rd_inv <= rd_inv;
      sram_rd_wgt <= rd_wgt;
    end
  end

  always_ff @(posedge clk) begin
    cmd[$bits(cmd_t)-2:0] <= element[$bits(cmd_t)-2:0];
    sram_rd_addr <= rd_addr;
  end

  // Keep the covariance port free for the preload of the next accumulation pass. A pass's two
  // write-backs reach the port 11 and 12 cycles after its last element, and the next pass's
  // preload reads it 2 and 3 cycles after its start, where a write would take the port from the
  // read. A preloading pass therefore does not start 8 to 10 cycles after the last element of
  // an accumulation pass. The history is taken from the registered element, one cycle late.
  logic [7:0] acc_end_history;
  logic       acc_port_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_end_history <= 8'd0;
      acc_port_free <= 1'b1;
    end else begin
      acc_end_history <= {acc_end_history[6:0],
                          cmd.valid & cmd.last & (cmd.op == OP_MAC) & (cmd.ctx.dest == DEST_COVWB)};
      acc_port_free <= ~|acc_end_history[7:5];
    end
  end

  // Read the ring for the accumulation stream, else for the head fetch
  assign fetch_req = ~head_valid & (fetch_flight == 2'd0) & (fetch_block == 2'd0)
                     & (fetch_ptr != ring_tail) & (state != C_GROUP) & (state != C_GROUP_WAIT);
  assign ring_rd_req = needs_stage & running | fetch_req & ~(needs_stage & running);
  assign ring_rd_addr = (needs_stage & running) ? 8'(run.base + 9'(inner)) : fetch_ptr[7:0];
  assign fetch_grant = fetch_req & ~(needs_stage & running) & ring_rd_grant;

  // Register the regularization of the subband in update, which holds still during its passes
  always_ff @(posedge clk) begin
    for (int index = 0; index < 12; index++) begin
      if (update_subband == 4'(index)) begin
        lambda <= cfg_lambda[32*index +: 32];
      end
    end
  end
  assign a_shift = {2'd0, shift_a};

  // A is Am 2^(shift_a - sample_bits - 10)
  assign shift_t = 8'(8'(signed'({4'd0, sample_bits})) - 8'(signed'({2'd0, shift_a}))
                      - 8'(exponent_cur));
  assign shift_xu = 8'(8'sd10 + 8'(exponent_next) - 8'(exponent_cur));

  // Register the stream shifts. Their inputs change only outside the load and stream
  // states, and a stream state always follows its load state, so the registered value
  // is current whenever a stream pass starts.
  logic [7:0] shift_t_q;
  logic [7:0] shift_xu_q;

  always_ff @(posedge clk) begin
    shift_t_q <= shift_t;
    shift_xu_q <= shift_xu;
  end

  // Keep the apply shift of every subband ready. Each entry loads from the values that its
  // weight exponent and the gain take at the same edge, so it never lags them.
  logic signed [7:0] apply_shift [12];
  logic [4:0]        gain_next;
  logic              exponent_w_write;
  logic signed [6:0] exponent_w_value;

  assign gain_next = rst ? 5'd0 : (marker_load ? head_tags.gain : cfg_gain);
  assign exponent_w_write = (state == C_WWRITE_WAIT) & ~active & (quiet == 5'(DRAIN));
  assign exponent_w_value = exponent_stored - 7'sd48 + 7'(signed'({2'b00, weight_shift}));

  always_ff @(posedge clk) begin
    logic signed [6:0] exponent;
    for (int index = 0; index < 12; index++) begin
      exponent = (exponent_w_write & (update_subband == 4'(index))) ? exponent_w_value : exponent_w[index];
      apply_shift[index] <= -(8'(exponent) + 8'(signed'({1'b0, gain_next})));
    end
  end

  // Prepare the apply of a data RE from the head or the bypass
  logic [3:0]        re_subband;
  logic              re_out_of_range;
  logic              re_tlast;
  logic              re_zero;
  logic              re_flag;
  logic signed [7:0] re_shift;
  logic              from_bypass;
  logic [1:0]        credits;

  assign from_bypass = bypass_valid;
  assign re_subband = from_bypass ? bypass_subband : head_tags.subband;
  assign re_out_of_range = from_bypass ? bypass_out_of_range : head_tags.out_of_range;
  assign re_tlast = from_bypass ? bypass_tlast : head_tags.tlast;

  always_comb begin
    logic no_weights;
    no_weights = re_out_of_range | ~subband_bit(weights_valid, re_subband);
    re_zero = no_weights | (cfg_mask == 8'd0);
    re_flag = no_weights & (cfg_mask != 8'd0);
    re_shift = 8'sd0;
    for (int index = 0; index < 12; index++) begin
      if (re_subband == 4'(index)) begin
        re_shift = apply_shift[index];
      end
    end
  end

  // Dispatch tasks and start passes
  logic    dispatch_apply;
  logic    dispatch_column;
  logic    dispatch_group;
  logic    dispatch_marker;
  pass_t   apply_pass;

  always_comb begin
    apply_pass = '0;
    apply_pass.kind = PT_APPLY;
    apply_pass.subband = re_subband;
    apply_pass.zero = re_zero;
    apply_pass.flag = re_flag;
    apply_pass.tlast = re_tlast;
    apply_pass.shift = re_shift;
  end

  assign bypass_ready = (state == C_IDLE) & ~head_valid & (fetch_flight == 2'd0) & ~active
                        & (credits != 2'd0) & ((quiet == 5'(DRAIN)) | (last_kind == PT_APPLY) | (last_kind == PT_FL));

  always_comb begin
    start = 1'b0;
    start_pass = apply_pass;
    re_load = 1'b0;
    re_bypass = 1'b0;
    dispatch_apply = 1'b0;
    dispatch_column = 1'b0;
    dispatch_group = 1'b0;
    dispatch_marker = 1'b0;
    norm_clear = 1'b0;
    case (state)
      C_IDLE: begin
        if (head_valid) begin
          case (head_tags.kind)
            KIND_DATA: begin
              if (can_start & (credits != 2'd0)) begin
                start = 1'b1;
                re_load = 1'b1;
                dispatch_apply = 1'b1;
              end
            end
            KIND_COLUMN: begin
              start_pass = '0;
              start_pass.kind = PT_FL;
              start_pass.lane = head_tags.layer;
              if (head_tags.forget) begin
                dispatch_column = 1'b1;
              end else if (can_start) begin
                start = 1'b1;
                dispatch_column = 1'b1;
              end
            end
            KIND_ACC: begin
              dispatch_group = group_valid & ~active & (quiet == 5'(DRAIN));
            end
            default: begin
              dispatch_marker = ~active & (quiet == 5'(DRAIN));
            end
          endcase
        end else if (bypass_valid) begin
          start = 1'b1;
          re_load = 1'b1;
          re_bypass = 1'b1;
          dispatch_apply = 1'b1;
        end
      end
      C_GROUP: begin
        start_pass = '0;
        start_pass.kind = PT_ACC;
        start_pass.subband = group_subband;
        start_pass.cov_base = subband_cov_base;
        start_pass.index = acc_pass;
        start_pass.len = group_length;
        start_pass.base = head_ptr;
        start_pass.preload = group_preload;
        start = ~active & (acc_port_free | ~group_preload);
      end
      C_DIAG: begin
        start_pass = '0;
        start_pass.kind = PT_DIAG;
        start_pass.subband = update_subband;
        start_pass.cov_base = subband_cov_base;
        start_pass.cov_valid = subband_bit(cov_previous, update_subband);
        start = can_start;
      end
      C_TLOAD, C_TSTREAM, C_XULOAD, C_XUSTREAM: begin
        start_pass = '0;
        start_pass.subband = update_subband;
        start_pass.cov_base = subband_cov_base;
        start_pass.x_base = (x_source == XS_FIRST) ? WGT_FIRST_BASE : subband_inv_base;
        start_pass.group = group_step;
        start_pass.xsrc = x_source;
        start_pass.cov_valid = subband_bit(cov_previous, update_subband);
        start_pass.test = warm_test;
        start_pass.scale = u_scale;
        start_pass.second = second;
        start_pass.write = xu_write;
        case (state)
          C_TLOAD: start_pass.kind = PT_TLOAD;
          C_TSTREAM: begin
            start_pass.kind = PT_TSTREAM;
            start_pass.shift = shift_t_q;
          end
          C_XULOAD: start_pass.kind = PT_XULOAD;
          default: begin
            start_pass.kind = PT_XUSTREAM;
            start_pass.shift = shift_xu_q;
          end
        endcase
        start = can_start;
        norm_clear = can_start & ~group_step & ((state == C_TLOAD) | (state == C_XULOAD));
      end
      C_WMEAS, C_WWRITE: begin
        start_pass = '0;
        start_pass.kind = PT_WSTREAM;
        start_pass.subband = update_subband;
        start_pass.x_base = subband_inv_base;
        start_pass.xsrc = XS_INV;
        start_pass.write = state == C_WWRITE;
        start_pass.shift = {3'd0, weight_shift};
        start = can_start;
        norm_clear = can_start & (state == C_WMEAS);
      end
      default: begin
      end
    endcase
  end

  // Count output credits for the two-beat output buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 2'd2;
    end else begin
      credits <= credits - 2'(dispatch_apply) + 2'(out_pop);
    end
  end

  // Fetch and release the head entry
  always_ff @(posedge clk) begin
    if (rst) begin
      head_ptr <= 9'd0;
      fetch_ptr <= 9'd0;
      head_valid <= 1'b0;
      fetch_flight <= 2'd0;
      fetch_block <= 2'd0;
    end else begin
      fetch_flight <= {fetch_flight[0], fetch_grant};
      if (fetch_grant) begin
        fetch_ptr <= fetch_ptr + 9'd1;
      end
      if (fetch_block != 2'd0) begin
        fetch_block <= fetch_block - 2'd1;
      end
      if (fetch_flight[1]) begin
        head_valid <= 1'b1;
      end
      if ((dispatch_apply & ~re_bypass) | dispatch_column | dispatch_marker) begin
        head_valid <= 1'b0;
        head_ptr <= head_ptr + 9'd1;
      end
      if (dispatch_column) begin
        fetch_block <= 2'd2;
      end
      if (dispatch_group) begin
        head_valid <= 1'b0;
      end
      if ((state == C_GROUP_WAIT) & (acc_pass == 5'd16) & ~active & (quiet == 5'(DRAIN))) begin
        head_ptr <= head_ptr + 9'(group_length);
        fetch_ptr <= head_ptr + 9'(group_length);
      end
    end
  end

  assign group_pop = (state == C_GROUP_WAIT) & (acc_pass == 5'd16) & ~active & (quiet == 5'(DRAIN));

  // Step through the tasks
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= C_IDLE;
      cov_written <= 12'd0;
      cov_previous <= 12'd0;
      inverse_valid <= 12'd0;
      weights_valid <= 12'd0;
      update_subband <= 4'd0;
      acc_pass <= 5'd0;
      marker_load <= 1'b0;
    end else begin
      marker_load <= 1'b0;
      case (state)
        C_IDLE: begin
          if (dispatch_group) begin
            state <= C_GROUP;
            acc_pass <= 5'd0;
          end
          if (dispatch_marker) begin
            marker_load <= 1'b1;
            state <= C_MARKER;
          end
          if (dispatch_column) begin
            if (head_tags.forget) begin
              weights_valid <= 12'd0;
            end else if (head_tags.column_last) begin
              update_subband <= head_tags.subband;
              if (subband_bit(inverse_valid, head_tags.subband)) begin
                state <= C_WMEAS;
              end else begin
                weights_valid[head_tags.subband] <= 1'b0;
              end
            end
          end
        end
        C_GROUP: begin
          if (start) begin
            if (acc_pass == 5'd16) begin
              state <= C_GROUP_WAIT;
            end else begin
              acc_pass <= acc_pass + 5'd1;
            end
          end
        end
        C_GROUP_WAIT: begin
          if (~active & (quiet == 5'(DRAIN))) begin
            cov_written[group_subband] <= 1'b1;
            state <= C_IDLE;
          end
        end
        C_MARKER: begin
          cov_previous <= start_moved ? 12'd0 : cov_written;
          cov_written <= 12'd0;
          weights_valid <= 12'd0;
          update_subband <= 4'd0;
          state <= (subband_count == 4'd0) ? C_IDLE : C_RECIP;
        end
        C_RECIP: begin
          if (recip_step == 4'd14) begin
            state <= C_DIAG;
          end
        end
        C_DIAG: begin
          if (start) begin
            state <= C_DIAG_WAIT;
          end
        end
        C_DIAG_WAIT: begin
          if (~active & (quiet == 5'(DRAIN))) begin
            state <= C_DECIDE;
          end
        end
        C_DECIDE: begin
          state <= C_TLOAD;
        end
        C_TLOAD: begin
          if (start) begin
            state <= C_TSTREAM;
          end
        end
        C_TSTREAM: begin
          if (start) begin
            if (group_step) begin
              state <= C_TCHECK;
            end else begin
              state <= C_TLOAD;
            end
          end
        end
        C_TCHECK: begin
          if (~active & (quiet == 5'(DRAIN))) begin
            // T again for a scaled or dropped start, or a start scaled further after a saturated U
            if ((warm_test & (test_fail | (test_drop != 3'd0) | (test_scale != 2'd0))) | u_step) begin
              state <= C_TLOAD;
            end else begin
              state <= C_XULOAD;
            end
          end
        end
        C_XULOAD: begin
          if (start) begin
            state <= C_XUSTREAM;
          end
        end
        C_XUSTREAM: begin
          if (start) begin
            if (!group_step) begin
              state <= C_XULOAD;
            end else if (xu_write) begin
              state <= C_XDONE;
            end else begin
              state <= C_XSCALE;
            end
          end
        end
        C_XSCALE: begin
          if (~active & (quiet == 5'(DRAIN))) begin
            state <= C_XULOAD;
          end
        end
        C_XDONE: begin
          if (~active & (quiet == 5'(DRAIN))) begin
            if (second) begin
              inverse_valid[update_subband] <= 1'b1;
              if (update_subband == subband_count - 4'd1) begin
                state <= C_IDLE;
              end else begin
                update_subband <= update_subband + 4'd1;
                state <= C_RECIP;
              end
            end else begin
              state <= C_TLOAD;
            end
          end
        end
        C_WMEAS: begin
          if (start) begin
            state <= C_WMEAS_WAIT;
          end
        end
        C_WMEAS_WAIT: begin
          if (~active & (quiet == 5'(DRAIN))) begin
            state <= C_WWRITE;
          end
        end
        C_WWRITE: begin
          if (start) begin
            state <= C_WWRITE_WAIT;
          end
        end
        C_WWRITE_WAIT: begin
          if (~active & (quiet == 5'(DRAIN))) begin
            weights_valid[update_subband] <= 1'b1;
            state <= C_IDLE;
          end
        end
        default: begin
          state <= C_IDLE;
        end
      endcase
    end
  end

  // Count the samples of each subband, and keep those of the previous slot
  logic [10:0] samples_current [12];
  logic [10:0] samples_previous [12];
  logic [10:0] samples_group;
  logic [11:0] samples_added;

  always_comb begin
    samples_group = 11'd0;
    for (int index = 0; index < 12; index++) begin
      if (group_subband == 4'(index)) begin
        samples_group = samples_current[index];
      end
    end
  end

  assign samples_added = 12'(samples_group) + 12'(group_length);

  always_ff @(posedge clk) begin
    for (int index = 0; index < 12; index++) begin
      if (rst) begin
        samples_current[index] <= 11'd0;
        samples_previous[index] <= 11'd0;
      end else if (state == C_MARKER) begin
        samples_previous[index] <= samples_current[index];
        samples_current[index] <= 11'd0;
      end else if (group_pop & (group_subband == 4'(index))) begin
        samples_current[index] <= samples_added[11] ? 11'h7ff : samples_added[10:0];
      end
    end
  end

  // Find the reciprocal of the update subband's sample count, one quotient bit a cycle:
  // recip 2^-(sample_bits + 10) is close to 1 / N, with N taken as 1 without covariance
  logic [10:0] samples_update;
  logic [10:0] samples_held;
  logic [10:0] samples_less;
  logic [3:0]  samples_clog2;
  logic [3:0]  recip_step;
  logic [11:0] divisor;
  logic [12:0] remainder;
  logic [11:0] quotient;

  always_comb begin
    samples_update = 11'd1;
    for (int index = 0; index < 12; index++) begin
      if ((update_subband == 4'(index)) & cov_previous[index]
          & (samples_previous[index] != 11'd0)) begin
        samples_update = samples_previous[index];
      end
    end
  end

  always_comb begin
    samples_less = samples_held - 11'd1;
    samples_clog2 = 4'd0;
    for (int bit_index = 0; bit_index < 11; bit_index++) begin
      if (samples_less[bit_index]) begin
        samples_clog2 = 4'(bit_index + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state != C_RECIP) begin
      recip_step <= 4'd0;
    end else begin
      recip_step <= recip_step + 4'd1;
      if (recip_step == 4'd0) begin
        samples_held <= samples_update;
      end else if (recip_step == 4'd1) begin
        sample_bits <= samples_clog2;
        divisor <= 12'(samples_held) << (4'd11 - samples_clog2);
        remainder <= 13'd2048;
        quotient <= 12'd0;
      end else if (recip_step < 4'd14) begin
        if (remainder >= 13'(divisor)) begin
          remainder <= (remainder - 13'(divisor)) << 1;
          quotient <= {quotient[10:0], 1'b1};
        end else begin
          remainder <= remainder << 1;
          quotient <= {quotient[10:0], 1'b0};
        end
      end else begin
        recip <= 11'((13'(quotient) + 13'd1) >> 1);
      end
    end
  end

  // Look up the stored exponent
  always_comb begin
    exponent_stored = 7'sd0;
    for (int index = 0; index < 12; index++) begin
      if (update_subband == 4'(index)) begin
        exponent_stored = 7'(signed'({1'b0, exponent_x[index]}));
      end
    end
  end

  // Lower the exponent of a scaled warm start
  logic signed [6:0] exponent_dropped;

  assign exponent_dropped = exponent_cur - 7'(signed'({1'b0, test_drop}));

  // A warm start's U saturated: the next level of sigma, or a restart where none is left (the
  // 22nd level, or an exponent at its floor where the next level lowers it)
  localparam logic [4:0] LAST_LEVEL = 5'd21;
  logic u_step;
  logic u_restart;

  assign u_step = warm_kept & u_saturated
                  & ~(warm_test & (test_fail | (test_drop != 3'd0) | (test_scale != 2'd0)));
  assign u_restart = ({level_drop, u_scale} == LAST_LEVEL)
                     | ((u_scale == 2'd3) & (exponent_cur == -7'sd48));

  // Choose the exponent of X U from the bit length of its largest entry, so that the entry
  // lands between 1,024 and 2,047
  logic signed [7:0] exponent_fill;

  always_comb begin
    exponent_fill = 8'(exponent_cur) + 8'(weight_bits) - 8'sd21;
  end

  // Keep the exponents and sources of the update
  always_ff @(posedge clk) begin
    if (state == C_IDLE) begin
      group_subband <= head_tags.subband;
      group_length <= group_len;
      group_preload <= subband_bit(cov_written, head_tags.subband);
    end

    case (state)
      C_DIAG_WAIT: begin
        shift_a <= diag_shift;
        exponent_cold <= 7'(signed'({3'd0, sample_bits})) - 7'(signed'({1'b0, diag_clog2}));
      end
      C_DECIDE: begin
        group_step <= 1'b0;
        second <= 1'b0;
        xu_write <= 1'b0;
        u_scale <= 2'd0;
        level_drop <= 3'd0;
        if (subband_bit(inverse_valid, update_subband) & cfg_same) begin
          x_source <= XS_INV;
          exponent_cur <= exponent_stored - 7'sd48;
          warm_test <= 1'b1;
          warm_kept <= 1'b1;
        end else begin
          x_source <= XS_IDENT;
          exponent_cur <= exponent_cold;
          warm_test <= 1'b0;
          warm_kept <= 1'b0;
        end
      end
      C_TSTREAM: begin
        if (start) begin
          group_step <= ~group_step;
        end
      end
      C_TCHECK: begin
        if (~active & (quiet == 5'(DRAIN)) & warm_test) begin
          if (test_fail | (exponent_dropped < -7'sd48)) begin
            x_source <= XS_IDENT;
            exponent_cur <= exponent_cold;
            warm_kept <= 1'b0;
          end else begin
            exponent_cur <= exponent_dropped;
            u_scale <= test_scale;
            level_drop <= test_drop;
          end
        end
        if (~active & (quiet == 5'(DRAIN))) begin
          warm_test <= 1'b0;
          if (~warm_test) begin
            u_scale <= 2'd0;
          end
        end
        // Where a part of U of a warm start saturated, since X U would be wrong, form the
        // iteration's T again at the next level of sigma, or restart from the scaled identity
        // with two iterations to follow
        if (~active & (quiet == 5'(DRAIN)) & u_step) begin
          if (u_restart) begin
            second <= 1'b0;
            x_source <= XS_IDENT;
            exponent_cur <= exponent_cold;
            warm_kept <= 1'b0;
            u_scale <= 2'd0;
          end else if (u_scale == 2'd3) begin
            exponent_cur <= exponent_cur - 7'sd1;
            u_scale <= 2'd0;
            level_drop <= level_drop + 3'd1;
          end else begin
            u_scale <= u_scale + 2'd1;
          end
        end
      end
      C_XUSTREAM: begin
        if (start) begin
          group_step <= ~group_step;
        end
      end
      C_XSCALE: begin
        if (~active & (quiet == 5'(DRAIN))) begin
          xu_write <= 1'b1;
          if (exponent_fill < -8'sd48) begin
            exponent_next <= -7'sd48;
          end else if (exponent_fill > 8'sd15) begin
            exponent_next <= 7'sd15;
          end else begin
            exponent_next <= 7'(exponent_fill);
          end
        end
      end
      C_XDONE: begin
        if (~active & (quiet == 5'(DRAIN))) begin
          if (second) begin
            exponent_x[update_subband] <= 6'(exponent_next + 7'sd48);
          end
          exponent_cur <= exponent_next;
          level_drop <= 3'd0;
          x_source <= XS_FIRST;
          second <= 1'b1;
          xu_write <= 1'b0;
        end
      end
      C_WMEAS_WAIT: begin
        weight_shift <= (weight_bits > 6'd11) ? 5'(weight_bits - 6'd11) : 5'd0;
      end
      C_WWRITE_WAIT: begin
        if (~active & (quiet == 5'(DRAIN))) begin
          exponent_w[update_subband] <= exponent_w_value;
        end
      end
      default: begin
      end
    endcase
  end

endmodule
