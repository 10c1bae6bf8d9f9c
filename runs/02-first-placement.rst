Run 2: first placement of the full RTL
======================================

Stage reached: global and detailed placement, with scan swapped and stitched. RTL with
76,779 cells and 16,628 flip-flops at synthesis (27,727 um2 with the SRAMs), 8.5% SLVT.

The outline came out as a 248.4 um square core at 48.5% (standard cells with their scan
twins, taps and SRAMs over the core). The staging column stands centred on the west edge,
40.2 um from the south and north edges, and the two pairs on the north and south edges have
a 24.0 um channel after snapping to the tracks. 16,629 flip-flops were swapped to scan
flip-flops and stitched into 16 chains of 1,039 or 1,040.

The floorplan check passed every item, and the early sign-off on the placed DEF passed lock,
placement (taps), sdc, constrained and exceptions in 11 minutes. The floorplan check was
seen to fail on a copy of the DEF with ``u_cov_1`` moved 8 um down (keep-out, north edge and
halo items, 1,021 cells inside the halo).

The figures set the outline: the design is 1.8 times the plan's cell count, mostly in the
lanes (4,600 cells each) and the 18 rounding units, so the core is 248 um rather than the
plan's 222 um.

LANES stays at 8. The lanes hold about 37,000 of the design's 80,000 cells at synthesis, so
7 lanes, the only smaller size that the 29-cycle latency allows, would remove about 4,600
cells, which would not bring the block near the plan's 50,000 placed cells, and would need
the split eighth layer and its own latency proof.
