Run 31: the layout flow on the queue fix
=========================================

Command: ``make eco THREADS=4`` on commit a6a3600 (the stall rule of review row I7), from 18:02
to 18:10, with synthesis at four threads from 17:30. It is a layout check of the RTL change,
not a sign-off run, and ran beside the release run.

=================================  ===================  ===================
figure                             release 1.0 (30)     run 31
=================================  ===================  ===================
synthesized cells                  87,397 (8 threads)   87,296 (4 threads)
start utilization                  48%                  48%
router markers after routing       0                    0
setup, SS (the ECO's own)          +20.6 ps             +14.6 ps
hold, FF (the ECO's own)           +11.6 ps             +10.2 ps
setup, func, SS (sign-off)         +24.8 ps             +21.5 ps
hold, FF (sign-off)                +11.0 ps             +10.0 ps
=================================  ===================  ===================

Global routing ended with the tightest gcell at 101% of what detailed routing can fill and
none of the die above 100%. The thread count differs from the release flow, so placement and
routing differ as well, and the slack figures compare two layouts, not only the RTL change.
Of the sign-off, only the slack check ran on this layout (``signoff run --only slack -j 8``,
from 19:59 to 20:19): 42 of 42 items passed, in both modes at SS, TT and FF. Nothing else of
the sign-off was run on it, so it is not signed off.
