Run 20: the RTL of review cases N2, N3 and N5 through the ECO
=============================================================

Commands: ``make ci-flow THREADS=4``, then ``make eco THREADS=4`` and ``signoff run
signoff/mmse_engine.toml --only slack,electrical,crossings --out build/so_timing``, on the
RTL of commit 9ca0b94 with the scan swap of commit 7777043 (the reset synchronizer's plain
stages kept off the chains).

The RTL adds slot marks (N2), two plain stages behind the reset synchronizer (N3) and the
dropped covariance of a moved PRB start (N5). Synthesis grew by 113 cells and 7 registers.
The layout needs about 2,650 fewer cells than run 19's, and setup slack at sign-off rose from
+26.2 to +60.2 ps. The old synchronizer's second stage drove the port handshakes, the clock
gates and every reset load from an asynchronous output, and at synthesis its path to
``m_axis_tvalid`` was the latest in the design by the layout estimate (-35.6 ps). The new
fourth stage is an ordinary register, and that path now has +7.4 ps by the same estimate.
Which repairs account for the smaller layout was not traced.

``make ci-flow`` passed: every floorplan item (16 chains of 1,044 or 1,045 flip-flops, the two
plain synchronizer stages off them, 47.3% after placement repair), ``make reset-paths``
(4 paths to 4 endpoints, none not allowed), the early sign-off (lock, placement, sdc,
constrained, exceptions) and equivalence (EQUIVALENT, exit 0). ``make -C tests/scan
scan-placed`` passed. On the placed netlist of the RTL before the change, ``make
reset-paths`` failed with 1,855 endpoints not allowed::

    reset_paths: from \u_reset_sync.second_stage$_DFF_PN1_: 2455 nets, 2389 cells, 5957 paths
    to 1855 endpoints (30 clock-gate enable, 1823 flip-flop data input, 2 output port),
    1855 endpoints not allowed

The sign-off run on the ECO layout::

    PASS  crossings    4 of 4 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    figures: period_ns=0.8138 setup_slack_ns=0.060218 hold_slack_ns=0.00976

==============================  =====================  =====================
figure                          run 19 (RTL 0a8e968)   run 20 (RTL 9ca0b94)
==============================  =====================  =====================
cells at synthesis, SRAMs in    80,653                 80,766
registers at synthesis          16,716                 16,723
placement WNS, ideal clocks     -24.0 ps               -32.6 ps
flow's ECO setup, hold (a)      +21.0 ps, +11.5 ps     +52.2 ps, +10.2 ps
sign-off setup (func, SS)       +26.2 ps               +60.2 ps
sign-off hold                   +11.0 ps               +9.8 ps
router violations               0                      0
standard cells, SLVT share      102,569, 14.4%         99,913, 15.3%
==============================  =====================  =====================

The synthesis and placement figures of run 19's RTL come from ``make synth`` and ``make
place`` on that RTL in this run's build folder. (a) For run 19, the ECO lines of run 18's log
in ``tools/excerpts/route.txt`` as committed at 4e4e140, the same layout. Both placement paths lie in the lanes and the rounding units, which the change
does not touch.

Not run: the rest of the sign-off (DRC, LVS, IR drop, power, the bench on netlists, coverage,
mutants), the views and the own checks of ``make signoff``. The top-level testbench fails
every run in its first reset check, since it still waits for the two-edge reset. A copy of
it with the reset waits moved to the Interface page's timing passed all 12 runs bit-true.
