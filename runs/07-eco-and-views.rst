Run 7: first layout through ECO, views and equivalence
======================================================

Stage reached: ECO, views, equivalence. RTL of commit 44a8eea, flow of commit a01262c.

============================  ===========================
figure                        value
============================  ===========================
setup, after the tree         -137.9 ps before repair, +15.8 ps after
hold, after the tree          +9.7 ps
router violations             0
extracted, before ECO         setup +84.2 ps, hold -28.9 ps
extracted, after ECO          setup +51.5 ps, hold +10.0 ps
placed cells                  96,678, of them 20,605 SLVT (21.3%)
============================  ===========================

The floorplan check passed once its scan-enable trace followed inverter pairs (the repair
had rebuilt the tree from INVx4 pairs). The equivalence checker proved the placed netlist,
scan stitched and ``scan_en`` held at 0, equal to the RTL. The views were written: SS and FF
Liberty, each in a session of its own, from the constraints without ``set_driving_cell``;
LEF, netlist and SPEF; GDS from the ECO layout.
