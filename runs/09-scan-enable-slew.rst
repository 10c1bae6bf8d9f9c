Run 9: port buffer and scan-enable slew
=======================================

Stage reached: ECO, then ``signoff run ... --only slack,electrical``. RTL of commit 44a8eea.

The repair kept the port buffers this time, and the repair after the tree lifted the case
analysis on ``scan_en`` for one pass with a 20% slew and capacitance margin. The layout had
+13.2 ps setup and +10.0 ps hold after the tree, no router violation, and 20.7% SLVT of
96,494 cells.

slack passed (setup +61.2 ps, hold +9.0 ps), and ``port_buffers`` passed, but the slew items
still failed::

    fail slew/func/SS 13 pins over; worst u_lanes.u_lane[2].u_lane.u_pipe_gate.u_icg/SE
         0.3485 ns (at most 0.32)

The repair after the tree had seen 8 slew misses on placement estimates and resized 5 cells;
the routed wires were slower. The same run showed that the ECO had timed on no wires at all:
``extract_parasitics`` without ``-for_timing`` keeps the extraction away from timing until a
SPEF is read, so the ECO figures of runs 6 to 9 are cell delays only, and only the sign-off
figures of those runs stand.

Fix: the ECO and the views extract with ``-for_timing``, the ECO repairs the scan-enable slew
on the extracted wires with the case analysis lifted for that pass, and the repair after the
tree takes a 40% slew margin.
