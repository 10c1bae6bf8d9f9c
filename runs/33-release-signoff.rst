Run 33: release 1.1 sign-off from a clean checkout
==================================================

Command: ``make signoff THREADS=8`` in a fresh clone of commit 0bf9241, with ``build/`` an
empty folder, from 21:40 to 23:31. Every check passed, and the make target exited 0. The
commit holds the queue fix of review row I7 (commit 9ac1ff8), the router's view settings
for the Liberty views, the views of this layout under ``views/``, and ``runs/signoff.csv``
as run 32 recorded it on the same layout. Continuous integration (``bash .ci/run``) passed at
commit 122c303, which differs from 0bf9241 only in model tests and documentation, in a clean
clone with an empty HOME, 10 of 10 steps, from 00:15 to 00:38.

The run rebuilt the layout of run 32 from RTL, wrote every hand-off view, the picture, the
congestion map and the clock report, and ran the whole sign-off with the release bars in
modes func and shift at every corner, comparing the figures with ``runs/signoff.csv``. It
then wrote the operand-network report on sign-off's parasitics, ran sign-off's DRC on two
more draws of windows, and ran the project's own checks::

    PASS  rebuilt      3 of 3 items passed, 3 s
    PASS  bench        15 of 15 items passed, 100 s
    PASS  coverage     3 of 3 items passed, 129 s
    PASS  lvs          7 of 7 items passed, 912 s
    PASS  mutants      2 of 2 items passed, 1583 s
    PASS  gatesim      24 of 24 items passed, 1750 s
    PASS  drc          3 of 3 items passed, 2242 s
        note: the deck ran on 136 of the die's 676 windows; --seed draws others
        note: 90029 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 2536 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mmse_engine: 30 passed; not applicable: frozen, antenna, levels, faults

Nothing stood on either pending list. The checks that do not apply: nothing is frozen, the
kit has no antenna rules, no macro is a hardened block of the project, and no fault of the
project's own is listed.

Figures
-------

=================================  ==========================================================
figure                             run 33
=================================  ==========================================================
setup slack                        +21.5 ps (func, SS), +2.544 ns (shift, SS)
hold slack                         +10.0 ps (FF)
worst setup path                   ``u_seq.recip[8]`` to ``u_opnet.high_im[37]``
port skew at SS                    10.6 ps (limit 40.7 ps)
clock slew at TT (sign-off)        30.9 ps (limit 60 ps)
IR drop                            VDD 1.19% (8.3 mV), VSS 1.55% (10.9 mV), limit 3%
power at TT                        85.9 mW, 44.7 mW of it in the SRAMs
cells                              87,290 synthesized, 87,091 logic cells by sign-off's count,
                                   102,946 placed
coverage                           99.2% of lines, 97.8% of branches
mutants                            26 of 30, 15 of 20 in control logic; survivors 20, 24, 26
                                   and 29 over all modules, 94, 96, 103, 104 and 107 in control
                                   logic, each proved by ``make -C tests/mutants proofs``
                                   (run after this run on the same RTL: 37 of 37 as expected,
                                   5 min 50 s; ``make -C tests/formal proofs`` 3 of 3)
