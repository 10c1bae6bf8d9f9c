Run 42: sign-off of the scaled warm start and back-to-back accumulation passes
==============================================================================

Command: ``make signoff THREADS=8`` in a fresh clone of commit fa79a81, with ``build/`` an
empty folder, on a machine with none of the earlier builds at hand (15 cores), from 15:07 to
17:44. Sign-off gave SIGNOFF PASS, every own check passed, and the make target exited 0.

Commit fa79a81 holds the RTL, model, bench cases and shift-mode constraints of review rows I8
to I11 (the scaled warm start, the back-to-back accumulation passes, ``scan_en`` timed in
shift mode and the full-slot limit of 441,000 cycles), the Liberty views of that layout under
``views/`` and ``runs/signoff.csv`` as run 40 recorded it. Against commit e2f1a2b, which run
41 signed off, it changes only the floorplan check of continuous integration, which ``make
signoff`` does not run. The builds and logs of runs 40 and 41 were lost with their machine, so
this run is the record of the design's sign-off.

Compared with the committed files
---------------------------------

Sign-off's rebuilt check found the LEF and both Liberty views equal to ``views/``, and its
record check found the 15 figures of ``runs/signoff.csv`` (run 40) equal within their
rounding. The layout picture and the global-route congestion map of this build are committed
as ``doc/layout.png`` (``make doc-picture``) and ``runs/42/congestion.png``.

Sign-off
--------

The whole sign-off ran with the release bars in modes func and shift at every corner::

    PASS  rebuilt      3 of 3 items passed, 2 s
    PASS  bench        15 of 15 items passed, 90 s
    PASS  coverage     3 of 3 items passed, 125 s
    PASS  equiv        6 of 6 items passed, 464 s
    PASS  slack        42 of 42 items passed, 836 s
    PASS  lvs          7 of 7 items passed, 1040 s
    PASS  mutants      2 of 2 items passed, 1053 s
    PASS  gatesim      24 of 24 items passed, 2334 s
    PASS  drc          3 of 3 items passed, 2417 s
        note: the deck ran on 136 of the die's 676 windows; --seed draws others
        note: 89259 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  sdc          20 of 20 items passed, 2503 s
    PASS  ir           2 of 2 items passed, 2664 s
    PASS  rtl          7 of 7 items passed, 2918 s
        note: not a full proof: 793 of 55916 compare points rest on 20000 random cycles
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mmse_engine: 30 passed; not applicable: frozen, antenna, levels, faults

The other 17 checks passed as well; the excerpt leaves them out, and shortens the note of
``rtl``. In mode shift the worst setup path runs from ``scan_en`` to the SE pin of a lane's
clock gate (+1.772 ns at SS), so the enable is timed against its 2.0 ns budget.

Nothing stood on either pending list. The checks that do not apply: nothing is frozen, the
kit has no antenna rules, no macro is a hardened block of the project, and no fault of the
project's own is listed.

Figures
-------

