Run 44: sign-off of the warm-start limit of 1.5
===============================================

Command: ``make signoff THREADS=8`` in a fresh clone of commit 3aab645, with ``build/`` an
empty folder (15 cores), from 22:25 to 00:32. Sign-off gave SIGNOFF PASS, every own check
passed, and the make target exited 0.

Cause and fix
-------------

The scaled warm start of review row I8 (commit 249456e) scaled a kept start until
``sigma L <= 2048``. Each of the 32 parts of a row of ``Tm`` rounds by up to half an LSB, so
the largest eigenvalue of the scaled ``T`` could reach ``2 + 2^-6``, and where the row sum is
tight (a user equally strong on every beam, ``R = 56 s^2 J + t^2 I``) it landed at or just
below 2. Two iterations then took the user's direction to a small fraction of its inverse or
below 0, and the rounding of ``Xm`` held it there: after a power step of such a user (``s``
250 to 385) layer 0 read -0.12 of the MMSE combiner in every later slot. Commit 4919e8f
scales the start until ``sigma (L + 16) <= 1536``, so that every eigenvalue of the scaled
``T`` is 1.5 or below, in the Specification, the model and ``mmse_norm`` (22 limits where it
had 20). The bench run ``interferer`` gained two such power steps (commit d7a94a7), and the
model tests a sweep of 162 of them (commit d603c9e).

==============================================  ==================  ================
figure                                          limit of 2          limit of 1.5
==============================================  ==================  ================
layer 0 after the step, bench step a (s 250)    -0.120              0.795
layer 0 after the step, bench step b (s 300)    0.237               0.800
power-step sweep: lowest ``T`` on the user      -0.065, 2 inverted  0.664
power-step sweep: worst row-sum error           75.4 LSB            8.93 LSB
constant covariances, weight error at 10 slots  0.024 avg, 0.080    0.077 avg, 0.298
setup at SS, hold at FF (sign-off)              +17.7, +9.6 ps      +13.6, +9.5 ps
synthesized cells, placed cells                 90,389, 109,868     89,799, 110,643
==============================================  ==================  ================

The first four rows are from the case generator and ``model/test_model.py`` at commit d603c9e
and, for the former limit, with it patched into the model. The constant-covariance row is
``model/n7_row_rounding.py``. The apply latency (27 cycles), the 24-PRB slot (77,195 cycles)
and the full slot (442,060 cycles) did not move.

Run 43, the same command at commit d603c9e from 21:27, built the same layout. Its sign-off
failed only the rebuilt check, since ``views/`` still held the Liberty views of run 42's
layout, and every other check passed with the figures below. Commit 3aab645 copies the views
of that build (``make views-update``), and run 43 was stopped after its sign-off.

Sign-off
--------

::

    PASS  rebuilt      3 of 3 items passed, 3 s
    PASS  bench        15 of 15 items passed, 96 s
    PASS  coverage     3 of 3 items passed, 124 s
    PASS  equiv        6 of 6 items passed, 443 s
    PASS  slack        42 of 42 items passed, 764 s
    PASS  lvs          7 of 7 items passed, 923 s
    PASS  mutants      2 of 2 items passed, 1417 s
    PASS  gatesim      24 of 24 items passed, 2190 s
    PASS  ir           2 of 2 items passed, 2272 s
    PASS  drc          3 of 3 items passed, 2315 s
        note: the deck ran on 136 of the die's 676 windows; --seed draws others
        note: 88702 markers lie in 18 rules that stock blocks break too, and are not judged
    PASS  rtl          7 of 7 items passed, 2870 s
        note: not a full proof: 805 of 55922 compare points rest on 20000 random cycles
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mmse_engine: 30 passed; not applicable: frozen, antenna, levels, faults

The other 17 checks passed as well; the excerpt leaves them out and shortens the note of
``rtl``. The record check found the new figures within 2% of ``runs/signoff.csv`` (run 40),
so the file is unchanged. Nothing stood on either pending list.

