Run 32: the record of the queue-fix layout
==========================================

Command: ``make views THREADS=8`` in a fresh clone of commit bb9fe95 (the head after release
1.0, with the queue fix of review row I7), with ``build/`` an empty folder, from 20:46 to
20:56, then ``make signoff-record RECORD_ONLY=...`` with every check that gives a figure (the
same list as run 29), from 20:56 to 21:36.

The record run left out coverage, mutants, gatesim, DRC and LVS, which give no recorded
figure, and renewed ``runs/signoff.csv``::

    PASS  bench        15 of 15 items passed, 105 s
    PASS  slack        42 of 42 items passed, 754 s
    PASS  ir           2 of 2 items passed, 1729 s
    PASS  clocks       10 of 10 items passed, 2423 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PARTIAL mmse_engine (not signed off): 23 passed; not applicable: record; not run:
    coverage, mutants, gatesim, frozen, antenna, drc, lvs, rebuilt, levels, faults

=================================  ====================  ===================
figure                             run 29 (release 1.0)  run 32
=================================  ====================  ===================
synthesized cells                  87,397                87,290
setup slack, func, SS              +24.8 ps              +21.5 ps
hold slack, FF                     +11.0 ps              +10.0 ps
setup slack, shift, SS             +2.554 ns             +2.544 ns
clock slew at TT                   29.6 ps               30.9 ps
port skew at SS                    9.9 ps                10.6 ps
IR drop VDD / VSS                  1.47% / 1.36%         1.19% / 1.55%
power at TT                        86.4 mW               85.9 mW
cell area                          15,316 um2            15,156 um2
wire length                        827,507 um            820,673 um
=================================  ====================  ===================

The sign-off slack figures equal those of run 31, which laid the same RTL out at four
threads.

Timing views of this layout
---------------------------

The Liberty views that ``make views`` wrote in this run time two inputs of a gate on one net
as switching together, the router's default, and the timing-views check failed on release
1.0 on that account (``slot_strobe``, 7.85 ps). ``flow/views.tcl`` now takes the router's
view settings, which time them one by one as sign-off does. With them, the slow and fast
views of this layout were written again from its routed database (the slow view byte-identical
at four and eight threads), committed under ``views/``, and ``scripts/views_check.sh`` passed
on them: setup at SS within 0.75 ps on every port (``slot_strobe`` 0.09 ps), hold at FF
within 0.72 ps. On the layout of release 1.0 the same views check also passes with the new
setting (``slot_strobe`` 0.21 ps, hold at FF within 0.93 ps).
