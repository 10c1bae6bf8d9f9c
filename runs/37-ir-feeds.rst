Run 37: IR drop under other feeds
=================================

Command: ``make ir-feeds`` at commit 279cae6 on the build of run 36 (commit 945e44a, whose
sign-off figures equal those of release 1.1), from 11:04 to 11:35, with four DRC runs beside
it for its first 19 minutes. The target ran sign-off's ir check three times, each with its
own configuration and folder under ``build/ir_feeds/``. The configurations are the
project's, with the feed table replaced by ``scripts/feed_points.py``. A trial of the
strap-end feed on the same build, before the target was written, read the same two figures.

The integration notes ask the chip for a 6 by 6 array of 28 um pads at a 43.2 um pitch over
the macro, which calls for micro-bumps or a redistribution layer. Until this run, nothing
said what a chip that cannot meet that request would see. Three other feeds were run:

- ``edges``: no pad over the macro. Every M9 strap is fed at its two ends, as if the chip's
  own M9 straps continued the macro's at its south and north edges and held their voltage
  there.
- ``pitch86``: a 3 by 3 array of the same pads at 86.4 um, centred on the macro as nearly as
  the strap grid allows (first pad at 37.96, 42.66).
- ``pitch130``: a 2 by 2 array at 129.6 um, such as coarser bumps would give (first pad at
  59.56, 64.26).

Each pad still lies midway between a VSS strap and its VDD neighbour, VDD and VSS alternate
as on a checkerboard, and the points stand every 2 um along the three straps of the pad's
net under it, as for the requested array.

Results
-------

``scripts/ir_summary.py`` read each rail from the three reports. Before this run it was seen
to stop with an error on a copy of run 36's report with one drop item garbled, on one with no
ir check and on a missing report::

    edges: VDD 4.51% (31.6 mV, limit 3%, fail) at u_stage_hi.u_ram (18.785, 171.264)
    edges: VSS 4.58% (32.0 mV, limit 3%, fail) at u_stage_hi.u_ram (18.785, 171.264)
    pitch86: VDD 5.38% (37.7 mV, limit 3%, fail) at clkbuf_sram_u_cov_0_410767 (120.474, 254.61)
    pitch86: VSS 4.72% (33.1 mV, limit 3%, fail) at u_cov_1.u_ram (157.739, 213.312)
    pitch130: VDD 14.05% (98.3 mV, limit 3%, fail) at clkbuf_leaf_4__019004_ (130.356, 20.79)
    pitch130: VSS 13.35% (93.5 mV, limit 3%, fail) at clkbuf_sram_u_cov_1_410771 (138.402, 254.34)

==============================  =========  =========  =========================================
feed                            VDD        VSS        worst place (um)
==============================  =========  =========  =========================================
pads at 43.2 um (run 33)        1.19%      1.55%      core cells at (81, 205) and (178, 173)
strap ends only                 4.51%      4.58%      west staging SRAM, (19, 171)
pads at 86.4 um, 3 by 3         5.38%      4.72%      north, (120, 255) and (158, 213)
pads at 129.6 um, 2 by 2        14.05%     13.35%     centre of the south and north edges
==============================  =========  =========  =========================================

None of the three meets the 3% per rail, before the chip adds any drop of its own. Fed at its
ends, each strap carries the current of its column from the middle of the macro, up to 127 um
of 2 um M9. The coarser arrays leave straps with no pad over them, which draw their current
sideways through the M8 mesh, so the drop grows quickly with the pitch: 1.2 to 1.6% at
43.2 um, 4.7 to 5.4% at twice that and 13 to 14% at three times. The requested 43.2 um array
therefore stays a requirement on the chip, and the integration notes now give these figures.

What this run does not cover
----------------------------

Each case is one placement of its array. An array that is not centred, or a feed from both
the strap ends and a coarse array, was not run. The chip's own drop to the pads or strap ends
is not modelled, and the power is the same estimate as run 33's (SRAMs at the specification's
4 mW each).
