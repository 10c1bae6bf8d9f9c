Runs 49 and 50: sign-off of the trace-bound test
================================================

Run 49: ``make views picture congestion-map clock-report THREADS=8`` in a fresh clone of
commit 3edeaee, with ``build/`` an empty folder (15 cores), from 05:51 to 06:47; the clone was
then fast-forwarded to commit 0554893, which changes only ``signoff/mmse_engine.toml`` (the
product rows under ``[[retimed]]``), and ``make signoff THREADS=8`` started at 06:47. The
flow rebuilt run 48's layout: the final DEF and both Liberty views equal those of run 48 byte
for byte. The sign-off step of ``make signoff`` was killed by the kernel for lack of memory at
07:12, after passing design, bench, placement, structure, coverage, grid, crossings and
equiv, because the record run of run 48 was still running beside it. The record run was
stopped, and the make target went on with the project's own checks, whose results are below.

Run 50: ``signoff run signoff/mmse_engine.toml -j 4 --record --out build/signoff_full`` on
the build of run 49, from 07:14 to 09:14, alone but for run 49's own checks. It is the
whole sign-off, not the release run of ``make signoff``: the release bars would compare the
figures with ``runs/signoff.csv`` of the earlier layout and allow no open item, and the
mutants check fails (below). ``--record`` renewed ``runs/signoff.csv`` from it. The lock
check gave N/A in that clone, whose folder has no locked files beside it; ``signoff lock`` in
the working checkout passes.

Sign-off
--------

Checks of run 49's sign-off step before it was killed, of run 50, and of the mutants check
on the same RTL at commit 6271a3f (``--only lock,design,bench,coverage,mutants``, from 05:11)::

    PASS  rebuilt      3 of 3 items passed, 3 s                        (run 50)
    PASS  bench        15 of 15 items passed, 111 s                    (run 50)
            note: the runs took 109 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 196 s                      (6271a3f)
    FAIL  mutants      1 of 2 items passed, 1213 s                     (6271a3f)
            fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent,
            1 set aside)
    PASS  crossings    6 of 6 items passed, 528 s                      (run 49)
    PASS  equiv        6 of 6 items passed, 638 s                      (run 49)
    PASS  macros       7 of 7 items passed, 953 s                      (first run 50)
    PASS  lvs          7 of 7 items passed, 1210 s                     (first run 50)

Run 50::

    PASS  design       14 of 14 items passed, 64 s
    PASS  size         2 of 2 items passed, 64 s
    PASS  placement    4 of 4 items passed, 114 s
    PASS  structure    6 of 6 items passed, 134 s
    PASS  equiv        6 of 6 items passed, 378 s
    PASS  grid         7 of 7 items passed, 671 s
    PASS  electrical   13 of 13 items passed, 1664 s
    PASS  parasitics   3 of 3 items passed, 1669 s
    PASS  slack        42 of 42 items passed, 1691 s
    PASS  corners      11 of 11 items passed, 1696 s
    PASS  routing      6 of 6 items passed, 2476 s
    PASS  power        3 of 3 items passed, 2634 s
    PASS  ir           2 of 2 items passed, 3237 s
    PASS  drc          3 of 3 items passed, 3362 s
    PASS  exceptions   3 of 3 items passed, 4404 s
    PASS  constrained  19 of 19 items passed, 4406 s
    PASS  clocks       10 of 10 items passed, 4406 s
    PASS  sdc          20 of 20 items passed, 4407 s
    PASS  rtl          7 of 7 items passed, 4914 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
            note: not a full proof: 884 of 72160 compare points rest on 20000 random cycles
    SIGNOFF PARTIAL mmse_engine (not signed off): 22 passed; not applicable: record; not run:
    lock, coverage, mutants, gatesim, crossings, frozen, macros, antenna, lvs, levels, faults

The first start of run 50, ``signoff run ... -j 4 --record --out build/signoff_full`` from
07:14, passed rebuilt, design, size, placement, structure, grid, macros, lvs, crossings and
bench, and was stopped at 07:49 in gate-level simulation, which at a bench of 84 s and
150,000 cells would not have ended before the session. Run 50 proper is the same command
with ``--only`` every check but coverage, mutants, gatesim, lvs, crossings and macros, ``-j
8``, from 07:49. Gate-level simulation was therefore not run on this layout.

The mutants check's survivors are explained in tb/README.rst, section Surviving mutants:
nine have the sites of the earlier draw's survivors, which ``make -C tests/mutants proofs``
proves to change no output (37 of 37 proofs and controls as expected on this RTL), and the
new one, a bit of the room of level 5, is argued not to reach a decision. Mutant 32 is a
'tool:' row in ``signoff/pending``.

Own checks (run 49)
-------------------

``make signoff`` went on with the project's checks after its sign-off step stopped, and each
passed; the target exited 2 for the killed sign-off step alone:

==============================  ==============================================================
check                           result
==============================  ==============================================================
``make opnet-timing``           setup at SS: SRAM read +373.1 ps, lane operand +93.8 ps,
                                write-back +159.9 ps; hold at FF +134.2, +17.9 and +21.9 ps
``make drc-seeds``              seeds 2 and 3 pass
``scripts/slot_cycles.py``      442,060 cycles, a listed miss (over 441,000)
``make -C tb xprop``            no control output unknown after any reset
``make -C tests/scan scan``     16 chains of 1,476 shift, 1,040 scan_out bits checked
``make vt-share``               SLVT 25.8% (38,619 of 149,910 cells), limit 35%
``make reset-paths``            4 paths to 4 allowed endpoints
``make sdc-check``              every port slack equal within 0.0005 ps in both modes at SS
                                and FF
``make scan-enable-delay``      23,646 SE pins, 124.5 to 1,078.0 ps at SS, 60.1 to 555.3 ps
                                at FF
``make views-check``            every port within 1.11 ps for setup at SS and 0.81 ps for hold
                                at FF (limit 5 ps); the fast view timed at SS is rejected
``make clock-report``           registers 337.1 to 357.0 ps at SS (skew 19.9 ps), 190.3 to
                                210.5 ps at FF; clock slew at most 49.6 ps
==============================  ==============================================================

``make drc-windows`` in run 49 counted seeds 2 and 3 only, since the default draw's report of
its sign-off step was not written. Run again after run 50 with its default draw, the three draws cover 309
of 676 windows, which hold 68.8% of the 149,910 standard cells (map in
``runs/49/drc_windows.txt``).

Figures against run 44
----------------------

===================================  ==================  ==================
figure                               run 44 (3aab645)    runs 48 to 50
===================================  ==================  ==================
synthesized cells, registers         89,799, 18,020      125,573, 23,620
placed standard cells                110,643             149,916
starting utilization                 48.80%              57.26%
SLVT share                           11.2%               25.8%
setup at SS, hold (sign-off)         +13.6, +9.5 ps      +13.2, +7.3 ps
scan chains                          16 of 1,126         16 of 1,476
static IR drop VDD, VSS              1.25%, 1.34%        2.28%, 2.07%
power at the workload (TT)           89.4 mW             105.7 mW
bench, all runs                      29.0 s              84 to 116 s (loaded)
stationary draws losing a layer      24 of 399 (model)   0 of 399 (model)
constant covariances, weight error   0.298 at most       0.0041 at most
apply latency, 24-PRB slot, full     27, 77,195,         27, 77,195,
slot (cycles)                        442,060             442,060
===================================  ==================  ==================
