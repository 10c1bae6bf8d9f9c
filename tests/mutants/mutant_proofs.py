#!/usr/bin/env python3
# Equivalence proofs of surviving mutants

import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BUILD = os.path.join(ROOT, "build", "mutants")
SOURCES = json.load(open(os.path.join(ROOT, "design.json")))["files"]

GATE = re.compile(r"mmse_clock_gate\s+\w+\s*\(\s*\.clk\s*\(\s*clk\s*\)\s*,\s*\.en\s*\((.*?)\)\s*,"
                  r"\s*\.test_en\s*\((.*?)\)\s*,\s*\.gclk\s*\(\s*(\w+)\s*\)\s*\)\s*;", re.S)

# Count the first cycles, in which the checks assume the reset
START = """
  logic [2:0] proof_cycles = 3'd0;
  always_ff @(posedge clk) begin
    if (proof_cycles != 3'd7) proof_cycles <= proof_cycles + 3'd1;
  end
"""

SRAM_MODEL = """module fakeram7_256x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);
endmodule
"""


def gate_to_enable(text):
    """Turn each clock gate into the enable of the registers behind it.

    An ICG passes the edge exactly when its enable was high before the edge, which is what a
    register with that enable does, so the design keeps one clock for the solver."""
    names = []

    def replace(match):
        names.append(match.group(3))
        return "assign %s = (%s) | (%s);" % (match.group(3), match.group(1).strip(), match.group(2).strip())

    text = GATE.sub(replace, text)
    for name in names:
        text, count = re.subn(r"always_ff\s*@\(posedge %s\)\s*begin" % name,
                              "always_ff @(posedge clk) if (%s) begin" % name, text)
        assert count >= 1, name
    return text


def edit(text, anchor, new, mode):
    assert text.count(anchor) == 1, "anchor not unique: %r" % anchor
    if mode == "replace":
        return text.replace(anchor, new)
    if mode == "before":
        return text.replace(anchor, new + anchor)
    return text.replace(anchor, anchor + new)


def reach(check, event):
    """Add an assertion that fails where the event happens, which shows that the check's
    assumptions leave the event reachable."""
    return edit(check, "    if (proof_cycles >= 3'd2) begin\n", "      assert (!(%s));\n" % event, "after")


# Rounder against its mutated copy, both fed the same free inputs
ROUND_PROOF = """module round_proof (
  input logic        clk,
  input logic        rst,
  input logic        in_valid,
  input logic [39:0] x,
  input logic [7:0]  shift,
  input logic [1:0]  width_sel
);
  logic        valid_original;
  logic        valid_mutant;
  logic [31:0] y_original;
  logic [31:0] y_mutant;

  mmse_round u_original (.clk(clk), .rst(rst), .in_valid(in_valid), .x(x), .shift(shift),
                         .width_sel(width_sel), .out_valid(valid_original), .y(y_original));
  mmse_round_mutant u_mutant (.clk(clk), .rst(rst), .in_valid(in_valid), .x(x), .shift(shift),
                              .width_sel(width_sel), .out_valid(valid_mutant), .y(y_mutant));
%s
  always_comb begin
    %s
    if (proof_cycles == 3'd0) assume (rst);
    if (proof_cycles >= 3'd2) assert ((valid_original == valid_mutant) && (y_original == y_mutant));
  end
endmodule
""" % (START, "%s")


def round_proof(input_rule):
    return ROUND_PROOF % input_rule


def round_mutant(anchor, mutated):
    text = open(os.path.join(ROOT, "rtl", "mmse_round.sv")).read()
    text = edit(text, "module mmse_round #(", "module mmse_round_mutant #(", "replace")
    return edit(text, anchor, mutated, "replace")


# Mutants 24 and 27 differ only for x within 4 of -2^39 at a left shift of 31 or more, so
# their proofs take the lanes' sums as 39-bit values. A pass adds at most 127 products of
# 2^23 or less to a 32-bit preload, which keeps every sum below 2^32.

# Mutant 24: bit 70 of the quotient read as zero by the high-zeros test, in g_round[0]
HIGH_ZEROS = "assign high_zeros = ~|quotient[WIDTH+30:33];"
HIGH_ZEROS_24 = "assign high_zeros = ~|{1'b0, quotient[WIDTH+29:33]};"
SUM_39_BITS = "assume (x[39] == x[38]);"

# Mutant 27: a shift below -31 clamped to -32, in g_round[10]
CLAMP = "(shift_signed < -8'sd31) ? -7'sd31"
CLAMP_27 = "(shift_signed < -8'sd31) ? -7'sd32"
CLAMP_CONTROL = "(shift_signed < -8'sd31) ? -7'sd30"


# Checks put into copies of the RTL. Each one holds the mutated expression, or a shadow of the
# registers that the mutant changes, against the original where a reader takes it.
CHECK_103 = """
  // Mutant 103: lane 3 writes its file from fw_data even while a column loads
  always_comb begin
    if (proof_cycles == 3'd0) assume (rst);
    if (proof_cycles != 3'd0) assert ((fw_en & fw_lane_en[3]) == (fw_en & fw_lane_en[3] & ~fl_lane_en[3]));
  end
"""

