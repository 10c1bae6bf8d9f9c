Run 14: layout with the M8 mesh
===============================

Stage reached: ECO, views, then ``signoff run ... --only slack,electrical,routing``. RTL of
commit 0a8e968 (80,653 cells and 16,716 flip-flops at synthesis), flow of commit 5dcfa37.
This is the layout that is handed over.

============================  =================
figure                        value
============================  =================
setup after the tree          +13.8 ps
hold after the tree           +10.0 ps
router violations             0
ECO, before                   setup +36.1 ps, hold +8.6 ps
ECO, after                    setup +36.1 ps, hold +10.2 ps
placed cells                  101,911
SLVT                          14,701 (14.4%)
sign-off setup slack          +34.7 ps
sign-off hold slack           +9.9 ps
electrical                    pass, 13 of 13
routing                       pass, 780,710 um of signal wire
============================  =================

The M8 straps cost no signal track, since signals stop at M7. The floorplan check first
failed on chain 0 with no flip-flop traced: the shift hold repair had put seven hold buffers
between the buffer of ``scan_in[0]`` and the first flip-flop, past the check's search depth
of eight nets. The depth is now 64, and every item passes. The equivalence checker proved
this placement equal to the RTL.
