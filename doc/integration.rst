Integration notes
=================

``mmse_engine`` is handed over as a hard macro, 257.58 um square, with one clock, one
asynchronous reset, two AXI4-Stream interfaces, the slot strobe and 16 scan chains. This page
gives what you need to place it, clock it, power it and time it in the chip. The ports and
their behaviour are on the Interface page, and the timing budgets behind the views in the
Specification, section Timing budgets. Every figure below comes from runs 49 and 50, the layout
of commit 0554893 and its checks (``runs/49-trace-bound-signoff.rst``), unless another run is
named. That layout is not signed off (README, Status); the last signed-off one is run 44's.

Views
-----

``make views`` writes the views from the final layout into ``build/flow/views/``. The LEF and
both Liberty views are also committed under ``views/``, and sign-off checks that they equal
the rebuilt ones.

==============================  ===============================================================
file                            contents
==============================  ===============================================================
``mmse_engine.lef``             abstract: outline, signal pins on their edges, M9 supply pins,
                                obstructions (committed)
``mmse_engine_ss.lib``          timing model at SS (0.63 V, 100 C), functional mode (committed)
``mmse_engine_ff.lib``          timing model at FF, functional mode (committed)
``mmse_engine.gds``             layout, the SRAMs referenced by name (``fakeram7_256x256``)
``mmse_engine.v``               final netlist with the scan chains stitched
``mmse_engine.spef``            parasitics of the final layout
``mmse_engine_func_ss.sdc``     functional mode (1,228.8 MHz) at SS; ``_ff`` at FF
``mmse_engine_shift_ss.sdc``    scan shift (200 MHz, ``scan_en`` timed as an input) at SS; ``_ff`` at FF
==============================  ===============================================================

Each Liberty view was written in a session with only its own corner loaded, from the functional
constraints without ``set_driving_cell``, with the inputs of a gate that share a net timed one
by one from the cell tables, as sign-off times the block. The arcs include the macro's clock
tree, so a chip session needs no latency on the macro's ``clk`` pin. The clock-to-output arcs
carry no on-chip variation of their own: derate the macro's instance by 5% (``set_timing_derate
-cell_delay``) as you would any cell. Paths through the SRAMs rest on the SRAM's typical-only
view, derated by 10%, and are estimates.

The hand-off SDC files source no other file and use no Tcl variable. Each holds one mode at one
corner: the clock, propagated clocks, case analysis on ``scan_en`` (functional mode only),
uncertainty, derates, port drivers and loads, and the ``rst_n`` exceptions. Its port delays are
plain numbers from the ``clk`` port, the budget plus the clock arrival at the reference
register named in the file's header.

Two checks read the views as you will. ``make sdc-check`` times the netlist and SPEF once
with the project's constraints and once with each hand-off file, and every port's slack
agreed within 0.0005 ps in both modes at both corners. It also fails if any port has no
setup or hold check in shift mode (``rst_n`` has no hold check). ``make views-check`` times a
wrapper that registers every port of the macro, once with the Liberty views and once with
the netlist and SPEF. For setup at SS every port agreed within 0.97 ps, and for hold at FF
within 0.90 ps (the check allows 5 ps), on the layout of run 54. The same check rejects the fast view timed at SS.

Placement and pins
------------------

=========================================================  =====  =====
pins                                                       edge   layer
=========================================================  =====  =====
input stream (``s_axis_*``)                                west   M6
output stream (``m_axis_*``)                               east   M4
``clk``, ``rst_n``, ``slot_strobe``, ``scan_en``           south  M5
``scan_in[15:0]``, ``scan_out[15:0]``                      south  M5
=========================================================  =====  =====

Beams 0 to 7 of the input stream face the lower staging SRAM and beams 8 to 15 the upper one,
so the beam DFT block should abut the west edge, and the layer demapper the east edge. Place
the macro unmirrored (R0), since the power feed below is given in its own coordinates.

Signals use M1 to M7 inside the macro, and M8 carries a strap over every row rail, so the LEF
obstructs M1 to M8 over the whole outline. On M9 only the supply straps are used: you may
route over the macro on M9 between them.

Clock
-----

``clk`` drives one tree to every register and to the clock pins of the six SRAMs. The port
budgets count from the clock arrival at the macro's registers, not from the ``clk`` pin. Your
tree must therefore reach the macro's ``clk`` pin earlier than the registers on the other
side of each budget (beam DFT block, layer demapper, radio timing unit) by the macro's
insertion delay, at every corner. If you balance the pin like a register, the macro's
registers are clocked late by that delay, which comes off the setup budget of every output
and the hold margin of every input.

======  ==============================================  ==============================
corner  reference register of the budgets, functional   ``clk`` to registers in the
        mode (ps after ``clk``, early and late)         Liberty view (ps)
======  ==============================================  ==============================
SS      322.3 and 371.7                                 279.6 to 355.9
FF      194.1 and 223.3                                 172.5 to 216.7
======  ==============================================  ==============================

The reference register is the one that the hand-off SDC of each corner names in its header
(``u_norm.bank_b[6][170]`` at SS, ``u_lanes.u_lane[2].u_lane.rr_rows_2[35]`` at FF).
The Liberty figures are the first entries of the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of ``clk``, at the smallest transition. The registers' arrivals
span 337.1 to 357.0 ps at SS (skew 19.9 ps) and 190.3 to 210.5 ps at FF (``make
clock-report``). The SRAM clock pins are placed on purpose at the offsets of the Specification,
section Clocks, reset and test.