24-PRB slot, apply latency         78,537 cycles, 27 cycles
bench simulation time              36.1 s (sign-off's figure ``rtl_simulation_s``)
=================================  ==========================================================

Own checks
----------

==========================  ==========================================================
check                       result
==========================  ==========================================================
full-slot cycle count       PASS, 450,122 cycles for a 144-PRB slot (73.3% of 614,400),
                            bit-true
four-state reset check      PASS, no control output unknown after any reset
scan shift test             PASS, 17,441 scan flops in 16 chains of 1,090 or 1,091
SLVT share                  PASS, 22,209 of 102,946 cells (21.6%), limit 35%; LVT
                            15,389 (14.9%), RVT 65,348 (63.5%)
reset paths                 PASS, rst_n reaches only the two cleared stages, and each of
                            them only the next stage's data input
hand-off SDCs               PASS, every port's setup and hold slack equal to the project's
                            constraints' within 0.0005 ps in both modes at SS and FF
timing views                PASS, setup at SS within 0.75 ps on all 684 ports
                            (``slot_strobe`` 0.09 ps), hold at FF within 0.72 ps on 683;
                            the fast view timed at SS is rejected
clock report                registers 269.2 to 292.1 ps at SS (skew 22.9 ps), 153.5 to
                            169.2 ps at FF; SRAM pins -60.6 to +2.1 ps from the
                            registers' mean at SS; clock slew at most 46.4 ps at SS,
                            none over 54 ps
DRC, seeds 2 and 3          PASS, 136 windows each (below)
==========================  ==========================================================

Operand network
---------------

``make opnet-timing`` read the release layout with sign-off's parasitics of each corner
(``build/signoff_release/parasitics/SS.spef`` and ``FF.spef``):

=============  =========  ===================  ==================
group          endpoints  setup, SS (ps)       hold, FF (ps)
=============  =========  ===================  ==================
SRAM read      1,162      +392.0               +133.2
lane operand   4,144      +104.1               +17.1
write-back     1,064      +200.6               +25.1
=============  =========  ===================  ==================

The five worst endpoints of the SRAM read group at SS::

    Group sram_read: 1162 endpoints, worst setup slack 392.0 ps
        slack  startpoint                      endpoint
        392.0  u_cov_0.u_ram/rd_out[124]       u_opnet.cov_q[124]$_DFF_P_/D
        403.4  u_cov_0.u_ram/rd_out[123]       u_opnet.cov_q[123]$_DFF_P_/D
        407.4  u_cov_0.u_ram/rd_out[122]       u_opnet.cov_q[122]$_DFF_P_/D
        412.7  u_cov_0.u_ram/rd_out[93]        u_opnet.cov_q[93]$_DFF_P_/D
        420.8  u_cov_0.u_ram/rd_out[176]       u_opnet.cov_q[176]$_DFF_P_/D

DRC draws
---------

Sign-off's DRC ran on three draws of 136 windows of the die's 676: the default one in the
release run, and seeds 2 and 3 (``make drc-seeds``, each with its own output folder). All
three passed::

    drc seed 2:  PASS, 3 of 3 items; 92181 markers lie in 16 rules that stock blocks break too
    drc seed 3:  PASS, 3 of 3 items; 90926 markers lie in 17 rules that stock blocks break too

After the make run, ``make drc-seeds DRC_SEEDS="4 5"`` ran two more draws on the same build,
from 23:45 to 00:15, and both passed::

    drc seed 4:  PASS, 3 of 3 items; 90090 markers lie in 17 rules that stock blocks break too
    drc seed 5:  PASS, 3 of 3 items; 91737 markers lie in 15 rules that stock blocks break too

Seeds 6 and 7 followed the same way, from 00:45 to 01:16, and passed::

    drc seed 6:  PASS, 3 of 3 items; 90829 markers lie in 17 rules that stock blocks break too
    drc seed 7:  PASS, 3 of 3 items; 89547 markers lie in 16 rules that stock blocks break too

Seeds 8 and 9 followed in the next session, from 02:24 to 02:54, and passed::

    drc seed 8:  PASS, 3 of 3 items; 90326 markers lie in 17 rules that stock blocks break too
    drc seed 9:  PASS, 3 of 3 items; 89777 markers lie in 17 rules that stock blocks break too

The nine draws may overlap, and how many distinct windows they covered was not counted.

What this run does not cover
----------------------------

Paths through the SRAMs, power and IR drop rest on the SRAM's typical-only view and the
specification's 4 mW per SRAM, and are estimates. The IR drop assumes the chip's bump array
of the integration notes. LVS traced metal and vias to the cells' pins; the kit has no device
extraction deck. The RTL equivalence check compared 724 of 54,197 points over 20,000 random
cycles rather than by proof, and both equivalence checks held ``scan_en`` at 0.

The global-route congestion map of this layout is ``runs/33/congestion.png``; the router left
no marker.
