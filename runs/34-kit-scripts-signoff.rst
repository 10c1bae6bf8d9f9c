Run 34: sign-off of the head after release 1.1
==============================================

Command: ``make signoff THREADS=8`` in a fresh clone of commit 4f72d87, with ``build/`` an
empty folder, from 03:14 to 04:54. Every check passed, and the make target exited 0.

Commit 4f72d87 changes no RTL, constraint, bench or CI step against release 1.1 (commit
0bf9241). It reads the kit's LEFs and each corner's Liberty files through one script,
``flow/kit.tcl``, in the ECO, the views, the hand-off constraints and the reports, where nine
scripts had their own copies of the same loops. It also gives the M9 strap geometry once, in
``flow/config.mk``, for the power grid, the SRAM placement and the feed-point generator,
where three files each held the numbers. The feed table that the generator writes into the
sign-off configuration is unchanged.

Same layout as run 33
---------------------

Before this run, ``make views THREADS=8`` and the report targets ran on commit 4f72d87 in
another fresh clone (02:27 to 03:14), and their outputs were compared with those of run 33's
build. The floorplan, placement and routed databases, the final and ECO DEF, the layout
netlist, both Liberty views, the LEF, the views' netlist and SPEF, the four hand-off SDCs, the
operand-network and clock reports, the picture and the congestion map were equal byte for
byte. The GDS files carry time stamps, so they were compared by KLayout's layout comparison,
which found the final and ECO GDS identical to run 33's and, as a control, found the GDS
before the ECO different from the one after it.

Sign-off
--------

The whole sign-off ran with the release bars in modes func and shift at every corner and
compared the figures with ``runs/signoff.csv`` as run 32 recorded it::

    PASS  rebuilt      3 of 3 items passed, 3 s
    PASS  bench        15 of 15 items passed, 90 s
    PASS  coverage     3 of 3 items passed, 122 s
    PASS  lvs          7 of 7 items passed, 859 s
    PASS  gatesim      24 of 24 items passed, 1331 s
    PASS  mutants      2 of 2 items passed, 1852 s
    PASS  ir           2 of 2 items passed, 2047 s
    PASS  drc          3 of 3 items passed, 2056 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mmse_engine: 30 passed; not applicable: frozen, antenna, levels, faults

Nothing stood on either pending list. Every figure of sign-off's report equals run 33's
except the bench's simulation time (``rtl_simulation_s``), which was 31.3 s against 36.1 s,
on a machine with less else to do. The nine mutant survivors are those of run 33.

The project's own checks gave run 33's results: full slot 450,122 cycles, bit-true; the
four-state reset check; the scan shift test through 16 chains of 1,090 or 1,091 flops; SLVT
21.6% of 102,946 cells; the reset paths; the hand-off SDCs within 0.0002 ps of the project's
constraints; the timing views within 0.75 ps for setup at SS and 0.72 ps for hold at FF,
with the fast view at SS rejected; the clock report; the operand network (SRAM read +392.0
ps, lane operand +104.1 ps, write-back +200.6 ps at SS; +133.2, +17.1 and +25.1 ps hold at
FF); and DRC seeds 2 and 3::

    drc seed 2:  PASS, 3 of 3 items; 92181 markers lie in 16 rules that stock blocks break too
    drc seed 3:  PASS, 3 of 3 items; 90926 markers lie in 17 rules that stock blocks break too

What this run does not cover
----------------------------

The same as run 33: paths through the SRAMs, power and IR drop are estimates on the SRAM's
typical-only view and the specification's 4 mW per SRAM, the IR drop assumes the chip's bump
array, LVS has no device extraction, and DRC ran on draws of 136 windows of 676.
