Layout runs
===========

Each run that decided something has a record beside this table. Slack figures are the
flow's own at the stage reached, except where a record names sign-off. Hold is the worst at
any corner the flow repaired.

===  ==================================  ===============  ==========  ==========  =========  ==========  =========  ===============================
run  record                              stage reached    WNS (ps)    TNS (ps)    hold (ps)  overflow    DRC        area
===  ==================================  ===============  ==========  ==========  =========  ==========  =========  ===============================
1    `01-grid-m8-over-rows.rst`_         floorplan        n/a         n/a         n/a        n/a         n/a        failed in the grid
2    `02-first-placement.rst`_           placement        n/a         n/a         n/a        n/a         n/a        248.4 um core, 48.5%
3    `03-first-clock-tree.rst`_          clock tree       -81.1       n/r         +1.6       n/a         n/a        as run 2
4    `04-global-route.rst`_              global route     -45.3       n/r         +2.7       57 tracks   n/a        as run 2
5    `05-scan-enable-and-reset.rst`_     global route     -49.9       n/r         n/r        n/r         n/a        as run 2
6    `06-first-route.rst`_               detailed route   +26.7       0           -29.8      0           1          as run 2
7    `07-eco-and-views.rst`_             ECO, views       +51.5       0           +10.0      0           0          96,678 cells
8    `08-signoff-timing.rst`_            sign-off timing  +59.5       0           +10.4      0           0          layout of run 7
9    `09-scan-enable-slew.rst`_          sign-off timing  +61.2       0           +9.0       0           0          96,494 cells
10   `10-timing-pass.rst`_               sign-off timing  +33.9       0           +9.9       0           0          101,839 cells
11   `11-ci-flow.rst`_                   CI flow          n/a         n/a         n/a        n/a         n/a        47.4% placed
12   `12-layout-checks.rst`_             sign-off layout  n/a         n/a         n/a        0           0          49.3%
13   `13-ir-first-reading.rst`_          sign-off IR      n/a         n/a         n/a        n/a         n/a        layout of run 10
14   `14-m8-mesh-layout.rst`_            sign-off timing  +34.7       0           +9.9       0           0          101,911 cells
15   `15-ir-with-mesh.rst`_              sign-off IR      n/a         n/a         n/a        n/a         n/a        layout of run 14
16   `16-release-signoff.rst`_           whole sign-off   +34.7       0           +9.9       0           28 (M7)    101,911 cells, 49.3%
17   `17-sram-grid-stacks.rst`_          whole sign-off   +26.2       0           +11.0      0           0 (a)      102,569 cells, 49.5%
18   `18-release-make-signoff.rst`_      whole sign-off   +26.2       0           +11.0      0           0          layout of run 17
19   `19-clean-release.rst`_             whole sign-off   +26.2       0           +11.0      0           0          layout of run 17
20   `20-review-cases-n2-n3-n5.rst`_     sign-off timing  +60.2       0           +9.8       n/r         0 (b)      99,913 cells, 49%
21   `21-clock-tree.rst`_                sign-off timing  +45.4       0           +10.4      0           0          96,077 cells
22   `21-clock-tree.rst`_                global route     +41.2       0           +10.1      0           n/a        stopped
23   `21-clock-tree.rst`_                sign-off timing  +66.7       0           +10.0      0           0          96,042 cells
24   `24-power-feed.rst`_                sign-off IR      +47.2       0           +10.8      3 (c)       0 (d)      new grid, 49%
25   `25-clock-slew.rst`_                sign-off timing  +7.7        0           +10.1      0           0          103,761 cells
26   `26-merged-signoff.rst`_            whole sign-off   +18.5       0           +9.8       0           not run    87,397 synth cells, 48.0% start
27   `27-review-fixes-signoff.rst`_      whole sign-off   +38.1       0           +10.2      20 (c)      26 (e)     103,707 cells, 50.3%
28   `28-sram-pairs-on-strap-grid.rst`_  ECO, DRC         +20.6       0           +11.6      n/r         0 (f)      run 27's, pairs moved
29   `29-record-moved-pairs.rst`_        sign-off record  +24.8       0           +11.0      n/r         not run    layout of run 28
30   `30-release-signoff.rst`_           whole sign-off   +24.8       0           +11.0      0 (g)       0 (h)      layout of run 28
31   `31-queue-fix-layout.rst`_          sign-off slack   +21.5       0           +10.0      n/r         0 (b)      87,296 synth cells
32   `32-record-queue-fix.rst`_          sign-off record  +21.5       0           +10.0      n/r         not run    87,290 synth cells
33   `33-release-signoff.rst`_           whole sign-off   +21.5       0           +10.0      n/r         0 (h)      layout of run 32
34   `34-kit-scripts-signoff.rst`_       whole sign-off   +21.5       0           +10.0      n/r         0 (h)      layout of run 32
35   `35-rebuild-signoff.rst`_           whole sign-off   +21.5       0           +10.0      n/r         0 (h)      rebuild of 32
36   `36-kit-libs-signoff.rst`_          whole sign-off   +21.5       0           +10.0      n/r         0 (h)      layout of 35
37   `37-ir-feeds.rst`_                  sign-off IR      n/a         n/a         n/a        n/a         n/a        layout of 35
38   `38-head-signoff.rst`_              whole sign-off   +21.5       0           +10.0      n/r         0 (h)      layout of 35
39   `39-head-signoff.rst`_              whole sign-off   +21.5       0           +10.0      n/r         0 (h)      rebuild of 32
40   none (i)                            sign-off record  +17.7       0           +9.6       n/r         n/r        90,389 synth cells
41   none (i)                            whole sign-off   n/r         n/r         n/r        n/r         0 (h)      layout of 40
42   `42-head-signoff.rst`_              whole sign-off   +17.7       0           +9.6       n/r         0 (h)      rebuild of 40
43   `44-warm-start-limit-signoff.rst`_  whole sign-off   +13.6       0           +9.5       n/r         0 (j)      89,799 synth cells
44   `44-warm-start-limit-signoff.rst`_  whole sign-off   +13.6       0           +9.5       n/r         0 (h)      layout of 43
45   `45-trace-bound-layout.rst`_        clock tree       -178.9      -53,272     n/r        n/r         n/a        stopped
46   `45-trace-bound-layout.rst`_        global route     +9.2        0           +10.1      n/r         n/a        stopped
47   `45-trace-bound-layout.rst`_        floorplan        -342.3      -233,542    n/r        n/a         n/a        stopped
48   `45-trace-bound-layout.rst`_        ECO, views       +7.6        0           +10.3      n/r         0 (b)      125,573 synth cells
49   `49-trace-bound-signoff.rst`_       own checks       n/r         n/r         n/r        n/r         0 (k)      rebuild of 48
50   `49-trace-bound-signoff.rst`_       sign-off record  +13.2       0           +7.3       n/r         0 (k)      layout of 49
51   `51-fading-signoff.rst`_            ECO, views       +10.7       0           +10.1      n/r         0 (b)      124,485 synth cells
52   `51-fading-signoff.rst`_            whole sign-off   n/r         n/r         -27.4 (l)  n/r         not run    layout of 51, stopped
53   `51-fading-signoff.rst`_            ECO, views       +10.7       0           +10.1      n/r         0 (b)      layout of 51, new ECO
54   `51-fading-signoff.rst`_            whole sign-off   +15.8       0           +10.2      n/r         0 (h)      layout of 53, 57.17% start
===  ==================================  ===============  ==========  ==========  =========  ==========  =========  ===============================