CHECK_104 = """
  // Mutant 104: the write enable of the weight exponents stuck at 1, so that the entry of the
  // subband in update takes exponent_w_value in every cycle of every state, reset included
  logic [6:0]        shadow_exponent_w [12];
  logic signed [7:0] shadow_apply_shift [12];
  logic signed [7:0] shadow_shift;

  always_ff @(posedge clk) begin
    shadow_exponent_w[update_subband] <= exponent_w_value;
  end

  always_ff @(posedge clk) begin
    logic signed [6:0] exponent;
    for (int index = 0; index < 12; index++) begin
      exponent = (exponent_w_write & (update_subband == 4'(index))) ? exponent_w_value : shadow_exponent_w[index];
      shadow_apply_shift[index] <= -(8'(exponent) + 8'(signed'({1'b0, gain_next})));
    end
  end

  always_comb begin
    shadow_shift = 8'sd0;
    for (int index = 0; index < 12; index++) begin
      if (re_subband == 4'(index)) shadow_shift = shadow_apply_shift[index];
    end
  end

  // Keep the inputs of the last exponent written
  logic signed [6:0] written_stored;
  logic [4:0]        written_weight_shift;

  always_ff @(posedge clk) begin
    if (exponent_w_write) begin
      written_stored <= exponent_stored;
      written_weight_shift <= weight_shift;
    end
  end

  // Name the weight states and the update loop
  logic in_weights;
  logic in_loop;
  logic at_rest;

  assign in_weights = (state == C_WMEAS) | (state == C_WMEAS_WAIT) | (state == C_WWRITE) | (state == C_WWRITE_WAIT);
  assign at_rest = (state == C_IDLE) | (state == C_GROUP) | (state == C_GROUP_WAIT) | (state == C_MARKER);
  assign in_loop = ~in_weights & ~at_rest;

  always_comb begin
    if (proof_cycles == 3'd0) begin
      for (int index = 0; index < 12; index++) begin
        assume (shadow_exponent_w[index] == exponent_w[index]);
        assume (shadow_apply_shift[index] == apply_shift[index]);
      end
    end
    if (proof_cycles <= 3'd1) assume (rst);
    if (proof_cycles >= 3'd2) begin
      // The reader: an apply with weights takes the shift of its subband
      if (start_apply && !start_pass.zero) assert (shadow_shift == start_pass.shift);

      // Strengthen the induction
      assert (state <= C_WWRITE_WAIT);
      if (in_loop) assert (weights_valid == 12'd0);
      for (int index = 0; index < 12; index++) begin
        if (weights_valid[index] && !(in_weights && update_subband == 4'(index))) begin
          assert (shadow_exponent_w[index] == exponent_w[index]);
          assert (shadow_apply_shift[index] == apply_shift[index]);
        end
      end
      if (at_rest && subband_bit(weights_valid, update_subband)) begin
        assert (exponent_stored == written_stored);
        assert (weight_shift == written_weight_shift);
        for (int index = 0; index < 12; index++) begin
          if (update_subband == 4'(index))
            assert (exponent_w[index] == written_stored - 7'sd48 + 7'(signed'({2'b00, written_weight_shift})));
        end
      end
    end
  end
"""

CHECK_108 = """
  // Mutant 108: a subband's inverse marked valid after its first iteration
  logic [11:0] shadow_inverse_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_inverse_valid <= 12'd0;
    end else if (state == C_XDONE && ~active && quiet == 5'(DRAIN)) begin
      shadow_inverse_valid[update_subband] <= 1'b1;
    end
  end

  // Differ only in the second iteration, and only at the subband in update
  logic in_iteration;

  assign in_iteration = (state == C_TLOAD) | (state == C_TSTREAM) | (state == C_TCHECK) | (state == C_XULOAD)
                        | (state == C_XUSTREAM) | (state == C_XSCALE) | (state == C_XDONE);

  // A warm start's subband is valid all through its iterations, so a restart from the
  // identity after a saturated U, which clears second, meets the flag already set
  always_comb begin
    if (proof_cycles <= 3'd1) assume (rst);
    if (proof_cycles >= 3'd2 && in_iteration && warm_kept)
      assert (subband_bit(inverse_valid, update_subband));
    if (proof_cycles >= 3'd2)
      assert (shadow_inverse_valid == (inverse_valid | ((second & in_iteration) ? (12'd1 << update_subband) : 12'd0)));
    if (proof_cycles >= 3'd2 && state == C_IDLE && dispatch_column && !head_tags.forget && head_tags.column_last)
      assert (subband_bit(shadow_inverse_valid, head_tags.subband) == subband_bit(inverse_valid, head_tags.subband));
    if (proof_cycles >= 3'd2 && state == C_DECIDE)
      assert (subband_bit(shadow_inverse_valid, update_subband) == subband_bit(inverse_valid, update_subband));
  end
"""

