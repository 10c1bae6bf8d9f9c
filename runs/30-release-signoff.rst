Run 30: release sign-off from a clean checkout
==============================================

Command: ``make signoff THREADS=8`` in a fresh clone of commit 37ad012, with ``build/`` an
empty folder, from 17:50 to 19:56. The make target exited 2, because the project's timing-views check
failed on one port (below); every other check passed. Continuous integration
(``bash .ci/run``) passed on the same commit in a clean clone with an empty HOME, 9 of 9
steps, from 18:21 to 18:48.

The run rebuilt the layout of runs 28 and 29 (the DEF is byte-identical), wrote every hand-off
view, the picture, the congestion map and the clock report, and ran the whole sign-off with
the release bars in modes func and shift at every corner, comparing the figures with
``runs/signoff.csv`` as run 29 recorded them. It then wrote the operand-network report on
sign-off's parasitics, ran sign-off's DRC on two more draws of windows, and ran the project's
own checks::

    PASS  rebuilt      3 of 3 items passed, 3 s
    PASS  bench        15 of 15 items passed, 105 s
    PASS  coverage     3 of 3 items passed, 144 s
    PASS  mutants      2 of 2 items passed, 1571 s
    PASS  gatesim      24 of 24 items passed, 1999 s
    PASS  drc          3 of 3 items passed, 3054 s
        note: the deck ran on 136 of the die's 676 windows; --seed draws others
        note: 90363 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 3084 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mmse_engine: 30 passed; not applicable: frozen, antenna, levels, faults

Nothing stood on either pending list. The checks that do not apply: nothing is frozen, the
kit has no antenna rules, no macro is a hardened block of the project, and no fault of the
project's own is listed.

Figures
-------

=================================  ==========================================================
figure                             run 30
=================================  ==========================================================
setup slack                        +24.8 ps (func, SS), +2.554 ns (shift, SS)
hold slack                         +11.0 ps (FF)
worst setup path                   ``u_seq.recip[2]`` to ``u_opnet.low_im[37]``
port skew at SS                    9.9 ps (limit 40.7 ps)
clock slew at TT (sign-off)        29.6 ps (limit 60 ps)
IR drop                            VDD 1.47% (10.3 mV), VSS 1.36% (9.5 mV), limit 3%
power at TT                        86.4 mW, 44.7 mW of it in the SRAMs
cells                              87,397 synthesized, 87,157 logic cells by sign-off's count
coverage                           99.2% of lines, 97.8% of branches
mutants                            26 of 30, 15 of 20 in control logic
24-PRB slot, apply latency         78,537 cycles, 27 cycles
=================================  ==========================================================

Own checks
----------

==========================  ==========================================================
check                       result
==========================  ==========================================================
full-slot cycle count       PASS, 450,122 cycles for a 144-PRB slot (73.3% of 614,400),
                            bit-true, 7.9% over the 417,012 predicted before overhead
four-state reset check      PASS, no control output unknown after any reset
scan shift test             PASS, 17,441 scan flops in 16 chains of 1,090 or 1,091
SLVT share                  PASS, 16,143 of 104,461 cells (15.5%), limit 35%; LVT
                            18,377 (17.6%), RVT 69,941 (67.0%)
reset paths                 PASS, rst_n reaches only the two cleared stages, and each of
                            them only the next stage's data input
hand-off SDCs               PASS, every port's setup and hold slack equal to the project's
                            constraints' within 0.0005 ps in both modes at SS and FF
timing views                **FAIL**: at SS the Liberty view gives ``slot_strobe`` 7.85
                            ps less setup slack than the netlist and SPEF (468.7 against
                            476.5 ps), over the 5 ps that the check allows; the other 683
                            ports agree within 0.90 ps. Hold at FF passes (683 ports
                            within 2.86 ps), and the fast view timed at SS is rejected
clock report                registers 283.3 to 306.9 ps at SS (skew 23.6 ps), 160.9 to
                            178.1 ps at FF; SRAM pins -56.1 to -1.0 ps from the
                            registers' mean at SS; clock slew at most 48.5 ps at SS,
                            none over 54 ps
DRC, seeds 2 and 3          PASS, 136 windows each (below)
==========================  ==========================================================

Operand network
---------------

