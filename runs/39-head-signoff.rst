Run 39: sign-off of the head with the DRC window count
======================================================

Command: ``make signoff THREADS=8`` in a fresh clone of commit e7c5500, with ``build/`` an
empty folder, on a machine with none of the earlier builds at hand, from 16:12 to 18:00.
Every check passed, and the make target exited 0.

Commit e7c5500 changes no RTL, constraint, bench, flow script or CI step against commit
7e07710 of run 38. It adds ``make drc-windows`` (``scripts/drc_windows.py``), which
``make signoff`` now runs after the DRC seeds, moves the LEF size reader of the floorplan
check into ``scripts/defparse.py``, and clears each feed's folder in ``make ir-feeds``.

Compared with the committed files
---------------------------------

The earlier builds were not on this machine, so the build was compared with the committed
files instead. Sign-off's rebuilt check found the LEF and both Liberty views equal to
``views/``; the global-route congestion map is equal byte for byte to ``runs/33/congestion.png``;
and the README's picture, made from this build as ``make doc-picture`` makes it, is equal
byte for byte to ``doc/layout.png``. The 15 figures of ``runs/signoff.csv`` came out equal
within their rounding, and every figure of the README's targets table came out as in run 33,
except the bench's simulation time (``rtl_simulation_s``): 32.4 s, against 20.1 s in run 38.
Run 38's report was not at hand, so its other figures were not compared one by one.

Sign-off
--------

The whole sign-off ran with the release bars in modes func and shift at every corner::

    PASS  bench        15 of 15 items passed, 87 s
    PASS  lvs          7 of 7 items passed, 846 s
    PASS  gatesim      24 of 24 items passed, 1680 s
    PASS  mutants      2 of 2 items passed, 2049 s
    PASS  ir           2 of 2 items passed, 2176 s
    PASS  drc          3 of 3 items passed, 2244 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mmse_engine: 30 passed; not applicable: frozen, antenna, levels, faults

Nothing stood on either pending list. The project's own checks gave the same figures as runs 33
and 38 record them: the full slot (450,122 cycles, bit-true), SLVT 21.6% of 102,946 cells, the
clock report (register skew 22.9 ps at SS), the operand-network report (+392.0, +104.1 and
+200.6 ps setup at SS), the hand-off SDC and views checks, and DRC seeds 2 and 3 with 92,181
and 90,926 stock markers.

DRC windows covered
-------------------

``make drc-windows`` placed each window file of the three passed draws on the die's grid of
26 by 26 windows of 9.907 um, from the middle of its vias::

    drc_windows: GDS b47669b04773, die 257.580 um, 26 x 26 windows of 9.907 um
    drc_windows: build/signoff_release: 136 windows, 136 not in an earlier draw, union 136
    drc_windows: build/signoff_drc_seed2: 136 windows, 86 not in an earlier draw, union 222
    drc_windows: build/signoff_drc_seed3: 136 windows, 50 not in an earlier draw, union 272
    drc_windows: 3 distinct draws cover 272 of 676 windows (40.2%)
    drc_windows: covered: 272 windows with 83435 of 102946 standard cells (81.0%); ...
    drc_windows: not covered: 404 windows with 19511 of 102946 standard cells (19.0%); ...

After the run, ``make drc-seeds`` ran sign-off's DRC on the build with seeds 4 to 15, one
seed at a time, from 18:17 to 21:13 (after continuous integration, below). Every draw passed
with 3 of 3 items, with 88,524 to 92,811 stock markers in 15 to 19 rules; seed 14 gave
89,781 markers as in run 38. ``make drc-windows`` then counted the union of the default draw
and seeds 2 to 15 (it lists the seed folders in name order)::

    drc_windows: 15 distinct draws cover 405 of 676 windows (59.9%)
    drc_windows: covered: 405 windows with 101720 of 102946 standard cells (98.8%); 57 hold
                 fewer than 20, 69 lie half or more over a macro, the fullest holds 569
    drc_windows: not covered: 271 windows with 1226 of 102946 standard cells (1.2%); 254 hold
                 fewer than 20, 135 lie half or more over a macro, the fullest holds 244

The map of draws per window is ``runs/39/drc_windows.txt``, written by the same command. The
draws favour windows with cells: the default draw and seeds 2 and 3 cover 272 windows with
81.0% of the cells (section above), and the last six folders counted (seeds 4 to 9) added 5 to
10 windows each. The 271 windows that no draw took, and so the 1,226 standard cells in them,
were not checked by sign-off's DRC. Two lines of the excerpt are wrapped here. Seeds 16 to 21,
which passed on run 38's build, were not run on this one.

What this run does not cover
----------------------------

The same as run 33: paths through the SRAMs, power and IR drop are estimates on the SRAM's
typical-only view and the specification's 4 mW per SRAM, the IR drop assumes the chip's bump
array, and LVS has no device extraction. DRC did not run on the windows that no draw took
(section DRC windows covered).

Continuous integration
----------------------

``bash .ci/run`` passed at commit e7c5500 in another fresh clone with an empty HOME, after
this run, from 18:00 to 18:17: 10 of 10 steps.