CHECK_20 = """
  // Mutant 20: bit 0 of part 7's complement set where the part is negative and no power of two
  logic [31:0] shadow_measure_now;
  logic [31:0] shadow_measure_row;
  logic [31:0] shadow_measure_or;
  logic [5:0]  shadow_weight_bits;

  always_comb begin
    logic [31:0] complement;
    logic        low_ones;
    shadow_measure_now = 32'd0;
    for (int part = 0; part < 16; part++) begin
      complement = ~rounded[part];
      low_ones = ~|(complement[31:1] & ~complement[30:0]);
      if (measure_lanes[part/2]) begin
        if (!rounded[part][31]) begin
          shadow_measure_now = shadow_measure_now | rounded[part];
        end else if (low_ones) begin
          shadow_measure_now = shadow_measure_now | {complement[30:0], 1'b1};
        end else if (part == 7) begin
          shadow_measure_now = shadow_measure_now | {complement[31:1], 1'b1};
        end else begin
          shadow_measure_now = shadow_measure_now | complement;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (is_meas | is_xmeas) begin
      shadow_measure_row <= shadow_measure_now;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | norm_clear) begin
      shadow_measure_or <= 32'd0;
    end else if (measure_pending) begin
      shadow_measure_or <= shadow_measure_or | shadow_measure_row;
    end
  end

  always_comb begin
    shadow_weight_bits = 6'd0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (shadow_measure_or[bit_index]) begin
        shadow_weight_bits = 6'(bit_index + 1);
      end
    end
  end

  // Only the bit length is read, and the mutant sets bit 0 only beside a higher bit
  function automatic logic same_length(logic [31:0] mutant, logic [31:0] original);
    return (mutant[31:1] == original[31:1]) && ((mutant[0] == original[0]) || (original[31:1] != 31'd0));
  endfunction

  always_comb begin
    if (proof_cycles == 3'd0) begin
      assume (rst);
      assume (shadow_measure_row == measure_row);
      assume (shadow_measure_or == measure_or);
    end
    if (proof_cycles != 3'd0) begin
      assert (same_length(shadow_measure_now, measure_now));
      assert (same_length(shadow_measure_row, measure_row));
      assert (same_length(shadow_measure_or, measure_or));
      assert (shadow_weight_bits == weight_bits);
    end
  end
"""

CHECK_30 = """
  // Mutant 30: the test of subband 11's count reads entry 15, which the simulator returns as
  // all ones, so the test passes on cov_previous alone
  always_comb begin
    if (proof_cycles <= 3'd1) assume (rst);
    if (proof_cycles >= 3'd2) begin
      // Proved of the stage by m30_group_length
      if (state == C_IDLE && dispatch_group) assume (group_len != 7'd0);

      for (int index = 0; index < 12; index++) begin
        assert (!cov_written[index] || (samples_current[index] != 11'd0));
        assert (!cov_previous[index] || (samples_previous[index] != 11'd0));
      end
      if (update_subband == 4'd11 && cov_previous[11]) assert (samples_previous[11] != 11'd0);
    end
  end
"""

# Mutant 30 rests on the group lengths at the stage's output. The stage proof assumes that a
# group is popped only after the queue has shown a group since the last pop, and the sequencer
# proof shows this rule at the sequencer's ports.
GROUP_SEEN = """
  logic group_seen;

  always_ff @(posedge clk) begin
    if (rst | group_pop) begin
      group_seen <= 1'b0;
    end else if (group_valid) begin
      group_seen <= 1'b1;
    end
  end
"""

POP_RULE = """
      if (group_pop) {0} (group_seen);
"""

CHECK_30_GROUP_LENGTH = GROUP_SEEN + """
  // Mutant 30: every queued group holds at least one sample
  logic [3:0] fifo_written;

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_written <= 4'd0;
    end else if (push_group) begin
      fifo_written[fifo_write_ptr] <= 1'b1;
    end
  end

  always_comb begin
    assume (!scan_en);
    if (proof_cycles <= 3'd1) assume (rst);
    if (proof_cycles >= 3'd2) begin
      // Proved of the sequencer by m30_group_pop%s
      assert (!group_valid || (group_len != 7'd0));
%s    end
  end
""" % (POP_RULE.format("assume"), "%s")

# Strengthen the induction of m30_group_length. An open group lies in one subband and holds
# the even REs counted so far, so it cannot reach 128 samples. Every push writes a nonzero
# length, and until all four entries have been written the queue has not wrapped.
STAGE_30_INDUCTION = """
      // Bound the open group by its position in the subband
      assert (re_in_subband <= 8'd143);
      assert ((re_count == 11'h7ff) || (re_count[0] == re_in_subband[0]));
      assert (group_open == (open_len != 7'd0));
      if (group_open && in_range) begin
        assert ({1'b0, open_len, 1'b0} <= {1'b0, re_in_subband} + 9'd1);
        assert (re_in_subband != 8'd143);
      end

      // Check the written lengths, and the queue before it wraps
      for (int slot = 0; slot < 4; slot++) begin
        if (fifo_written[slot]) assert (fifo_len[slot] != 7'd0);
      end
      if (fifo_written != 4'hf) begin
        assert (fifo_written == ((4'd1 << fifo_write_ptr) - 4'd1));
        assert (fifo_read_ptr <= fifo_write_ptr);
        assert (fifo_count == {1'b0, fifo_write_ptr - fifo_read_ptr});
        if (group_seen) assert (fifo_count != 3'd0);
      end
"""

CHECK_30_POP = GROUP_SEEN + """
  // Mutant 30: a group is popped only after the queue has shown one since the last pop, and
  // dispatched only while the queue shows one
  always_comb begin
    if (proof_cycles <= 3'd1) assume (rst);
    if (proof_cycles >= 3'd2) begin%s      if (state == C_IDLE && dispatch_group) assert (group_valid);
    end
  end
""" % POP_RULE.format("assert")

