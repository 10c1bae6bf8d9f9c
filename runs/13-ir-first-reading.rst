Run 13: static IR drop, first reading
=====================================

Command: ``signoff run ... --only power,ir``, feed points on the M9 strap centres, 36 a net,
43.2 um apart. Layout of run 10.

::

    fail drop/VDD: 27.009 % (at most 3), 189 mV at u_wgt.u_ram (157.685, 44.064)
    fail drop/VSS: 6.9106 % (at most 3), 48.4 mV at clkbuf_leaf_2__018275_ (129.276, 23.22)

Four SRAMs read 21 to 25 mV, ``u_cov_1`` 106 mV and ``u_wgt`` 189 mV: no fed VDD strap
crosses those two. Standard cells on VDD read 71.5 mV at worst, 49.9 mV at the 99th
percentile and 5.8 mV at the median.

Without M8 over the rows, the M9 straps were joined to each other only through the 18 nm
rails, so three straps in four carried the current of their column through the rails to the
nearest fed strap, and the M8 straps over the SRAMs joined only the straps that cross them.

Fix: narrow M8 straps (0.3 um) over every fourth rail of each net, laid after the grid
(``flow/pdn_mesh.tcl``). Each lands on the M8 pads of its own net's rail stacks under the M9
straps, so it needs no via of its own and cuts no rail off.
