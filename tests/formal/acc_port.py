#!/usr/bin/env python3
# Covariance port proof

import os
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "mutants"))
import mutant_proofs as harness

harness.BUILD = os.path.join(harness.ROOT, "build", "formal")

RULE = "start = ~active & (acc_port_free | ~group_preload);"
NO_RULE = "start = ~active;"

# The last element of an accumulation pass leaves the sequencer at cmd, and its two
# write-backs take the covariance port 10 and 11 cycles later (3 cycles to the lanes, 4 in
# the lanes, 2 of rounding and the write register). No covariance read may be issued then.
CHECK = """
  logic [10:0] proof_ends;

  always_ff @(posedge clk) begin
    if (rst) begin
      proof_ends <= 11'd0;
    end else begin
      proof_ends <= {proof_ends[9:0], cmd.valid & cmd.last & (cmd.op == OP_MAC) & (cmd.ctx.dest == DEST_COVWB)};
    end
  end

  always_comb begin
    assume (!scan_en);
    if (proof_cycles <= 3'd1) assume (rst);
    if (proof_cycles >= 3'd2) begin
      assert (!((sram_rd_cov0 | sram_rd_cov1) & (proof_ends[9] | proof_ends[10])));
    end
  end
"""

# A read one cycle ahead of the first write-back, which the rule allows
CLOSE_READ = "(sram_rd_cov0 | sram_rd_cov1) & proof_ends[8]"

PROOFS = [
    dict(name="acc_port", expect="pass",
         edits=[("mmse_seq.sv", "\nendmodule", harness.START + CHECK, "before")]),
    dict(name="acc_port_control", expect="fail",
         edits=[("mmse_seq.sv", RULE, NO_RULE, "replace"),
                ("mmse_seq.sv", "\nendmodule", harness.START + CHECK, "before")]),
    dict(name="acc_port_reach", expect="fail",
         edits=[("mmse_seq.sv", "\nendmodule", harness.START + harness.reach(CHECK, CLOSE_READ), "before")]),
]


def run(proof):
    proof.update(top="mmse_seq", engine="abc pdr", depth=0)
    folder = harness.prepare(proof)
    started = time.time()
    print("proof %s: PDR on mmse_seq, expected %s" % (proof["name"], proof["expect"]), flush=True)
    status = harness.solve(folder)
    good = status == proof["expect"]
    print("proof %s: %s in %.0f s, %s" % (proof["name"], status.upper(), time.time() - started,
                                         "as expected" if good else "NOT AS EXPECTED"), flush=True)
    return good


if __name__ == "__main__":
    results = [run(proof) for proof in PROOFS]
    passed = sum(results)
    print("%d passed, %d failed" % (passed, len(results) - passed))
    sys.exit(0 if passed == len(results) else 1)