# Mutant 95 is proved in four parts. The normalize unit proof assumes that the context of an
# XU row keeps its address from the row's last element to seven cycles after it, as long as
# no reset comes. The lane proof gives the four cycles from an element to its result, the
# operand network proof gives the address at the network's output, assuming that the
# sequencer's elements keep it, and the sequencer proof shows that they do.
CHECK_95 = """
  // Mutant 95: the packer's base address taken in every cycle
  logic [7:0] shadow_pack_base;

  always_ff @(posedge clk) begin
    shadow_pack_base <= ctx_r2.addr;
  end

  // Hold the address of an XU row's context for three cycles after its result
  logic       row_xu;
  logic [1:0] address_hold;
  logic [7:0] address_held;

  assign row_xu = res_valid & (ctx_d[3].dest == DEST_XU);

  always_ff @(posedge clk) begin
    if (rst) begin
      address_hold <= 2'd0;
    end else if (row_xu) begin
      address_hold <= 2'd3;
      address_held <= ctx_d[3].addr;
    end else if (address_hold != 2'd0) begin
      address_hold <= address_hold - 2'd1;
    end
  end

  always_comb begin
    if (proof_cycles <= 3'd1) assume (rst);
    if (proof_cycles >= 3'd2) begin
      // Proved by m95_lane and m95_opnet
      if (row_xu) begin
        assume ((ctx_d[2].addr == ctx_d[3].addr) && (ctx_d[1].addr == ctx_d[3].addr));
        assume ((ctx_d[0].addr == ctx_d[3].addr) && (issue_ctx.addr == ctx_d[3].addr));
      end
      if (address_hold != 2'd0) assume (issue_ctx.addr == address_held);

      if (pack_emit && !second_pending) assert (shadow_pack_base == pack_base);
    end
  end
"""

CHECK_95_LANE = """
  // Mutant 95: a result leaves four cycles after the last element of its sum, with no reset between
  logic [3:0] last_issued;

  always_ff @(posedge clk) begin
    last_issued[0] <= op_valid & op_last & ~rst;
    for (int step = 1; step < 4; step++) begin
      last_issued[step] <= last_issued[step-1] & ~rst;
    end
  end

  always_comb begin
    if (proof_cycles <= 3'd1) assume (rst);
    if (proof_cycles >= 3'd2 && res_valid) assert (last_issued[3]);
  end
"""

# Hold the address of the sequencer's XU elements, and mark the cycles after an A element
ELEMENT_HOLD = """
  logic       element_xu;
  logic       element_anorm;
  logic [3:0] element_xu_hold;
  logic [7:0] element_xu_address;
  logic [3:0] element_anorm_hold;

  assign element_xu = cmd.valid & (cmd.ctx.dest == DEST_XU);
  assign element_anorm = cmd.valid & cmd.anorm;

  always_ff @(posedge clk) begin
    if (rst) begin
      element_xu_hold <= 4'd0;
      element_anorm_hold <= 4'd0;
    end else begin
      if (element_xu) begin
        element_xu_hold <= 4'd8;
        element_xu_address <= cmd.ctx.addr;
      end else if (element_xu_hold != 4'd0) begin
        element_xu_hold <= element_xu_hold - 4'd1;
      end
      if (element_anorm) begin
        element_anorm_hold <= 4'd8;
      end else if (element_anorm_hold != 4'd0) begin
        element_anorm_hold <= element_anorm_hold - 4'd1;
      end
    end
  end
"""

# Keep the address for eight cycles after an XU element, and no A element within eight cycles
# of one on either side
ELEMENT_RULES = """
      {0} (!(element_anorm && (cmd.ctx.dest == DEST_XU)));
      if (element_xu_hold != 4'd0) {0} ((cmd.ctx.addr == element_xu_address) && !element_anorm);
      if (element_anorm_hold != 4'd0) {0} (!element_xu);
"""

CHECK_95_OPNET = ELEMENT_HOLD + """
  // Mutant 95: an XU row's context keeps its address for seven cycles after its last element
  logic       row_xu;
  logic [2:0] context_hold;
  logic [7:0] context_held;

  assign row_xu = op_valid & op_last & (issue_ctx.dest == DEST_XU);

  always_ff @(posedge clk) begin
    if (rst) begin
      context_hold <= 3'd0;
    end else if (row_xu) begin
      context_hold <= 3'd7;
      context_held <= issue_ctx.addr;
    end else if (context_hold != 3'd0) begin
      context_hold <= context_hold - 3'd1;
    end
  end

  always_comb begin
    if (proof_cycles <= 3'd1) assume (rst);
    if (proof_cycles >= 3'd2) begin
      // Proved of the sequencer by m95_seq%s
      if (context_hold != 3'd0) assert (issue_ctx.addr == context_held);
    end
  end
""" % ELEMENT_RULES.format("assume")

CHECK_95_SEQ = "\n  // Mutant 95: the sequencer's XU elements keep their address" + ELEMENT_HOLD + """
  always_comb begin
    if (proof_cycles <= 3'd1) assume (rst);
    if (proof_cycles >= 3'd2) begin%s    end
  end
""" % ELEMENT_RULES.format("assert")

# Mutant 93 is proved in three parts, each on one unit. The lane proof assumes that the lane
# reads its file only once every entry has been written since the reset. The operand network
# proof shows this at the lane's ports, assuming it of the elements that the sequencer issues,
# and the sequencer proof shows it of the elements.
FILE_READ = "cmd.valid & (cmd.op == OP_MAC) & ((cmd.mode == MODE_ELEM) | cmd.anorm)"