Reset
-----

``rst_n`` goes only to the macro's four-stage reset synchronizer and needs no timing relation
to ``clk``. Counting the rising edges of ``clk`` after ``rst_n`` falls, the engine enters reset
at the second edge, or at the third when ``rst_n`` falls within a setup time before the first.
It leaves reset at the fourth rising edge after ``rst_n`` rises, or at the fifth when ``rst_n``
rises within a recovery time before the first. Hold ``rst_n`` low for at least four clock
cycles. The stream handshakes around these edges are given on the Interface page, section
Reset.

Scan
----

There are 16 chains, from ``scan_in[c]`` to ``scan_out[c]``, of 1,476 flip-flops each. They
shift at 200 MHz with ``scan_en`` = 1, which is also the test enable of every clock gate.
Every scan flip-flop's output is QN, so a chain inverts the data once per flip-flop, and a
chain of odd length delivers the pattern inverted. The four reset synchronizer flip-flops are
on no chain.

``scan_en`` fans out through a buffer tree to the SE pins of 23,648 scan flip-flops and clock
gates. From the pin, behind the constraints' ``BUFx2`` driver, it reaches them within these
delays (``make scan-enable-delay``):

======  =============  ===========
corner  earliest pin   latest pin
======  =============  ===========
SS      160.4 ps       1,403.4 ps
FF      81.2 ps        707.1 ps
======  =============  ===========

The shift-mode SDCs time ``scan_en`` against its 2.0 ns budget like any other port, and the
Liberty views, which model functional mode, carry no arc for it. Allow the latest delay when
you time the enable from the tester or a test controller, and switch ``scan_en`` only while
the clock is stopped or with that delay before the next shift edge.

Power feed
----------

The supply nets are ``VDD`` and ``VSS``. M1 and M2 rails are joined by via stacks to M9
straps 2.0 um wide, one of each net every 10.8 um: VSS centred at x = 3.96 + 10.8k um (k = 0
to 23) and VDD at x = 7.16 + 10.8k um (k = 0 to 22), from y = 2.12 to 255.46 um. M8 straps on
every rail and every SRAM supply pin join the M9 straps into a mesh, and each SRAM's M4
supply pins are stacked to every M9 strap of their net that crosses them.

No metal of the kit lies above M9 but the pad layer, so the chip cannot cross these straps
with straps of its own. It must feed them from pads that stand over them:

=================  ==================================================================
item               requirement
=================  ==================================================================
bump array         43.2 um pitch in x and y, VDD and VSS alternating as on a
                   checkerboard
pads               28 um square on the pad layer
pad centres        x = 16.36 + 43.2i um, y = 21.06 + 43.2j um in the macro's
                   coordinates, i and j from 0 to 5 (36 pads)
net                VDD where i + j is even, VSS where it is odd
vias               a V9 array on each of the three M9 straps of the pad's net under
                   the pad, none on the other net's straps
=================  ==================================================================

Every pad centre lies midway between a VSS strap and the VDD strap beside it, so each pad
covers three straps of its own net, and the pads reach the straps over every SRAM. A 43.2 um
pitch calls for micro-bumps, or a redistribution layer that carries these pads to coarser
bumps. Sign-off models each pad as points every 2 um along the straps under it (``[power]``
of the sign-off configuration, written by ``scripts/feed_points.py``).

You cannot feed the macro from a coarser array directly over it, nor from its edges alone.
``make ir-feeds`` runs sign-off's ir check under such feeds, with the same pads and power. It
was run on the layout of run 44, which drew less power; the present layout was not run
under these feeds, and its drop under the array is 2.08% on VDD and 1.84% on VSS (run 54):

==================================================  ==========  ==========
feed                                                VDD         VSS
==================================================  ==========  ==========
the array above (43.2 um)                           1.25%       1.34%
every M9 strap held at its two ends, no pads        4.70%       4.59%
3 by 3 pads at 86.4 um, centred                     5.77%       4.82%
2 by 2 pads at 129.6 um, centred                    14.45%      14.14%
==================================================  ==========  ==========

Each is the macro's drop alone, against 3% per rail for the macro and the chip together.

Vt mix and IR drop
------------------

=================================  ======================================  ===============
figure                             value                                   limit
=================================  ======================================  ===============
SLVT cells                         38,619 of 149,910 (25.8%)               35% of cells
LVT and RVT cells                  22,072 (14.7%) and 89,219 (59.5%)
static drop on VDD                 2.08% (14.6 mV)                         3%
static drop on VSS                 1.84% (12.9 mV)                         3%
power at the workload (TT)         106.4 mW, with the SRAMs at 4 mW each
=================================  ======================================  ===============

The drop is taken from the pads above to the cells, so it is the macro's own share of the 3%
per rail. At least 0.9% on each rail (0.92% on VDD, 1.16% on VSS) is left to the chip's bumps,
package and board. The SRAM power in it is the Specification's assumption of 4 mW each at full
access, not a characterized figure, so the drop is an estimate.