n/a: the stage does not give the figure. n/r: not recorded in that run. (a) no marker; the
check failed only on the pending row of the fixed rule, which was then removed. (b) the
router's count; the sign-off DRC was not run. Runs 16 to 19
ran DRC on the 136 windows of 676 that the sign-off command draws by default; run 19's record
adds a second draw. (c) tracks over the global router's adjusted capacity after repair, on
edges that still have free tracks; the grid of run 17 gives the same. (d) 136 windows
drawn with seed 1. Run 24's slacks are the ECO's own. Runs 20 to 24 each changed one
thing against the layout of run 19 (RTL of cases N2, N3 and N5; the clock tree; the power
grid), each on its own build; run 25 is the RTL of cases N2 to N7 with the outline of
253.26 um and the tree of runs 21 to 23. Run 25 was compared with the same placement routed
without its clock limit: worst clock slew at SS 62.7 to 48.4 ps, pins of clock nets over 54 ps 93 to 0,
register skew at SS 28.3 to 20.0 ps, hold buffers 6,820 to 7,406, setup at SS +10.3 to
+3.6 ps and hold at FF +9.4 to +9.5 ps (both by the clock report), cells 103,080 to 103,761.
(e) M8.L.1 markers on one line at x = 83.58 um (run 27's record); the router had reported
436 M8 markers there. (f) the router's count is 0, and sign-off's DRC (136 windows) passes. (g) global routing's tightest gcell at 104% of what detailed routing can fill, none of the
die above 100%. (h) sign-off's DRC on the default draw of 136 windows and on seeds 2 and 3. (k) seeds 2 and 3 in
run 49 and the default draw in run 50; run 49's sign-off step was killed for lack of memory,
and run 50 left out gate-level simulation, coverage and mutants (its record). (l) sign-off's
shift-mode hold at SS, ``scan_en`` straight into one SE pin, which the ECO of run 53 mends;
run 52 was stopped after its timing checks.
Runs 32 and 33 are the queue fix's RTL at eight threads; run 33 is release 1.1. Run 34
signed off the head after release 1.1, whose flow scripts read the kit through one script and
rebuilt run 33's layout exactly. Run 35 signed off the head again on a new machine with no
earlier build at hand: its views, congestion map, picture and figures equal run 33's. It also
ran DRC on four more draws (seeds 10 to 13). Run 36 signed off the head after its report and
view scripts came to read the Liberty files through one procedure, which rebuilt run 35's
layout exactly. Run 39 signed off the head on another machine with no earlier build at hand
(its views, congestion map, picture and figures equal run 33's), ran DRC on seeds 4 to 15
after it and counted the windows that the draws covered. (i) Runs 40 and 41 ran on a machine
that was then replaced, and their builds, logs and records were lost. Run 40 laid out the RTL
of the scaled warm start and back-to-back accumulation passes with ``scan_en`` timed in shift
mode; its figures are ``signoff.csv`` as commit 74170d4 records them. Run 41 ran ``make
signoff`` in a fresh clone of commit e2f1a2b and gave SIGNOFF PASS. Run 42 signed off the same
design again from a fresh clone on another machine, and its figures equal run 40's. (j) Run 43
laid out the warm-start limit of 1.5 at commit d603c9e; its sign-off passed the default DRC
draw and failed only the rebuilt check, since ``views/`` still held run 42's Liberty views,
and it was stopped after its sign-off. Run 44 signed off the same design at commit 3aab645,
which commits the views of that layout, and rebuilt it exactly.

.. _01-grid-m8-over-rows.rst: 01-grid-m8-over-rows.rst
.. _02-first-placement.rst: 02-first-placement.rst
.. _03-first-clock-tree.rst: 03-first-clock-tree.rst
.. _04-global-route.rst: 04-global-route.rst
.. _05-scan-enable-and-reset.rst: 05-scan-enable-and-reset.rst
.. _06-first-route.rst: 06-first-route.rst
.. _07-eco-and-views.rst: 07-eco-and-views.rst
.. _08-signoff-timing.rst: 08-signoff-timing.rst

.. _09-scan-enable-slew.rst: 09-scan-enable-slew.rst
.. _10-timing-pass.rst: 10-timing-pass.rst
.. _11-ci-flow.rst: 11-ci-flow.rst
.. _12-layout-checks.rst: 12-layout-checks.rst
.. _13-ir-first-reading.rst: 13-ir-first-reading.rst
.. _14-m8-mesh-layout.rst: 14-m8-mesh-layout.rst
.. _15-ir-with-mesh.rst: 15-ir-with-mesh.rst
.. _16-release-signoff.rst: 16-release-signoff.rst
.. _17-sram-grid-stacks.rst: 17-sram-grid-stacks.rst
.. _18-release-make-signoff.rst: 18-release-make-signoff.rst
.. _19-clean-release.rst: 19-clean-release.rst
.. _20-review-cases-n2-n3-n5.rst: 20-review-cases-n2-n3-n5.rst
.. _21-clock-tree.rst: 21-clock-tree.rst
.. _24-power-feed.rst: 24-power-feed.rst
.. _25-clock-slew.rst: 25-clock-slew.rst
.. _26-merged-signoff.rst: 26-merged-signoff.rst
.. _27-review-fixes-signoff.rst: 27-review-fixes-signoff.rst
.. _28-sram-pairs-on-strap-grid.rst: 28-sram-pairs-on-strap-grid.rst
.. _29-record-moved-pairs.rst: 29-record-moved-pairs.rst
.. _30-release-signoff.rst: 30-release-signoff.rst
.. _31-queue-fix-layout.rst: 31-queue-fix-layout.rst
.. _32-record-queue-fix.rst: 32-record-queue-fix.rst
.. _33-release-signoff.rst: 33-release-signoff.rst
.. _34-kit-scripts-signoff.rst: 34-kit-scripts-signoff.rst
.. _35-rebuild-signoff.rst: 35-rebuild-signoff.rst
.. _36-kit-libs-signoff.rst: 36-kit-libs-signoff.rst
.. _37-ir-feeds.rst: 37-ir-feeds.rst
.. _38-head-signoff.rst: 38-head-signoff.rst
.. _39-head-signoff.rst: 39-head-signoff.rst
.. _42-head-signoff.rst: 42-head-signoff.rst
.. _44-warm-start-limit-signoff.rst: 44-warm-start-limit-signoff.rst
.. _45-trace-bound-layout.rst: 45-trace-bound-layout.rst
.. _49-trace-bound-signoff.rst: 49-trace-bound-signoff.rst
.. _51-fading-signoff.rst: 51-fading-signoff.rst
