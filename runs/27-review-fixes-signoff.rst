Run 27: make signoff from a clean checkout of the review fixes, with --record
=============================================================================

Command: ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit
79c73c3, with ``build/`` an empty folder, from 13:28 to 15:01 (93 minutes). The make target exited 2, because the sign-off failed. It rebuilt the design from
RTL to GDS (the RTL of review cases N2 to N7, the outline of 253.26 um, the designed clock
tree with its 53 ps slew limit, and the bump-fed grid), wrote the hand-off views, the
picture and the congestion map, ran the whole sign-off in modes func and shift at every
corner and renewed ``runs/signoff.csv``, then ran the project's own checks. Continuous
integration (``bash .ci/run``) passed on the same commit from a clean clone with an empty
HOME, 9 of 9 steps, from 13:43 to 14:08.

::

    FAIL  drc          3 of 4 items passed, 3033 s
        fail rule/M8.L.1: 26 of 'Minimum feature length of M8 : 40nm' at (83.58, 35.64) in
        mmse_engine, (83.58, 35.60) in mmse_engine, (83.58, 36.40) in mmse_engine and 23 more;
        stock blocks have none
        note: the deck ran on 136 of the die's 676 windows; --seed draws others
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL mmse_engine (not signed off): 27 passed; failed: drc; not applicable:
    frozen, antenna, rebuilt, levels, faults, record

Own checks in the same make run:

==========================  ==========================================================
check                       result
==========================  ==========================================================
full-slot cycle count       PASS, 450,122 cycles for a 144-PRB slot (73.3% of 614,400),
                            bit-true
four-state reset check      PASS, no control output unknown after any reset
scan shift test             PASS, 17,441 scan flops in 16 chains of 1,090 or 1,091
SLVT share                  PASS, 23,146 of 103,707 cells (22.3%), limit 35%
reset paths                 PASS, rst_n reaches only the two cleared stages, and each of
                            them only the next stage's data input
hand-off SDCs               PASS, every port's slack equal to the project's constraints'
                            within 0.0005 ps in both modes at SS and FF
timing views                PASS, port slacks of the Liberty views within 1.10 ps (setup,
                            SS) and 2.32 ps (hold, FF) of the netlist and SPEF; the fast
                            view at SS is rejected
clock report                registers 281.7 to 313.0 ps at SS (skew 31.3 ps) and 161.7 to
                            178.3 ps at FF; SRAM pins -51.1 to +8.5 ps from the registers'
                            mean at SS; clock slew at most 49.3 ps at SS, none over 54 ps
operand network report      setup at SS +396.9 (SRAM read, 1,162 endpoints), +82.6 (lane
                            operand, 4,144) and +146.8 ps (write-back, 1,064); hold at FF
                            +139.1, +17.6 and +19.4 ps
==========================  ==========================================================

Figures against run 19 (the RTL of the freeze and the layout before this round):

=================================  ===================  ===================
figure                             run 19               run 27
=================================  ===================  ===================
setup slack, func, SS              +26.2 ps             +38.1 ps
hold slack, FF                     +11.0 ps             +10.2 ps
setup slack, shift, SS             +2.529 ns            +2.555 ns
clock slew at TT (sign-off)        59.6 ps              31.0 ps
port skew at SS                    11.2 ps              9.2 ps
IR drop VDD / VSS                  2.00% / 2.40% (a)    1.34% / 1.30% (b)
power at TT                        85.8 mW              86.7 mW
synthesized cells                  80,647               87,397
placed cells, utilization          102,569, 49.5%       103,707, 50.3%
SLVT share                         14.4%                22.3%
core, die                          253.8, 258.12 um     253.26, 257.58 um
24-PRB slot, latency               75,607, 27 cycles    78,537, 27 cycles
full slot                          432,542 cycles       450,122 cycles
coverage, lines / branches         99.3% / 98.1%        99.2% / 97.8%
mutants, all / control             28 of 30, 14 of 20   26 of 30, 15 of 20
gate-level runs                    24 of 24             24 of 24
DRC                                pass (136 windows)   26 M8.L.1 markers
=================================  ===================  ===================

(a) chip straps every 21.6 um, which the chip cannot build. (b) the bump array of
doc/integration.rst.

The layout's global-route congestion map is ``runs/27/congestion.png``: the hot spots are
the operand network's columns between the SRAM pairs and the staging column's pin edge, as
in earlier runs. Global routing ended with 20 tracks over the adjusted capacity on 20
edges, none short of tracks, and the detailed router left 436 markers, all on M8 (below).

DRC ran on the 136 windows of 676 that the command draws by default; the other windows
were not run in this round. Paths through the SRAMs, power and IR drop rest on the SRAM's
typical-only view and are estimates.

Cause of the DRC failure
------------------------

The detailed router reported 436 "Min Step" markers on M8, all at x = 83.58 um along the
whole height (``eco_drc.rpt``), and the 26 M8.L.1 markers of the sign-off deck lie on the
same line. The VDD M9 strap centred at 82.76 um overlaps the west edge of ``u_inv`` and
``u_cov_0`` by 0.22 um, since the outline of 253.26 um moved those SRAMs 0.27 um west of
where runs 24 and 25 had them, and the grid's M8 shapes there meet with 8 nm edges. The
router's markers were not read before the sign-off started.

The fix (commit 6a1c3ee, run 28) steps both SRAM pairs east until no vertical SRAM edge lies
under an M9 strap. It is not yet signed off.
