Run 16: whole sign-off of the handed-over layout
================================================

Command: ``signoff run signoff/mmse_engine.toml --record`` on the layout of run 14 (RTL of
commit 0a8e968, flow of commit 5dcfa37, sign-off configuration of commit 6bef1e3), from
03:02 to 03:54. The figures in ``runs/signoff.csv`` come from this run.

Verdict::

    SIGNOFF FAIL mmse_engine (not signed off): 27 passed; failed: drc; not applicable:
    frozen, antenna, rebuilt, levels, faults, record

27 checks passed, among them bench, coverage, mutants, gatesim, equiv, rtl, crossings,
slack, electrical, clocks, sdc, constrained, exceptions, placement, routing, grid, power,
ir, lvs and goals. Excerpts::

    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
        pass drop/VDD 1.6059 % (at most 3), 11.2 mV at u_inv.u_ram (100.435, 44.064)
        pass drop/VSS 2.0726 % (at most 3), 14.5 mV at u_stage_hi.u_ram (18.785, 171.504)
    PASS  mutants      2 of 2 items passed
        pass all 93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent, 1 set aside)
        pass control 70 % (at least 70), 14 of 20 caught (2 others proved equivalent)
    PASS  coverage     lines 99.282 %, branches 98.095 % (at least 90)
    PASS  clocks       port_skew/func/SS/clk 0.038309 ns (at most 0.04069); slew/func/TT 58.765 ps (at most 60)
    FAIL  drc          3 of 4 items passed
        fail rule/M7.W.2: 28 of 'Max. horizontal width of M7 : 640nm' at (18.79, 184.94) ...

=========================  =========================
figure                     value
=========================  =========================
setup slack                +34.7 ps (func, SS)
hold slack                 +9.9 ps (FF)
setup slack, shift mode    +2.517 ns
clock latency, skew        384 ps, 57 ps
placed cells               101,911; 49.3% utilization
power                      85.8 mW at TT, workload run
IR drop                    VDD 1.61%, VSS 2.07%
router violations          0
=========================  =========================

The only failure is the M7 width rule over the four mirrored SRAMs. The SRAM grid joins each
SRAM's M4 supply pins to the M8 straps over it with via arrays one cut tall and up to 291
cuts wide (``via7_8_33154_96_1_291_114_114`` in the DEF), whose M7 landing shapes are
33.15 um long across M7's preferred direction. The proposed fix limits those arrays in
``flow/pdn.tcl`` and rebuilds from the floorplan. It was not tried, because it came after
this run, and the item stands in ``signoff/pending``.

The drop rests on the feed model of run 15 (parent straps crossing the M9 pins every
21.6 um) and on the SRAMs' 4 mW each. The slack and drop of paths through the SRAMs rest on
their typical-only view and are estimates.

Operand network
---------------

``make opnet-timing`` timed the same layout with the flow's extracted parasitics at SS,
functional mode, by path group (``scripts/opnet_timing.tcl``):

==============  ==========================================  ===========  ==========
group           worst path                                  setup slack  hold slack
==============  ==========================================  ===========  ==========
sram_read       u_wgt.u_ram to u_opnet.wgt_q[47]            +447.6 ps    +33.9 ps
lane_operand    u_opnet.op_b_idx[0] to lane 3 b_1[21]       +93.9 ps     +36.1 ps
write_back      u_norm.wr_data[123] to u_cov_1.u_ram        +108.2 ps    +99.4 ps
==============  ==========================================  ===========  ==========

The worst setup paths of the design lie elsewhere (+34.7 ps in sign-off), inside the lanes'
and normalize unit's arithmetic, not in the operand network that the plan expected to bind.
