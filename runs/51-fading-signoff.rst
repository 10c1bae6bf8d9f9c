Runs 51 to 54: layout and sign-off of the further scaling of a saturated U
==========================================================================

Cause and fix
-------------

Since commit e273d9c a warm update in which a part of ``U`` saturated kept the stored
estimate. On a channel that changes a little every slot (every entry ``h`` of the channel
moved to ``0.99 h + sqrt(1 - 0.99^2) g`` at each strobe), ``T`` of the stored estimate
against the new covariance is far from normal, so ``U`` saturated in most slots, the
estimate stopped following the covariance and the weights came from a covariance many slots
old. In the model, 200 draws of 30 slots kept the estimate in 4,301 of 6,000 updates, up to
27 slots in a row, and lost 1,402 layer-slots (``model/fading_sweep.py``).

Commit 26d1420 changes step c: an iteration whose ``U`` saturates moves to the next level of
``sigma``, a level at a time, and repeats its ``T`` pass; where no level is left, the update
restarts from the scaled identity with two iterations. A restart at the first saturation was
tried first in the model and lost layer 3 of stationary draw 323 in slot 11, so it was not
taken. The same 200 draws now lose 250 layer-slots and keep no estimate; 3,972 updates take
further levels, up to 14 in one update. The stationary sweep, the constant covariances, the
positive-definite test, the N6 spread and the power-step sweep give the figures of before,
except that the one update of the stationary sweep that kept its estimate (draw 323, slot 11)
now scales one level further and leaves ``A X'`` between 0.765 and 1.002. Only the experiment
of ``model/n7_row_rounding.py`` moved: its row rule now errs by up to 0.657 on the weights
of the constant covariances (0.021 before), because 11 of them cycle into restarts under it.

The bench run ``columns`` ends with two draws of that scene (21 and 142, of 4 and 6 slots),
and the generator fails unless a fixed probe RE changes in every slot from slot 2 on. At
commit 9ff9c28 the draws stood in a thirteenth run, ``fading``, which the RTL of commit
1554ad1 failed at output beat 867, the probe of draw 21 in slot 3, which repeated slot 2's.
Sign-off allows twelve runs, so commit 2cc93da moved them into ``columns``.

The runs
--------

All runs were made in one fresh clone, ``/var/cache/c51`` with an empty ``build/`` at the
start, with ``THREADS=8`` on 15 cores. A stage is redone when the content of its inputs
changes, so each later commit redid only the stages that it touched.

=====  ========  ==============================================  ==================================
run    commit    command, stage reached                          result
=====  ========  ==============================================  ==================================
51     9602187   ``make views picture congestion-map             +10.7 ps setup, +10.1 ps hold
                 clock-report``, from synthesis (26 minutes)     after the ECO (flow), router clean
52     2cc93da   ``make signoff``; synthesis rerun for           stopped: ``electrical`` and
                 ``design.json``, same netlist, no new layout    ``slack`` failed (below)
53     db95cdd   ``make views``: ECO stage and views again       +10.7 ps setup, +10.1 ps hold,
                                                                 +10.1 ps with ``scan_en`` free
54     87367a4   ``make signoff``, the release run               sign-off fails on mutants alone;
                                                                 28 checks pass
=====  ========  ==============================================  ==================================

Run 52's sign-off failed two checks on the scan enable, and passed every check that it
reached before it was stopped (design, bench, coverage, crossings, equiv, grid, macros, lvs,
parasitics, corners, and more)::

    FAIL  electrical   12 of 13 items passed, 1444 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
    FAIL  slack        39 of 42 items passed, 1469 s
            fail hold/shift/SS: -0.027423 ns (at least 0), scan_en to u_opnet.wgt_q[6]$_DFF_P_/SE;
            1 of 71539 endpoints miss, by 0.02742 ns in all

The slew repair after the clock tree had left the scan flop ``u_opnet.wgt_q[6]`` on the
port's own net. Commit db95cdd makes the ECO stage insert a buffer after the ``scan_en`` port
and repair hold with the enable's case analysis lifted, since shift mode times its paths
against the same minimum input delay. In run 53 that added 269 hold buffers, the router
ended with no violation, and the ECO's report gives +10.1 ps of hold with ``scan_en`` free.
A trial of the same steps on run 51's database, outside the flow, read -18.7 ps with the port
buffer in and before that repair. Run 52 also failed ``mutants``, as in run 54.

Sign-off
--------

