Run 15: static IR drop with the M8 mesh
=======================================

Command: ``signoff run ... --only power,ir``, the same 36 feed points a net. Layout of run
14.

=====================================  ================  ================
figure                                 run 13            run 15
=====================================  ================  ================
drop/VDD                               27.0% (189 mV)    21.9% (153 mV)
drop/VSS                               6.9% (48.4 mV)    4.7% (32.7 mV)
standard cells on VDD, worst           71.5 mV           35.3 mV
standard cells on VDD, 99th pct.       49.9 mV           19.9 mV
=====================================  ================  ================

The worst point is still ``u_wgt`` (153 mV), then ``u_cov_1`` (70 mV): no VDD feed column of
the 43.2 um array crosses the eastern pair, whose M9 straps join the mesh only beyond the
SRAMs' own edge. The worst VSS cell sits in the south channel, where the short M8 straps
end at the SRAMs on both sides.

The feed model changed after this run. A block inside the chip is fed where the parent's
supply straps cross its M9 pins, not at bumps of its own, so the sources now stand at every
crossing of the M9 straps with parent straps 21.6 um apart for each net, 288 points a net,
written by ``scripts/feed_points.py``. That assumption has to hold at integration, and the
parent's own drop adds to the block's.