=================================  ==========================================================
figure                             run 44
=================================  ==========================================================
setup slack                        +13.6 ps (func, SS, ``s_axis_tvalid`` to the enable of
                                   ``u_stage.g_skid[1].u_gate.u_icg``), +1.829 ns (shift,
                                   SS, ``scan_en`` to the SE pin of a lane's clock gate)
hold slack                         +9.5 ps (FF, both modes)
port skew, clock slew              9.0 ps at SS (limit 40.7 ps), 29.0 ps at TT (limit 60 ps)
IR drop                            VDD 1.25% (8.7 mV), VSS 1.34% (9.4 mV), limit 3%
power at TT                        89.4 mW, 44.7 mW of it in the SRAMs
cells                              89,799 synthesized, 89,647 logic cells by sign-off's count,
                                   18,020 registers, 110,643 placed
utilization                        48.80% at the floorplan, 51.6% routed
coverage                           99.3% of lines, 98.0% of branches
mutants                            26 of 30, 15 of 20 in control logic; the survivors of run
                                   42 (20, 24, 27 and 30, and 93, 95, 103, 104 and 108)
bench simulation time              29.0 s (41 s in run 43, beside another layout run)
=================================  ==========================================================

Own checks
----------

==========================  ==========================================================
check                       result
==========================  ==========================================================
full-slot cycle count       a listed miss: 442,060 cycles (71.9% of 614,400), bit-true
four-state reset check      PASS
scan shift test             PASS, 18,016 scan flops in 16 chains of 1,126, 1,040
                            ``scan_out`` bits checked
SLVT share                  PASS, 12,345 of 110,643 cells (11.2%); LVT 23,533 (21.3%),
                            RVT 74,765 (67.6%)
reset paths                 PASS, 4 paths to 4 endpoints, none not allowed
hand-off SDCs               PASS, every port slack within 0.0005 ps in both modes at SS
                            and FF, no port untimed in shift mode
``scan_en`` delay           18,046 SE pins: 149.0 to 952.1 ps at SS, 75.6 to 470.4 ps
                            at FF
timing views                PASS, setup at SS within 1.12 ps on 684 ports, hold at FF
                            within 1.05 ps on 683; the fast view timed at SS is rejected
clock report                registers 310.9 to 331.5 ps at SS (skew 20.6 ps), 179.2 to
                            194.3 ps at FF; SRAM pins -49.7 to +5.3 ps from the
                            registers' mean at SS; clock slew at most 49.0 ps at SS
DRC, seeds 2 and 3          PASS (93,175 and 90,652 stock markers)
==========================  ==========================================================

``make opnet-timing`` with sign-off's parasitics::

    opnet_timing: SS sram_read    setup    392.8 ps,   1162 endpoints
    opnet_timing: SS lane_operand setup     72.8 ps,   4144 endpoints
    opnet_timing: SS write_back   setup    172.6 ps,   1064 endpoints
    opnet_timing: FF sram_read    hold    132.5 ps,   1162 endpoints
    opnet_timing: FF lane_operand hold     18.9 ps,   4144 endpoints
    opnet_timing: FF write_back   hold     17.9 ps,   1064 endpoints

The worst setup path of the layout moved from a lane's accumulator (run 42) to the input
stream's skid buffer, where ``s_axis_tvalid`` enables a clock gate.

The layout picture and the congestion map of this build are ``doc/layout.png`` and
``runs/44/congestion.png``.

DRC draws
---------

Sign-off's DRC passed on the default draw of 136 windows and on seeds 2 and 3 in the run.
After it, seeds 4 to 8 ran one at a time on the same build (``signoff run
signoff/mmse_engine.toml --only drc --seed N``, each with its own folder under
``/var/cache``), from 00:19 to 01:48, beside ``make ir-feeds``. Each passed with 3 of 3 items
(89,331, 90,877, 91,536, 90,105 and 89,033 stock markers in 16 to 18 rules). Seeds 9 to 11
were not run. ``make drc-windows`` with ``DRC_FOLDERS`` naming the eight draws counted::

    drc_windows: 8 distinct draws cover 375 of 676 windows (55.5%)
    drc_windows: covered: 375 windows with 106948 of 110643 standard cells (96.7%); 35 hold
                 fewer than 20, 51 lie half or more over a macro, the fullest holds 532
    drc_windows: not covered: 301 windows with 3695 of 110643 standard cells (3.3%); 265 hold
                 fewer than 20, 153 lie half or more over a macro, the fullest holds 410

The map is ``runs/44/drc_windows.txt``. Two lines of the excerpt are wrapped here. The 301
windows that no draw took, and the 3,695 standard cells in them, were not checked.

IR drop under other feeds
-------------------------

After the run, ``make ir-feeds`` ran sign-off's ir check on this build under the three feeds
of run 37, from 00:32 to 01:30, beside DRC draws::

    edges: VDD 4.70% (32.9 mV, limit 3%, fail) at _115098_ (254.529, 130.41)
    edges: VSS 4.59% (32.1 mV, limit 3%, fail) at clkbuf_leaf_29_clk (177.66, 170.64)
    pitch86: VDD 5.77% (40.4 mV, limit 3%, fail) at clkbuf_2_2__f__019560_ (119.718, 225.99)
    pitch86: VSS 4.82% (33.8 mV, limit 3%, fail) at u_cov_1.u_ram (157.739, 213.312)
    pitch130: VDD 14.45% (101.0 mV, limit 3%, fail) at clkbuf_2_2__f__019560_ (119.718, 225.99)
    pitch130: VSS 14.14% (99.0 mV, limit 3%, fail) at clkbuf_sram_u_cov_1_412919 (138.402, 254.34)

The requested bump array gives 1.25% and 1.34% (sign-off, above); the others are what a chip
that cannot build it would see, and are not targets.

Proofs and continuous integration
---------------------------------

On the same RTL (commit d603c9e, in the working tree), ``make -C tests/mutants proofs`` gave all
37 proofs and controls their expected verdicts, and ``make -C tests/formal proofs`` passed 3
of 3. ``bash .ci/run`` passed 10 of 10 steps at commit 9a6be7d in a fresh clone with an empty
HOME, from 23:39 to 00:14, beside this run.

What this run does not cover
----------------------------

Paths through the SRAMs, power and IR drop rest on the SRAM's typical-only view and the
specification's 4 mW per SRAM, and are estimates. LVS traced metal and vias to the cells'
pins. The RTL equivalence check rests 805 of 55,922 compare points on random cycles, and both
equivalence checks held ``scan_en`` at 0. DRC did not run on the windows that no draw took.
The weaknesses of the update that the model tests list (README, Open) are not layout checks.