CHECK_93 = """
  // Mutant 93: lane 0 also takes fw_conj at a file clock without a write, which a reset gives
  logic [15:0]        shadow_file_conj;
  logic [15:0]        file_written;
  logic               shadow_b_conj_1;
  logic               shadow_negate_ii_2;
  logic               shadow_negate_ri_2;
  logic signed [32:0] shadow_addend_re;
  logic signed [32:0] shadow_addend_im;
  logic signed [32:0] shadow_addend_re_3;
  logic signed [32:0] shadow_addend_im_3;
  logic signed [39:0] shadow_acc_re;
  logic signed [39:0] shadow_acc_im;

  always_ff @(posedge clk) begin
    if (file_clk) begin
      if (fl_en) begin
        shadow_file_conj <= {16{fl_conj}};
      end else begin
        shadow_file_conj[fw_idx] <= fw_conj;
      end
    end
  end

  // Mark the entries written since the reset
  always_ff @(posedge clk) begin
    if (rst) begin
      file_written <= 16'd0;
    end else if (fl_en) begin
      file_written <= 16'hffff;
    end else if (fw_en) begin
      file_written[fw_idx] <= 1'b1;
    end
  end

  // Follow the mutant's flag to the accumulator
  assign shadow_addend_re = rr_sum_term + rr_carry_term
                            + (33'(ii_rows_2[0]) ^ {33{shadow_negate_ii_2}}) + (33'(ii_rows_2[1]) ^ {33{shadow_negate_ii_2}})
                            + (shadow_negate_ii_2 ? 33'sd2 : 33'(2 * PRODUCT_OFFSET)) + preload_re;
  assign shadow_addend_im = (33'(ri_rows_2[0]) ^ {33{shadow_negate_ri_2}}) + (33'(ri_rows_2[1]) ^ {33{shadow_negate_ri_2}})
                            + ir_sum_term + ir_carry_term
                            + (shadow_negate_ri_2 ? 33'sd2 - PRODUCT_OFFSET : PRODUCT_OFFSET)
                            + (negate_ir_2 ? 33'sd2 - PRODUCT_OFFSET : PRODUCT_OFFSET) + preload_im;

  always_ff @(posedge clk) begin
    if (pipe_clk) begin
      shadow_b_conj_1 <= op_b_ext ? op_b_conj : shadow_file_conj[op_b_idx];
      shadow_negate_ii_2 <= ~(a_conj_1 ^ shadow_b_conj_1);
      shadow_negate_ri_2 <= shadow_b_conj_1;
      shadow_addend_re_3 <= shadow_addend_re;
      shadow_addend_im_3 <= shadow_addend_im;
      if (valid_3) begin
        shadow_acc_re <= (first_3 ? 40'sd0 : shadow_acc_re) + 40'(shadow_addend_re_3);
        shadow_acc_im <= (first_3 ? 40'sd0 : shadow_acc_im) + 40'(shadow_addend_im_3);
      end
    end
  end

  always_comb begin
    assume (!scan_en);
    if (proof_cycles == 3'd0) begin
      assume (shadow_file_conj == file_conj);
      assume (shadow_b_conj_1 == b_conj_1);
      assume ((shadow_negate_ii_2 == negate_ii_2) && (shadow_negate_ri_2 == negate_ri_2));
      assume ((shadow_addend_re_3 == addend_re_3) && (shadow_addend_im_3 == addend_im_3));
      assume ((shadow_acc_re == acc_re) && (shadow_acc_im == acc_im));
    end
    if (proof_cycles <= 3'd1) assume (rst);
    if (proof_cycles >= 3'd2) begin
      // Proved at the lane's ports by m93_opnet
      if (op_valid && !op_b_ext) assume (file_written == 16'hffff);

      for (int entry = 0; entry < 16; entry++) begin
        if (file_written[entry]) assert (shadow_file_conj[entry] == file_conj[entry]);
      end
      if (valid_1) assert (shadow_b_conj_1 == b_conj_1);
      if (valid_2) assert ((shadow_negate_ii_2 == negate_ii_2) && (shadow_negate_ri_2 == negate_ri_2));
      if (valid_3) assert ((shadow_addend_re_3 == addend_re_3) && (shadow_addend_im_3 == addend_im_3));
      assert ((shadow_acc_re == res_re) && (shadow_acc_im == res_im));
    end
  end
"""

# Mark lane 0's entries written by the elements since the reset
COMMAND_WRITTEN = """
  logic [15:0] command_written;

  always_ff @(posedge clk) begin
    if (rst) begin
      command_written <= 16'd0;
    end else if (cmd.valid & (cmd.op == OP_FL) & (cmd.lane == 3'd0)) begin
      command_written <= 16'hffff;
    end else if (cmd.valid & (cmd.op == OP_FW) & (cmd.lane == 3'd0)) begin
      command_written[cmd.idx] <= 1'b1;
    end
  end
"""

CHECK_93_OPNET = COMMAND_WRITTEN + """
  // Mutant 93: lane 0 reads its file only once all of it has been written since the reset
  logic [15:0] file_written;

  function automatic logic [15:0] lane_writes(input logic write, input logic load, input logic [3:0] index);
    return load ? 16'hffff : (write ? 16'd1 << index : 16'd0);
  endfunction

  function automatic logic [15:0] stage_writes(input cmd_t stage);
    return lane_writes(stage.valid & (stage.op == OP_FW) & (stage.lane == 3'd0),
                       stage.valid & (stage.op == OP_FL) & (stage.lane == 3'd0), stage.idx);
  endfunction

  function automatic logic stage_reads(input cmd_t stage);
    return stage.valid & (stage.op == OP_MAC) & ((stage.mode == MODE_ELEM) | stage.anorm);
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      file_written <= 16'd0;
    end else if (fl_lane_en[0]) begin
      file_written <= 16'hffff;
    end else if (fw_en & fw_lane_en[0]) begin
      file_written[fw_idx] <= 1'b1;
    end
  end

  always_comb begin
    if (proof_cycles <= 3'd1) assume (rst);
    if (proof_cycles >= 3'd2) begin
      // Proved of the sequencer by m93_seq
      if (%s) assume (command_written == 16'hffff);
      if (op_valid && !op_b_ext) assert (file_written == 16'hffff);
%s    end
  end
""" % (FILE_READ, "%s")

