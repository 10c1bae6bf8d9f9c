#!/usr/bin/env python3
# Group FIFO overflow proof

import os
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "mutants"))
import mutant_proofs as harness

harness.BUILD = os.path.join(harness.ROOT, "build", "formal")

STALL = "assign stall = ring_full | (fifo_full & head_valid & is_acc_kind);"
OLD_STALL = "assign stall = ring_full | (group_open & fifo_full);"

# The stage never pushes a length into a full group FIFO, so the count stays within four. The
# pop rule is the one that m30_group_pop proves of the sequencer at its ports.
CHECK = harness.GROUP_SEEN + """
  always_comb begin
    assume (!scan_en);
    if (proof_cycles <= 3'd1) assume (rst);
    if (proof_cycles >= 3'd2) begin
      if (group_pop) assume (group_seen);

      assert (!(push_group && fifo_full));
      assert (fifo_count <= 3'd4);

      // Strengthen the induction
      assert (!(group_open && fifo_full));
      assert (fifo_count[1:0] == fifo_write_ptr - fifo_read_ptr);
      if (group_seen) assert (fifo_count != 3'd0);
    end
  end
"""

PROOFS = [
    dict(name="group_queue", expect="pass", depth=2,
         edits=[("mmse_stage.sv", "\nendmodule", harness.START + CHECK, "before")]),
    dict(name="group_queue_control", expect="fail", depth=10,
         edits=[("mmse_stage.sv", STALL, OLD_STALL, "replace"),
                ("mmse_stage.sv", "\nendmodule", harness.START + CHECK, "before")]),
    dict(name="group_queue_reach", expect="fail", depth=10,
         edits=[("mmse_stage.sv", "\nendmodule", harness.START + harness.reach(CHECK, "fifo_full && head_valid && is_acc_kind"), "before")]),
]


def run(proof):
    proof.update(top="mmse_stage", engine="smtbmc yices")
    folder = harness.prepare(proof)
    started = time.time()
    method = "k-induction" if proof["expect"] == "pass" else "BMC"
    print("proof %s: %s of depth %d on mmse_stage, expected %s" % (proof["name"], method, proof["depth"],
                                                                 proof["expect"]), flush=True)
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