Run 54, ``make signoff THREADS=8`` at commit 87367a4 from 02:47, with sign-off 1.6d
(``--release``)::

    PASS  rebuilt      3 of 3 items passed, 4 s
    PASS  design       14 of 14 items passed, 102 s
    PASS  size         2 of 2 items passed, 107 s
    PASS  placement    4 of 4 items passed, 137 s
    PASS  bench        15 of 15 items passed, 137 s
            note: the runs took 136 s in all; over 40 s makes gatesim and mutants slow
    PASS  structure    6 of 6 items passed, 170 s
    PASS  coverage     3 of 3 items passed, 173 s
    PASS  grid         7 of 7 items passed, 220 s
    PASS  macros       7 of 7 items passed, 345 s
    PASS  crossings    6 of 6 items passed, 631 s
    PASS  equiv        6 of 6 items passed, 689 s
    FAIL  mutants      1 of 2 items passed, 1079 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent,
            1 set aside)
    PASS  lvs          7 of 7 items passed, 1392 s
    PASS  electrical   13 of 13 items passed, 1551 s
    PASS  parasitics   3 of 3 items passed, 1563 s
    PASS  slack        42 of 42 items passed, 1580 s
    PASS  corners      11 of 11 items passed, 1588 s
    PASS  gatesim      24 of 24 items passed, 2782 s
    PASS  power        3 of 3 items passed, 3027 s
    PASS  drc          3 of 3 items passed, 3350 s
    PASS  ir           2 of 2 items passed, 3490 s
    PASS  routing      6 of 6 items passed, 3755 s
    PASS  exceptions   3 of 3 items passed, 4364 s
    PASS  constrained  19 of 19 items passed, 4366 s
    PASS  clocks       10 of 10 items passed, 4366 s
    PASS  sdc          20 of 20 items passed, 4367 s
    PASS  rtl          7 of 7 items passed, 4923 s
            note: not a full proof: 893 of 72223 compare points rest on 20000 random cycles
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL mmse_engine (not signed off): 28 passed; failed: mutants; not applicable:
    lock, frozen, antenna, levels, faults

The lock check is N/A in a clone, whose folder has no locked files beside it; ``signoff
lock`` in the working checkout passes. The mutants check drew the same survivors as at
commit 6271a3f (tb/README.rst, section Surviving mutants). The release run reads the row of
``signoff/pending`` but allows nothing open, so the check fails. ``make -C tests/mutants
proofs`` ran 37 proofs and controls on this RTL: 36 as expected at once, and m108 after the
further assertion of commit 7a2a3fa (46 s, control failing in 51 s). A trial run of the
mutants check with ``patience = 10`` in the configuration gave the same survivors, because the
check's proofs kept their 20 s limit; the setting was not committed.

Every figure lay within 2% of ``runs/signoff.csv``, which was not renewed.

Own checks
----------

``make signoff`` went on with the project's checks after the sign-off step, and each passed;
the target exited 2 for the sign-off step alone. Continuous integration (``bash .ci/run``) ran
beside them in another fresh clone of commit 87367a4 with an empty HOME, from 04:32 to 05:21:
10 of 10 steps passed, among them the equivalence proof of the placed netlist with the RTL.

==============================  ==============================================================
check                           result
==============================  ==============================================================
``make opnet-timing``           setup at SS: SRAM read +436.9 ps, lane operand +77.0 ps,
                                write-back +160.7 ps; hold at FF +124.7, +19.7 and +20.7 ps
``make drc-seeds``              seeds 2 and 3 pass (92,669 and 93,810 stock markers)
``make drc-windows``            the default draw and seeds 2 and 3 cover 300 of 676 windows,
                                with 68.5% of the 153,129 standard cells (``runs/51/drc_windows.txt``)
``scripts/slot_cycles.py``      442,060 cycles, a listed miss (over 441,000)
``make -C tb xprop``            no control output unknown after any reset
``make -C tests/scan scan``     16 chains of 1,476 and 1,477 shift
``make vt-share``               SLVT 26.4% (40,453 of 153,129 cells), limit 35%
``make reset-paths``            4 paths to 4 allowed endpoints
``make sdc-check``              every port slack equal within 0.0005 ps in both modes at SS
                                and FF
``make scan-enable-delay``      23,648 SE pins, 160.4 to 1,403.4 ps at SS, 81.2 to 707.1 ps
                                at FF
``make views-check``            every port within 0.97 ps for setup at SS and 0.90 ps for hold
                                at FF (limit 5 ps); the fast view timed at SS is rejected
==============================  ==============================================================

The clock report of the same target gives the registers' insertion at 305.1 to 323.7 ps at SS
(skew 18.5 ps) and 174.2 to 194.4 ps at FF, and a clock slew of 46.0 ps at most, none over
54 ps.

Figures against runs 48 to 50
-----------------------------

===================================  ==================  ==================
figure                               runs 48 to 50       runs 51 to 54
===================================  ==================  ==================
synthesized cells, registers         125,573, 23,620     124,485, 23,622
standard cells (vt-share count)      149,910             153,129
starting utilization                 57.26%              57.17%
SLVT share                           25.8%               26.4%
setup at SS, hold (sign-off)         +13.2, +7.3 ps      +15.8, +10.2 ps
static IR drop VDD, VSS              2.28%, 2.07%        2.08%, 1.84%
power at the workload (TT)           105.7 mW            106.4 mW
bench, all runs                      84 to 116 s         136 s
gate-level simulation                not run             24 of 24 pass
fading draws, layer-slots lost       1,402 (model)       250 (model)
apply latency, 24-PRB slot, full     27, 77,195,         27, 77,195,
slot (cycles)                        442,060             442,060
===================================  ==================  ==================

Not run on this layout: ``make ir-feeds``, DRC seeds beyond 2 and 3, and more mutant draws.