# Strengthen the induction of m93_opnet
OPNET_93_INDUCTION = """
      // The elements in flight hold the entries not yet written
      assert (command_written == (file_written | lane_writes(fw_en & fw_lane_en[0], fl_lane_en[0], fw_idx)
                                  | stage_writes(s2) | stage_writes(s1)));
      if (stage_reads(s1)) assert (command_written == 16'hffff);
      if (stage_reads(s2)) assert ((file_written | lane_writes(fw_en & fw_lane_en[0], fl_lane_en[0], fw_idx)) == 16'hffff);
      if (stage_reads(s3) | stage_reads(s4) | stage_reads(s5) | stage_reads(s6) | stage_reads(s7))
        assert (file_written == 16'hffff);
"""

CHECK_93_SEQ = COMMAND_WRITTEN + """
  // Mutant 93: no element reads lane 0's file before all of it has been written since the reset
  always_comb begin
    if (proof_cycles <= 3'd1) assume (rst);
    if (proof_cycles >= 3'd2 && (%s)) assert (command_written == 16'hffff);
  end
""" % FILE_READ

PROOFS = [
    dict(name="m20", mutant=20, top="mmse_norm", expect="pass", depth=3, engine="smtbmc yices",
         edits=[("mmse_norm.sv", "\nendmodule", START + CHECK_20, "before")]),
    dict(name="m20_control", mutant=20, top="mmse_norm", expect="fail", depth=3, engine="smtbmc yices",
         edits=[("mmse_norm.sv", "\nendmodule", START + CHECK_20.replace("{complement[31:1], 1'b1}", "{complement[31:3], 1'b1, complement[1:0]}"), "before")]),
    dict(name="m24", mutant=24, top="round_proof", expect="pass", depth=4, engine="smtbmc yices",
         extra={"round_proof.sv": round_proof(SUM_39_BITS), "mmse_round_mutant.sv": round_mutant(HIGH_ZEROS, HIGH_ZEROS_24)},
         files=["mmse_round.sv"], edits=[]),
    dict(name="m24_control", mutant=24, top="round_proof", expect="fail", depth=4, engine="smtbmc yices",
         extra={"round_proof.sv": round_proof(""), "mmse_round_mutant.sv": round_mutant(HIGH_ZEROS, HIGH_ZEROS_24)},
         files=["mmse_round.sv"], edits=[]),
    dict(name="m27", mutant=27, top="round_proof", expect="pass", depth=4, engine="smtbmc yices",
         extra={"round_proof.sv": round_proof(SUM_39_BITS), "mmse_round_mutant.sv": round_mutant(CLAMP, CLAMP_27)},
         files=["mmse_round.sv"], edits=[]),
    dict(name="m27_control", mutant=27, top="round_proof", expect="fail", depth=4, engine="smtbmc yices",
         extra={"round_proof.sv": round_proof(SUM_39_BITS), "mmse_round_mutant.sv": round_mutant(CLAMP, CLAMP_CONTROL)},
         files=["mmse_round.sv"], edits=[]),
    dict(name="m30", mutant=30, top="mmse_seq", expect="pass", depth=3, engine="abc pdr",
         edits=[("mmse_seq.sv", "\nendmodule", START + CHECK_30, "before")]),
    dict(name="m30_reach", mutant=30, top="mmse_seq", expect="fail", depth=3, engine="abc pdr",
         edits=[("mmse_seq.sv", "\nendmodule", START + reach(CHECK_30, "state == C_IDLE && dispatch_group"), "before")]),
    dict(name="m30_group_length", mutant=30, top="mmse_stage", expect="pass", depth=2, engine="smtbmc yices",
         edits=[("mmse_stage.sv", "\nendmodule", START + CHECK_30_GROUP_LENGTH % STAGE_30_INDUCTION, "before")]),
    dict(name="m30_group_length_control", mutant=30, top="mmse_stage", expect="fail", depth=8, engine="smtbmc yices",
         edits=[("mmse_stage.sv", "\nendmodule", START + (CHECK_30_GROUP_LENGTH % "").replace("if (group_pop) assume", "if (1'b0) assume"), "before")]),
    dict(name="m30_group_length_reach", mutant=30, top="mmse_stage", expect="fail", depth=8, engine="smtbmc yices",
         edits=[("mmse_stage.sv", "\nendmodule", START + reach(CHECK_30_GROUP_LENGTH % STAGE_30_INDUCTION, "group_pop"), "before")]),
    dict(name="m30_group_pop", mutant=30, top="mmse_seq", expect="pass", depth=3, engine="abc pdr",
         edits=[("mmse_seq.sv", "\nendmodule", START + CHECK_30_POP, "before")]),
    dict(name="m30_group_pop_control", mutant=30, top="mmse_seq", expect="fail", depth=3, engine="abc pdr",
         edits=[("mmse_seq.sv", "\nendmodule", START + CHECK_30_POP.replace("if (rst | group_pop)", "if (rst | group_pop | dispatch_group)"), "before")]),
    dict(name="m103", mutant=103, top="mmse_opnet", expect="pass", depth=3, engine="abc pdr",
         edits=[("mmse_opnet.sv", "endmodule", START + CHECK_103, "before")]),
    dict(name="m103_control", mutant=103, top="mmse_opnet", expect="fail", depth=3, engine="abc pdr",
         edits=[("mmse_opnet.sv", "endmodule", START + CHECK_103.replace("if (proof_cycles == 3'd0) assume (rst);", "").replace("if (proof_cycles != 3'd0) assert", "assert"), "before")]),
    dict(name="m104", mutant=104, top="mmse_seq", expect="pass", depth=2, engine="smtbmc yices",
         edits=[("mmse_seq.sv", "\nendmodule", START + CHECK_104, "before")]),
    dict(name="m104_control", mutant=104, top="mmse_seq", expect="fail", depth=8, engine="smtbmc yices",
         edits=[("mmse_seq.sv", "\nendmodule", START + CHECK_104.replace("if (start_apply && !start_pass.zero)", "if (start_apply)"), "before")]),
    dict(name="m108", mutant=108, top="mmse_seq", expect="pass", depth=3, engine="abc pdr",
         edits=[("mmse_seq.sv", "\nendmodule", START + CHECK_108, "before")]),
    dict(name="m108_control", mutant=108, top="mmse_seq", expect="fail", depth=3, engine="abc pdr",
         edits=[("mmse_seq.sv", "\nendmodule", START + CHECK_108.replace("state == C_XDONE && ~active && quiet == 5'(DRAIN)", "state == C_DIAG"), "before")]),
    dict(name="m95", mutant=95, top="mmse_norm", expect="pass", depth=3, engine="abc pdr",
         files=["mmse_norm.sv", "mmse_round.sv"],
         edits=[("mmse_norm.sv", "\nendmodule", START + CHECK_95, "before")]),
    dict(name="m95_control", mutant=95, top="mmse_norm", expect="fail", depth=3, engine="abc pdr",
         files=["mmse_norm.sv", "mmse_round.sv"],
         edits=[("mmse_norm.sv", "\nendmodule", START + CHECK_95.replace("if (address_hold != 2'd0) assume", "if (1'b0) assume"), "before")]),
    dict(name="m95_reach", mutant=95, top="mmse_norm", expect="fail", depth=3, engine="abc pdr",
         files=["mmse_norm.sv", "mmse_round.sv"],
         edits=[("mmse_norm.sv", "\nendmodule", START + reach(CHECK_95, "pack_emit && !second_pending"), "before")]),
    dict(name="m95_lane", mutant=95, top="mmse_lane", expect="pass", depth=3, engine="abc pdr", files=["mmse_lane.sv"],
         edits=[("mmse_lane.sv", "\nendmodule", START + CHECK_95_LANE, "before")]),
    dict(name="m95_lane_control", mutant=95, top="mmse_lane", expect="fail", depth=3, engine="abc pdr", files=["mmse_lane.sv"],
         edits=[("mmse_lane.sv", "\nendmodule", START + CHECK_95_LANE.replace("assert (last_issued[3])", "assert (last_issued[2])"), "before")]),
    dict(name="m95_opnet", mutant=95, top="mmse_opnet", expect="pass", depth=3, engine="abc pdr",
         files=["mmse_opnet.sv", "mmse_round.sv"],
         edits=[("mmse_opnet.sv", "endmodule", START + CHECK_95_OPNET, "before")]),
    dict(name="m95_opnet_control", mutant=95, top="mmse_opnet", expect="fail", depth=3, engine="abc pdr",
         files=["mmse_opnet.sv", "mmse_round.sv"],
         edits=[("mmse_opnet.sv", "endmodule", START + CHECK_95_OPNET.replace("if (element_anorm_hold != 4'd0) assume", "if (1'b0) assume"), "before")]),
    dict(name="m95_opnet_reach", mutant=95, top="mmse_opnet", expect="fail", depth=3, engine="abc pdr",
         files=["mmse_opnet.sv", "mmse_round.sv"],
         edits=[("mmse_opnet.sv", "endmodule", START + reach(CHECK_95_OPNET, "context_hold != 3'd0"), "before")]),
    dict(name="m95_seq", mutant=95, top="mmse_seq", expect="pass", depth=3, engine="abc pdr",
         edits=[("mmse_seq.sv", "\nendmodule", START + CHECK_95_SEQ, "before")]),
    dict(name="m95_seq_control", mutant=95, top="mmse_seq", expect="fail", depth=3, engine="abc pdr",
         edits=[("mmse_seq.sv", "\nendmodule", START + CHECK_95_SEQ.replace("(cmd.ctx.dest == DEST_XU);", "(cmd.ctx.dest == DEST_OUT);")
                 .replace("((cmd.ctx.addr == element_xu_address) && !element_anorm)", "(!element_xu)"), "before")]),
    dict(name="m93", mutant=93, top="mmse_lane", expect="pass", depth=3, engine="abc pdr", files=["mmse_lane.sv"],
         edits=[("mmse_lane.sv", "\nendmodule", START + CHECK_93, "before")]),
    dict(name="m93_control", mutant=93, top="mmse_lane", expect="fail", depth=3, engine="abc pdr", files=["mmse_lane.sv"],
         edits=[("mmse_lane.sv", "\nendmodule", START + CHECK_93.replace("if (op_valid && !op_b_ext) assume", "if (1'b0) assume"), "before")]),
    dict(name="m93_reach", mutant=93, top="mmse_lane", expect="fail", depth=3, engine="abc pdr", files=["mmse_lane.sv"],
         edits=[("mmse_lane.sv", "\nendmodule", START + reach(CHECK_93, "op_valid && !op_b_ext"), "before")]),
    dict(name="m93_opnet", mutant=93, top="mmse_opnet", expect="pass", depth=3, engine="smtbmc yices",
         files=["mmse_opnet.sv", "mmse_round.sv"],
         edits=[("mmse_opnet.sv", "endmodule", START + CHECK_93_OPNET % OPNET_93_INDUCTION, "before")]),
    dict(name="m93_opnet_control", mutant=93, top="mmse_opnet", expect="fail", depth=8, engine="smtbmc yices",
         files=["mmse_opnet.sv", "mmse_round.sv"],
         edits=[("mmse_opnet.sv", "endmodule", START + (CHECK_93_OPNET % "").replace("if (%s) assume" % FILE_READ, "if (1'b0) assume"), "before")]),
    dict(name="m93_opnet_reach", mutant=93, top="mmse_opnet", expect="fail", depth=10, engine="smtbmc yices",
         files=["mmse_opnet.sv", "mmse_round.sv"],
         edits=[("mmse_opnet.sv", "endmodule", START + reach(CHECK_93_OPNET % OPNET_93_INDUCTION, "op_valid && !op_b_ext"), "before")]),
    dict(name="m93_seq", mutant=93, top="mmse_seq", expect="pass", depth=3, engine="abc pdr",
         edits=[("mmse_seq.sv", "\nendmodule", START + CHECK_93_SEQ, "before")]),
    dict(name="m93_seq_control", mutant=93, top="mmse_seq", expect="fail", depth=3, engine="abc pdr",
         edits=[("mmse_seq.sv", "\nendmodule", START + CHECK_93_SEQ.replace(FILE_READ, "cmd.valid & (cmd.op == OP_MAC)"), "before")]),
]