=================================  ==========================================================
figure                             run 42
=================================  ==========================================================
setup slack                        +17.7 ps (func, SS), +1.772 ns (shift, SS, ``scan_en`` to
                                   the SE pin of a lane's clock gate)
hold slack                         +9.6 ps (FF, both modes)
worst setup path                   ``u_lanes.u_lane[7].u_lane.addend_im_3[1]`` to
                                   ``u_lanes.u_lane[7].u_lane.acc_im[39]``
port skew at SS                    10.1 ps (limit 40.7 ps)
clock slew at TT (sign-off)        28.6 ps (limit 60 ps)
IR drop                            VDD 1.43% (10.0 mV), VSS 1.53% (10.7 mV), limit 3%
power at TT                        89.4 mW, 44.7 mW of it in the SRAMs
cells                              90,389 synthesized, 90,194 logic cells by sign-off's count,
                                   18,018 registers, 109,868 placed
utilization                        48.86% at the floorplan, 51.4% routed
coverage                           99.3% of lines, 98.0% of branches
mutants                            26 of 30, 15 of 20 in control logic; survivors 20, 24, 27
                                   and 30 over all modules, 93, 95, 103, 104 and 108 in
                                   control logic
24-PRB slot, apply latency         77,195 cycles, 27 cycles
bench simulation time              27.5 s (sign-off's figure ``rtl_simulation_s``)
RTL equivalence                    793 of 55,916 compare points on 20,000 random cycles, the
                                   rest proved
=================================  ==========================================================

Own checks
----------

==========================  ==========================================================
check                       result
==========================  ==========================================================
full-slot cycle count       a listed miss: 442,060 cycles for a 144-PRB slot (71.9% of
                            614,400), bit-true, above the 441,000 read from the
                            requirements' about 420,000; the check passes it as listed
four-state reset check      PASS, no control output unknown after any reset
scan shift test             PASS, 18,014 scan flops in 16 chains of 1,125 or 1,126,
                            1,042 ``scan_out`` bits checked
SLVT share                  PASS, 10,763 of 109,868 cells (9.8%), limit 35%; LVT
                            24,025 (21.9%), RVT 75,080 (68.3%)
reset paths                 PASS, rst_n reaches only the two cleared stages, and each of
                            them only the next stage's data input
hand-off SDCs               PASS, every port's setup and hold slack equal to the project's
                            constraints' within 0.0005 ps in both modes at SS and FF,
                            and no port untimed in shift mode
``scan_en`` delay           18,044 SE pins: 200.7 to 1,090.1 ps after the pin at SS,
                            101.9 to 566.8 ps at FF (latest at
                            ``u_norm.measure_row[31]``)
timing views                PASS, setup at SS within 0.79 ps on all 684 ports, hold at
                            FF within 0.86 ps on 683; the fast view timed at SS is
                            rejected
clock report                registers 320.0 to 342.7 ps at SS (skew 22.7 ps), 186.0 to
                            204.4 ps at FF; SRAM pins -52.0 to -4.4 ps from the
                            registers' mean at SS; clock slew at most 45.6 ps at SS,
                            none over 54 ps; 51.4% utilization
DRC, seeds 2 and 3          PASS, 136 windows each (below)
==========================  ==========================================================

Against run 33 (release 1.1), the registers' insertion delay at SS rose by about 50 ps
(269.2 to 292.1 ps then) with the same skew, and the flow placed 109,868 cells against
102,946 with far fewer SLVT cells (9.8% against 21.6%).

Operand network
---------------

``make opnet-timing`` read the layout with sign-off's parasitics of each corner
(``build/signoff_release/parasitics/SS.spef`` and ``FF.spef``)::

    opnet_timing: SS sram_read    setup    413.3 ps,   1162 endpoints
    opnet_timing: SS lane_operand setup     45.2 ps,   4144 endpoints
    opnet_timing: SS write_back   setup    112.7 ps,   1064 endpoints
    opnet_timing: FF sram_read    hold    134.5 ps,   1162 endpoints
    opnet_timing: FF lane_operand hold     17.7 ps,   4144 endpoints
    opnet_timing: FF write_back   hold     26.3 ps,   1064 endpoints

Against run 33 (release 1.1), the lane operands lost 58.9 ps of setup margin (+104.1 to
+45.2 ps) and the write-backs 87.9 ps (+200.6 to +112.7 ps); the worst path of the block is
inside a lane's accumulator, not in the operand network.

DRC draws
---------

Sign-off's DRC ran on the default draw of 136 windows of the die's 676 in the run, and on
seeds 2 and 3 (``make drc-seeds``, each with its own output folder). All three passed::

    drc seed 2:  PASS; 91927 markers lie in 16 rules that stock blocks break too
    drc seed 3:  PASS; 90983 markers lie in 18 rules that stock blocks break too

``make drc-windows`` then counted the windows of the three draws on the die's grid of 26 by
26 windows of 9.907 um::

    drc_windows: 3 distinct draws cover 278 of 676 windows (41.1%)
    drc_windows: covered: 278 windows with 89865 of 109868 standard cells (81.8%)
    drc_windows: not covered: 398 windows with 20003 of 109868 standard cells (18.2%)

After the run, sign-off's DRC ran on the same build with seeds 4 to 11 (``signoff run
signoff/mmse_engine.toml --only drc --seed N``, each with its own folder under
``/var/cache``): seeds 4 to 6 side by side from 16:13 to 17:10, seeds 7 to 11 one at a time
from 17:34 to 19:02 (a first start of seeds 7 to 9 beside 4 to 6 used 40 of the 47 GB of
memory and was stopped). Every draw passed with 3 of 3 items, with 89,252 to 93,345 stock markers in 17
or 18 rules. ``make drc-windows`` with ``DRC_FOLDERS`` naming all eleven draws counted::

    drc_windows: 11 distinct draws cover 386 of 676 windows (57.1%)
    drc_windows: covered: 386 windows with 107469 of 109868 standard cells (97.8%); 39 hold
                 fewer than 20, 58 lie half or more over a macro, the fullest holds 532
    drc_windows: not covered: 290 windows with 2399 of 109868 standard cells (2.2%); 264 hold
                 fewer than 20, 146 lie half or more over a macro, the fullest holds 337

The last five draws added 13, 10, 8, 4 and 6 windows. The map of draws per window is
``runs/42/drc_windows.txt``, written by the same command. The 290 windows that no draw took,
and the 2,399 standard cells in them, were not checked by sign-off's DRC. Two lines of the
excerpt are wrapped here, and the excerpts above leave out the rest of each line.

IR drop under other feeds
-------------------------

After the run, ``make ir-feeds`` ran sign-off's ir check on this build under the three feeds
of run 37 (the strap ends only, and 3 by 3 and 2 by 2 pad arrays), from 17:50 to 18:37, beside
DRC draws::

    edges: VDD 4.98% (34.9 mV, limit 3%, fail) at _162933_ (254.286, 135.81)
    edges: VSS 4.72% (33.1 mV, limit 3%, fail) at _139933_ (177.714, 174.96)
    pitch86: VDD 5.62% (39.3 mV, limit 3%, fail) at _109911_ (119.34, 2.43)
    pitch86: VSS 4.87% (34.1 mV, limit 3%, fail) at u_wgt.u_ram (157.739, 44.064)
    pitch130: VDD 14.92% (104.0 mV, limit 3%, fail) at _109911_ (119.34, 2.43)
    pitch130: VSS 13.94% (97.6 mV, limit 3%, fail) at u_opnet.wgt_q[198]$_DFF_P_ (128.655, 11.88)

Each is 0.1 to 0.9 points above run 37's figures on the layout of release 1.1. The requested
bump array gives 1.43% and 1.53% (sign-off, above); the others are what a chip that cannot
build it would see, and are not targets.

Proofs
------

On the same RTL, after the run, in another clone of commit fa79a81: ``make -C
tests/mutants proofs`` gave all 37 proofs and controls their expected verdicts (37 passed, 0
failed), and ``make -C tests/formal proofs`` passed (3 of 3 in each of its two groups: the
proof passes, and its control and reach check fail as expected).

Continuous integration
----------------------

``bash .ci/run`` passed at commit fa79a81 in a fresh clone with an empty HOME, beside the
start of this run, from 15:08 to 15:26: 10 of 10 steps. It passed again at commit bf21b9c,
which adds the chain-end fix of the floorplan check for an unconnected buffer and documents,
from 18:17 to 18:40, beside DRC draws and ``make ir-feeds``.

What this run does not cover
----------------------------

Paths through the SRAMs, power and IR drop rest on the SRAM's typical-only view and the
specification's 4 mW per SRAM, and are estimates. The IR drop assumes the chip's bump array
of the integration notes. LVS traced metal and vias to the cells' pins; the kit has no device
extraction deck. The RTL equivalence check rests 793 of 55,916 compare points on random
cycles rather than proof, and both equivalence checks held ``scan_en`` at 0. DRC did not run
on the windows that no draw took (section DRC draws).
