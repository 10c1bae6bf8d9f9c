Run 35: sign-off of the head on a new machine
=============================================

Command: ``make signoff THREADS=8`` in a fresh clone of commit f07fbe4, with ``build/`` an
empty folder, from 06:04 to 07:22. Every check passed, and the make target exited 0.

Commit f07fbe4 changes no RTL, constraint, flow script, bench or CI step against commit
4f72d87 of run 34, only records and documentation. The run went on a new machine of the same
kind, with none of the earlier builds at hand, so it shows that the design rebuilds from the
committed files alone. The layout was compared with what the repository holds: the sign-off
check of rebuilt views found the committed LEF and both Liberty views equal to the new ones,
the congestion map equals ``runs/33/congestion.png`` byte for byte, and the README's
picture, drawn again by ``make doc-picture``, has the same pixels as the committed one
(ImageMagick's compare: 0 pixels differ). Its bytes differed only in the PNG time stamps,
which ``make doc-picture`` now leaves out (commit f1fda87).

Sign-off
--------

The whole sign-off ran with the release bars in modes func and shift at every corner and
compared the figures with ``runs/signoff.csv`` as run 32 recorded it::

    PASS  rebuilt      3 of 3 items passed, 2 s
    PASS  bench        15 of 15 items passed, 74 s
    PASS  coverage     3 of 3 items passed, 108 s
    PASS  lvs          7 of 7 items passed, 638 s
    PASS  gatesim      24 of 24 items passed, 1140 s
    PASS  mutants      2 of 2 items passed, 1515 s
    PASS  ir           2 of 2 items passed, 1608 s
    PASS  drc          3 of 3 items passed, 1685 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mmse_engine: 30 passed; not applicable: frozen, antenna, levels, faults

Nothing stood on either pending list, and the record check held the recorded figures to
``runs/signoff.csv``. Every figure of the README's targets table (run 33) came out the same,
except the bench's simulation time (``rtl_simulation_s``), which was 22.8 s against 36.1 s in
run 33 and 31.3 s in run 34. Run 33's whole report was not at hand, so its other figures were
not compared. The nine mutant survivors are those of run 33.

The project's own checks gave run 33's results: full slot 450,122 cycles, bit-true; the
four-state reset check; the scan shift test through 16 chains of 1,090 or 1,091 flops; SLVT
21.6% of 102,946 cells; the reset paths; the hand-off SDCs within 0.0002 ps of the project's
constraints; the timing views within 0.75 ps for setup at SS, with the fast view at SS
rejected; the clock report (clock slew at most 46.4 ps, register skew 22.9 ps at SS); the
operand network (SRAM read +392.0 ps, lane operand +104.1 ps, write-back +200.6 ps at SS;
+133.2, +17.1 and +25.1 ps hold at FF); and DRC seeds 2 and 3 with the markers of run 34::

    drc seed 2:  PASS, 3 of 3 items; 92181 markers lie in 16 rules that stock blocks break too
    drc seed 3:  PASS, 3 of 3 items; 90926 markers lie in 17 rules that stock blocks break too

More DRC draws
--------------

After the run, ``make drc-seeds DRC_SEEDS="10 11 12 13"`` ran sign-off's DRC on four more
draws of 136 windows of the same build, from 07:25 to 08:04, all four at once, while
continuous integration ran beside them. Each passed::

    drc seed 10:  PASS, 3 of 3 items; 92811 markers lie in 19 rules that stock blocks break too
    drc seed 11:  PASS, 3 of 3 items; 88524 markers lie in 17 rules that stock blocks break too
    drc seed 12:  PASS, 3 of 3 items; 90228 markers lie in 15 rules that stock blocks break too
    drc seed 13:  PASS, 3 of 3 items; 91445 markers lie in 17 rules that stock blocks break too

The default draw and seeds 2 to 9 passed on run 33's layout, which run 34 rebuilt byte for
byte, and these four on this build, which gives the same views, congestion map, picture and
figures: 13 draws in all. The draws may overlap, and their union was not counted.

Proofs
------

On the same clone, ``make -C tests/mutants proofs`` gave 37 of 37 results as expected (the nine
survivors proved to change no output, and their controls failing), in 3 minutes 21 seconds,
and ``make -C tests/formal proofs`` gave 3 of 3 (the stage's queue of group lengths never
pushed when full, with its controls) in 14 seconds.

What this run does not cover
----------------------------

The same as run 33: paths through the SRAMs, power and IR drop are estimates on the SRAM's
typical-only view and the specification's 4 mW per SRAM, the IR drop assumes the chip's bump
array, LVS has no device extraction, and DRC ran on draws of 136 windows of 676 whose union
was not counted.