``make opnet-timing`` read the release layout with sign-off's parasitics of each corner
(``build/signoff_release/parasitics/SS.spef`` and ``FF.spef``) and the functional
constraints. The path groups are defined once, in ``scripts/opnet_timing.tcl``: SRAM read
(the six SRAM outputs to the operand registers), lane operand (the operand registers through
the broadcast and transpose shuffle to the lane inputs) and write-back (lane and normalize
outputs to the SRAM inputs).

=============  =========  ===================  ==================
group          endpoints  setup, SS (ps)       hold, FF (ps)
=============  =========  ===================  ==================
SRAM read      1,162      +367.8               +127.8
lane operand   4,144      +87.4                +16.2
write-back     1,064      +184.3               +21.5
=============  =========  ===================  ==================

The ten worst endpoints of the SRAM read group at SS::

    Group sram_read: 1162 endpoints, worst setup slack 367.8 ps
        slack  startpoint                      endpoint
        367.8  u_cov_1.u_ram/rd_out[33]        u_opnet.cov_q[33]$_DFF_P_/D
        376.6  u_cov_1.u_ram/rd_out[43]        u_opnet.cov_q[43]$_DFF_P_/D
        379.2  u_cov_1.u_ram/rd_out[36]        u_opnet.cov_q[36]$_DFF_P_/D
        379.4  u_cov_1.u_ram/rd_out[37]        u_opnet.cov_q[37]$_DFF_P_/D
        380.3  u_cov_1.u_ram/rd_out[39]        u_opnet.cov_q[39]$_DFF_P_/D
        380.3  u_cov_1.u_ram/rd_out[0]         u_opnet.cov_q[0]$_DFF_P_/D
        380.6  u_cov_1.u_ram/rd_out[7]         u_opnet.cov_q[7]$_DFF_P_/D
        381.5  u_cov_1.u_ram/rd_out[9]         u_opnet.cov_q[9]$_DFF_P_/D
        384.4  u_cov_1.u_ram/rd_out[8]         u_opnet.cov_q[8]$_DFF_P_/D
        384.8  u_cov_1.u_ram/rd_out[34]        u_opnet.cov_q[34]$_DFF_P_/D

The whole report, with the worst path of each group in full, is written to
``build/flow/opnet/opnet_timing_SS.rpt`` and ``opnet_timing_FF.rpt``.

DRC draws
---------

Sign-off's DRC ran on three draws of 136 windows of the die's 676: the default one in the
release run, and seeds 2 and 3 (``make drc-seeds``, ``signoff run --only drc --seed N``, each
with its own output folder). All three passed::

    drc seed 2:  PASS, 3 of 3 items; 93219 markers lie in 15 rules that stock blocks break too
    drc seed 3:  PASS, 3 of 3 items; 87757 markers lie in 16 rules that stock blocks break too

The draws may overlap, and how many distinct windows they covered was not counted, so at
least 268 of the 676 windows were left unchecked.


The failed timing-views check
-----------------------------

``make views-check`` times a wrapper that registers every port, once with the Liberty view
and once with the netlist and SPEF. At SS the flat path from the wrapper's flop into
``u_stage.skid_strobes[0][0]`` has 178.9 ps of data delay and a capture clock of 259.9 ps
(early, derated), and gives 476.5 ps of slack. The view's setup arc on
``slot_strobe`` gives 468.7 ps, so the view is 7.85 ps pessimistic on that port, and a chip
timed with it loses that margin but is not put at risk. The cause was not found in this run.
On the views of run 27 the same check agreed within 1.10 ps. The check stays as it is and
fails, and the item is open in the README.

What this run does not cover
----------------------------

Paths through the SRAMs, power and IR drop rest on the SRAM's typical-only view and the
specification's 4 mW per SRAM, and are estimates. The IR drop assumes the chip's bump array
of the integration notes. LVS traced metal and vias to the cells' pins; the kit has no device
extraction deck. The RTL equivalence check compared 720 of 54,197 points over 20,000 random
cycles rather than by proof, and both equivalence checks held ``scan_en`` at 0.

The global-route congestion map of this layout is ``runs/30/congestion.png``. Global routing
ended with its tightest gcell at 104% of what detailed routing can fill, at (137.9, 171.0)
um between the covariance pair, and no part of the die above 100%; the router then left no
marker.
