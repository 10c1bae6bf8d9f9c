Run 29: the record of the layout with the SRAM pairs moved
==========================================================

Command: ``make signoff THREADS=8`` in a fresh clone of commit d48fae8, with ``build/`` an
empty folder, from 16:21 to 16:39, then ``signoff run signoff/mmse_engine.toml --record
--only`` with every check that gives a figure (``make signoff-record RECORD_ONLY=...`` does
the same) in that build, from 16:42 to 17:50.

The make run rebuilt the layout of run 28 (the DEF is byte-identical) and wrote the views,
the picture, the congestion map and the clock report. Its sign-off step then stopped at
once, because the release bars compare the figures with ``runs/signoff.csv`` and refuse
``--record`` in the same run::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The record therefore has a target of its own now (``make signoff-record``), and the release
run must follow it. An earlier ``make signoff --record`` from commit 066798b had been
stopped after its views, since the release run was to replace it.

The record run left out coverage, mutants, gatesim, DRC and LVS, which give no recorded
figure, and renewed the 15 figures of ``runs/signoff.csv``::

    PASS  slack        42 of 42 items passed, 1842 s
    PASS  ir           2 of 2 items passed, 3110 s
    PASS  clocks       10 of 10 items passed, 3854 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PARTIAL mmse_engine (not signed off): 23 passed; not applicable: antenna, record;
    not run: coverage, mutants, gatesim, frozen, drc, lvs, rebuilt, levels, faults

=================================  ===================  ===================
figure                             run 27               run 29
=================================  ===================  ===================
setup slack, func, SS              +38.1 ps             +24.8 ps
hold slack, FF                     +10.2 ps             +11.0 ps
setup slack, shift, SS             +2.555 ns            +2.554 ns
clock slew at TT                   31.0 ps              29.6 ps
port skew at SS                    9.2 ps               9.9 ps
IR drop VDD / VSS                  1.34% / 1.30%        1.47% / 1.36%
power at TT                        86.7 mW              86.4 mW
cell area                          15,303 um2           15,316 um2
wire length                        820,305 um           827,507 um
router markers                     436 (M8)             0
=================================  ===================  ===================

Moving the SRAM pairs 0.324 um east changed the routing and the ECO, and took 13 ps of setup
slack. The worst path now runs from the sequencer's reciprocal register ``u_seq.recip[2]`` to
the operand network's ``u_opnet.low_im[37]``. The drop rose by 0.13 points on VDD, at a cell
near ``u_cov_0`` (119.6, 172.0 um).
