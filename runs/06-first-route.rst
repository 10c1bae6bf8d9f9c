Run 6: first routed layout
==========================

Stage reached: detailed route, GDS. RTL of commit 44a8eea (the timing changes of run 3).

============================  ============
figure                        value
============================  ============
setup, after the tree         -152.4 ps before repair, +23.5 ps after
hold, after the tree          +10.0 ps
setup at global route         +18.6 ps
overflow at global route      none
router violations             1
setup, final report           +26.7 ps, TNS 0
============================  ============

The violation was an M4 spacing fault at (35.386, 129.072), on the pin edge where
``u_stage_lo`` and ``u_stage_hi`` abut. The staging SRAMs now stand 1.08 um apart.

Extraction on the routed database gave setup +67.5 ps and hold -29.8 ps, for example::

    u_opnet.op_a_lane[28] -> u_lanes.u_lane[1].a_1[4]   -27.1 ps (gated branch clocked 114 ps late)
    u_inv wd_in pins                                    -21.9 ps (50 ps SRAM hold)

The ECO stage added 932 hold buffers and then stopped in the filler step (DPL-0050, fillers
of one Vt only). It now fills with the fillers of every Vt.
