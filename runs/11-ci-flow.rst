Run 11: the CI flow on the layout of run 10
===========================================

Command: ``make ci-flow`` (synthesis through global placement, floorplan check, early
sign-off, equivalence).

The floorplan check passed every item: 16 chains of 1,044 or 1,045 flip-flops, 466 nets in
the scan-enable tree, 47.4% utilization after placement repair. The early sign-off gave
SIGNOFF PARTIAL with lock, placement (taps, 89,357 cells), sdc, constrained and exceptions
passing, in 10 minutes. The equivalence checker proved the placed netlist equal to the RTL
(EQUIVALENT, exit 0). With synthesis and placement up to date the target took about 12
minutes. From a clean clone, ``bash .ci/run`` took 24 minutes and passed all 9 steps.