def prepare(proof):
    folder = os.path.join(BUILD, proof["name"])
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "src"))
    names = []
    for path in SOURCES:
        name = os.path.basename(path)
        if "files" in proof and name not in proof["files"] and name != "mmse_pkg.sv":
            continue
        text = gate_to_enable(open(os.path.join(ROOT, path)).read())
        for target, anchor, new, mode in proof["edits"]:
            if target == name:
                text = edit(text, anchor, new, mode)
        if name == "mmse_sram.sv":
            text += "\n" + SRAM_MODEL
        open(os.path.join(folder, "src", name), "w").write(text)
        names.append(name)
    for name, text in proof.get("extra", {}).items():
        open(os.path.join(folder, "src", name), "w").write(text)
        names.append(name)
    sources = " ".join("src/" + name for name in names)
    # Run a k-induction's control as BMC alone, because the solver can stop on the induction
    # trace of a failing check and give no verdict
    if proof["engine"] == "abc pdr":
        mode = "prove"
    elif proof["expect"] == "fail":
        mode = "bmc\ndepth %d" % proof["depth"]
    else:
        mode = "prove\ndepth %d" % proof["depth"]
    sby = "\n".join([
        "[options]", "mode " + mode, "timeout %d" % TIMEOUT, "",
        "[engines]", proof["engine"], "",
        "[script]",
        "read_slang --compat vcs --top %s %s" % (proof["top"], sources),
        "prep -top %s" % proof["top"],
        "setundef -undriven -anyseq",
        "flatten",
        "memory_map",
        "techmap",
        "opt -fast",
        "setundef -anyseq",
        "",
        "[files]",
    ] + ["src/%s %s" % (name, os.path.join(folder, "src", name)) for name in names]) + "\n"
    open(os.path.join(folder, "proof.sby"), "w").write(sby)
    return folder


