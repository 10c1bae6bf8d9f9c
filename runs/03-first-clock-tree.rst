Run 3: first clock tree
=======================

Stage reached: clock tree and its repair, RTL of run 2.

The tree had 237.8 to 252.0 ps of latency and 14.2 ps of skew, with 29,719 um of clock
wire. The skew bound had not reached the tree builder. The SRAM clock pins hung on leaves 5
to 91 um from their drivers.

============================  ===========  ==========
figure                        before       after
                              repair       repair
============================  ===========  ==========
worst setup slack             -463.8 ps    -81.1 ps
failing endpoints                          11,500
worst hold slack                           +1.6 ps
============================  ===========  ==========

The worst path ran inside a lane's first multiply stage::

    Startpoint: u_lanes.u_lane[5].u_lane.a_1[13]$_DFF_P_
    Endpoint: u_lanes.u_lane[5].u_lane.ii_high_2[17]$_DFF_P_
    ... _107397_/CON (FAx1_ASAP7_75t_R) ... 11 x MAJx2 ...
    -81.1   slack (VIOLATED)

A partial-product tree ended in a ripple-carry adder. The sequencer's SRAM read address
(-77.6 ps) and the normalize unit's weight measure (-69.4 ps) followed, and paths into the
lanes' clock-gate enables lost 150 ps to the early clock of the gates.

Fix: the RTL keeps the lanes' products in carry-save form across the stage boundary,
precomputes the SRAM address offsets, pipelines the weight measure over one more cycle and
narrows the rounding units. The skew bound was passed to the tree builder.
