Run 36: sign-off of the head after one Liberty reader
=====================================================

Command: ``make signoff THREADS=8`` in a fresh clone of commit 945e44a, with ``build/`` an
empty folder, from 08:57 to 10:11. Every check passed, and the make target exited 0.

Commit 945e44a changes no RTL, constraint, bench or CI step against commit f07fbe4 of
run 35. It reads each corner's cell and SRAM Liberty files through one procedure of
``flow/kit.tcl`` in the ECO's corner setup, the views, the hand-off constraints and the
port-slack and operand-network reports, where each had its own copy of the same loop.

Same layout as run 35
---------------------

Before this run, ``make views THREADS=8`` and the report targets ran again on run 35's build
with the change, and the ECO database, DEF and netlist, every view, the four hand-off SDCs and
the clock, operand-network, SDC and views check reports came out equal byte for byte. After
this run, its own build was compared with run 35's: the synthesis netlist, every database,
DEF, netlist and SDC of the flow's stages, the ECO's outputs and every view are equal byte
for byte (53 files). The GDS files carry time stamps, so they were compared by KLayout's
layout comparison, which found the merged, final and ECO GDS identical to run 35's and, as a
control, found the final GDS before the ECO different from the one after it.

Sign-off
--------

The whole sign-off ran with the release bars in modes func and shift at every corner and
compared the figures with ``runs/signoff.csv`` as run 32 recorded it::

    PASS  rebuilt      3 of 3 items passed, 2 s
    PASS  bench        15 of 15 items passed, 73 s
    PASS  coverage     3 of 3 items passed, 109 s
    PASS  lvs          7 of 7 items passed, 676 s
    PASS  mutants      2 of 2 items passed, 1032 s
    PASS  gatesim      24 of 24 items passed, 1278 s
    PASS  drc          3 of 3 items passed, 1661 s
    PASS  ir           2 of 2 items passed, 1894 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mmse_engine: 30 passed; not applicable: frozen, antenna, levels, faults

Nothing stood on either pending list. The figures line of the report is the same as run 35's,
and so is every other figure of the report except the bench's simulation time
(``rtl_simulation_s``), 24.0 s against 22.8 s. The nine mutant survivors are those of run 33.

The project's own checks gave run 35's results: full slot 450,122 cycles, bit-true; the
four-state reset check; the scan shift test through 16 chains; SLVT 21.6% of 102,946 cells;
the reset paths; the hand-off SDCs within 0.0002 ps of the project's constraints; the timing
views within 0.75 ps for setup at SS, with the fast view at SS rejected; the clock report
(clock slew at most 46.4 ps, register skew 22.9 ps at SS); the operand network (+392.0,
+104.1 and +200.6 ps setup at SS; +133.2, +17.1 and +25.1 ps hold at FF); and DRC seeds 2
and 3 with the markers of runs 34 and 35::

    drc seed 2:  PASS, 3 of 3 items; 92181 markers lie in 16 rules that stock blocks break too
    drc seed 3:  PASS, 3 of 3 items; 90926 markers lie in 17 rules that stock blocks break too

What this run does not cover
----------------------------

The same as run 33: paths through the SRAMs, power and IR drop are estimates on the SRAM's
typical-only view and the specification's 4 mW per SRAM, the IR drop assumes the chip's bump
array, LVS has no device extraction, and DRC ran on draws of 136 windows of 676 whose union
was not counted.