# Run the prepared proof of a folder, keep its log and return its verdict
def solve(folder):
    result = subprocess.run(["sby", "-f", "proof.sby"], cwd=folder, capture_output=True, text=True)
    open(os.path.join(folder, "sby.log"), "w").write(result.stdout + result.stderr)
    status = "error"
    for line in result.stdout.splitlines():
        found = re.search(r"DONE \((\w+), rc=", line)
        if found:
            status = found.group(1).lower()
    return status


def run(proof):
    folder = prepare(proof)
    started = time.time()
    print("proof %s (mutant %d): %s on %s, expected %s" % (proof["name"], proof["mutant"], proof["engine"],
                                                          proof["top"], proof["expect"]), flush=True)
    status = solve(folder)
    seconds = time.time() - started
    good = status == proof["expect"]
    print("proof %s: %s in %.0f s, %s" % (proof["name"], status.upper(), seconds, "as expected" if good else "NOT AS EXPECTED"),
          flush=True)
    return good


TIMEOUT = 1200
JOBS = int(os.environ.get("JOBS", "4"))

if __name__ == "__main__":
    chosen = sys.argv[1:]
    unknown = [name for name in chosen if name not in [proof["name"] for proof in PROOFS]]
    if unknown:
        sys.exit("no proof named %s" % " ".join(unknown))
    with concurrent.futures.ThreadPoolExecutor(max_workers=JOBS) as pool:
        results = list(pool.map(run, [proof for proof in PROOFS if not chosen or proof["name"] in chosen]))
    passed = sum(results)
    print("%d passed, %d failed" % (passed, len(results) - passed))
    sys.exit(0 if passed == len(results) else 1)
