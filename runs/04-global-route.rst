Run 4: global route
===================

Stage reached: global route with repair, RTL with 16,690 flip-flops (before the timing
changes of run 3 had all landed).

After the tree the worst setup slack was -393.0 ps before repair and -86.4 ps after, hold
+0.9 ps. The first global route had 58,618 tracks over on 8,342 edges, and after five rounds
57 over on 53 edges (at most 1 over an edge), at 16.7% usage of M2 to M7. The edges that
stayed over lie at the mouth of the north channel, beside the lower pins of ``u_cov_1``.

Repair on the global routes took the worst setup slack from -79.3 to -45.3 ps with 5,196
ends failing, and added 2,811 hold buffers (hold +2.7 ps; RSZ-0064, the 10 ps margin was not
reached everywhere).

A 40% partial placement blockage over both channels made the legalizer fail (DPL-0033,
1,248 end caps of the channel rows under it), so it was dropped. The channel density was
held to 40% by the placer instead (``flow/config.mk``), and no overflow was left in run 6.
