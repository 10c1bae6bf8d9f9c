# mmse_engine

`mmse_engine` is the uplink MMSE combining engine of a 64T64R massive-MIMO radio unit: one
flat ASAP7 hard macro with one clock at 1,228.8 MHz, six `fakeram7_256x256` SRAMs and an
eight-lane complex multiply-accumulate array. It takes the 16 beams of each resource element
after the spatial DFT, gathers the covariance of every 12-PRB subband from the DMRS and SRS
symbols, refines a per-subband inverse with two warm-started Newton-Schulz iterations in
every slot, forms MMSE weights from the channel estimates and combines every data RE into up
to 8 layers, bit-true to the reference model in `model/`.

![Layout of mmse_engine: cells coloured by unit, staging SRAMs on the west edge, covariance pair north, inverse and weight pair south, lanes in the centre, normalize unit east](doc/layout.png)

The picture shows the final layout of run 33, release 1.1 (`make doc-picture`, halved),
257.58 um square, with the power grid hidden and the cells coloured by unit. Its global-route
congestion map is in `runs/33/congestion.png`.

## Release 1.1

**Release 1.1 is commit 0bf9241.** Run 33 (`runs/33-release-signoff.rst`) ran `make
signoff` in a fresh clone of that commit with an empty `build/`: it rebuilt the design from
RTL to GDS, wrote every hand-off view, ran the whole sign-off with the release bars in modes
func and shift at every corner, and ran the project's own checks. The verdict is
**SIGNOFF PASS**, with nothing on either pending list, and every own check passed, so the
make target exited 0. The figures were compared with `runs/signoff.csv` as run 32 recorded
it on the same layout.

Against release 1.0 (commit 37ad012, run 30), release 1.1 adds:
- The fix of a fault of release 1.0 (review row I7): a DMRS or SRS run of one RE (an RE with
  `tlast`, RE 142 of a subband after a data RE, or the last even RE of the range) that
  arrived while four runs waited overflowed the stage's queue of group lengths, and eight
  one-RE symbols in a row stopped the engine. The stage now holds every DMRS or SRS RE while
  the queue is full (commit 9ac1ff8). The bench run `corners` ends with such bursts; it stops
  at its cycle limit on the RTL of release 1.0 and passes on this one, and
  `make -C tests/formal proofs` proves on the stage that no push meets a full queue.
- Liberty views that time the inputs of a gate that share a net one by one, as sign-off
  times the block. Release 1.0's views timed them as switching together, the router's
  default, which made the slow view's `slot_strobe` setup arc 7.5 ps longer than the
  netlist's timing, and its timing-views check failed on that port. It passes now.

Signed off by run 33:
- RTL and bench: 12 bench runs bit-true to the model, coverage, mutants, gate-level
  simulation of both netlists, equivalence of the layout netlist with synthesis and RTL.
- Layout: placement, grid, routing on M1 to M7, DRC on the default draw of windows, LVS,
  static IR drop under the chip's bump array, and timing in both modes at SS, TT and FF.
- The committed LEF and Liberty views under `views/` equal the rebuilt ones.

Hand-off views, built by `make views` from the final database: GDS, LEF (every signal pin on
its edge, M9 supply pins, M9 open between the straps), Liberty at SS and FF written one
corner a session, the scan netlist with its SPEF, and self-contained SDCs for func and shift
at SS and FF. The chip team's notes are in [doc/integration.rst](doc/integration.rst).

Estimated or not checked:
- Paths through the SRAMs, power and IR drop rest on the SRAM's typical-only view and the
  specification's 4 mW per SRAM, and are estimates.
- DRC ran on draws of 136 windows of the die's 676, all passing: the default one and seeds 2
  to 21 over runs 33 to 38, and the default one and seeds 2 to 15 on run 39's build of the
  same layout. Counted on run 39's build (`make drc-windows`), those 15 draws cover 405
  windows, which hold 98.8% of the 102,946 standard cells. The other 271 windows, 254 of them
  with fewer than 20 cells and 135 half or more over an SRAM, hold 1,226 cells (1.2%, at most
  244 in one window) and were not checked (map in `runs/39/drc_windows.txt`).
- The IR drop assumes the bump array of the integration notes, which is a requirement on the
  chip. Under other feeds the macro misses 3% (run 37, `make ir-feeds`): 4.5 and 4.6% with
  every M9 strap fed at its ends only, 5.4 and 4.7% under pads at twice the pitch, and 14.1
  and 13.4% at three times, one centred placement each.

Open:
- N7 in part: for `A = c (J + I)` the strong direction settles within 8 LSB, 0.92 to 1.08 of
  its inverse; at `c = 1000` it reads 0.94, short of the 5% asked, because a correction below
  half an LSB of the 12-bit `Xm` is lost. Its test stays a listed miss. The exact inverse,
  rounded to nearest in 12 bits, reads the same 0.938 there; an estimate within 5% exists only
  off the nearest rounding, which the update, aiming at the inverse, reaches only by chance.
  A model experiment (`python3 model/n7_row_rounding.py`) that rounds each diagonal after
  adding its row's rounding errors holds 0.993 to 1.007 over 20 sizes, but spoils the weights
  of other covariances (up to 0.988 relative error, against 0.080 with the engine's rule), so
  it is no fix.
- Warm starts of a constant covariance settle a few percent below the inverse: the row-sum
  bound of the warm-start test is loose in 16 dimensions and scales starts that converge.
  Over the 36 constant covariances of `model/n7_row_rounding.py` the weights err by 0.024 on
  average and 0.080 at most against the exact inverse of `Am`.
- N6 in part: the amplitude no longer depends on the sample count where counts differ by a
  power of two (bit for bit). For other counts the 11-bit reciprocal moves `Am` by one LSB;
  on a rank-deficient covariance that moves the outputs by 0.12 dB after 6 slots and 0.20 dB
  after 20 (`model/test_model.py`, within its 0.25 dB). The sensitivity remains: in the model
  a 16-bit reciprocal moves other entries and leaves 1.37 dB; a 21-bit one removes the
  spread there.
- Mutants: sign-off's check passes at 26 of 30 (its bar) and 15 of 20 in control logic. Its
  nine survivors in run 33 (20, 24, 26 and 29 in the draw over all modules, 94, 96, 103, 104
  and 107 in control logic) are the nine that are proved to change no output
  (`make -C tests/mutants proofs`, 37 of 37 as expected, run again on the RTL of release 1.1 after run 33
  and after run 35, as was `make -C tests/formal proofs`, 3 of 3): 24 and 26 under a bound on
  the lanes' sums argued by hand, and 29, 94, 96 and 104 with one step each read from the RTL
  and, for 29 and 94, `scan_en` held at 0 (tb/README.rst, section Surviving mutants).
- The bench's twelve runs take 36.1 of the 40 s that sign-off allows them in run 33, 31.3 s
  in run 34, 22.8, 24.0 and 20.1 s in runs 35, 36 and 38 on another machine, and 32.4 s in
  run 39 on a third, so the margin depends on the machine and its load.
- In RTL simulation the late reset entry (edge 3) is never produced; the bench allows it.

## After release 1.1

The head of `main` changes no RTL, constraint, view, CI step or bench code against release 1.1.
Its flow and report scripts read the kit's LEFs and Liberty files through one script
(`flow/kit.tcl`), and the M9 strap geometry is given once in `flow/config.mk` for the power
grid, the SRAM placement and the feed-point generator (commit 4f72d87). Rebuilt from a clean
checkout, that commit gives release 1.1's layout exactly: the databases, DEF, netlists, views,
hand-off SDCs and reports are equal byte for byte, and the GDS equal by KLayout's layout
comparison. Run 34 (`runs/34-kit-scripts-signoff.rst`) ran `make signoff` on commit 4f72d87 in
a fresh clone with an empty `build/`: **SIGNOFF PASS**, nothing pending, every own check
passed, and every sign-off figure equal to run 33's except the bench's simulation time (31.3
s). Run 35 (`runs/35-rebuild-signoff.rst`) did the same on commit f07fbe4, on a new machine
with none of the earlier builds at hand: **SIGNOFF PASS**, every own check passed, the
committed views, congestion map and picture came out again, and every figure of the targets
table but the bench time (22.8 s) came out as in run 33. Commit 945e44a then read each corner's
Liberty files through one procedure of `flow/kit.tcl`; run 36 (`runs/36-kit-libs-signoff.rst`)
ran `make signoff` on it in a fresh clone: **SIGNOFF PASS**, every own check passed, its build
equal to run 35's byte for byte (GDS by layout comparison), and every figure of its report but
the bench time (24.0 s) equal to run 35's. Run 37 (`runs/37-ir-feeds.rst`) ran sign-off's ir
check on run 36's build under three feeds other than the requested bump array (`make
ir-feeds`). Run 38 (`runs/38-head-signoff.rst`) ran `make signoff` in a fresh clone of commit
7e07710, which adds that target: **SIGNOFF PASS**, every own check passed, its build equal to
run 36's (GDS by layout comparison), and every figure but the bench time (20.1 s) equal to run
36's. Run 39 (`runs/39-head-signoff.rst`) ran `make signoff` in a fresh clone of commit
e7c5500, which adds `make drc-windows` to it, on another machine with no earlier build:
**SIGNOFF PASS**, every own check passed, the committed views, congestion map and picture came
out again, every figure of the targets table but the bench time (32.4 s) came out as in run 33,
and the windows of 15 passed DRC draws were counted. The head also adds model tests on cases N6
and N7, judges the N7 experiment on random covariances as well (`model/`), writes the README's
picture without PNG time stamps so that it rebuilds byte for byte, and adds run records and
documentation.

Continuous integration (`bash .ci/run`) passed at commit e7c5500 on the machine of run 39 (10
of 10 steps, 17 minutes, from a clean clone with an empty HOME), as it had at 40b68de on the
machine of run 35 (10 minutes), at 5aa4d57 (10 minutes), at d90fa1a and 2521f45 (11 minutes
each), at f1fda87 (46 minutes beside four DRC runs), and at commits 122c303, e9e9a2b, 628d7c3
and 84ec5c8 after release 1.1.

## Targets and results

Every figure is from run 33 (`make signoff` at commit 0bf9241, release 1.1) unless another
run is named. Runs 34 (`make signoff` at commit 4f72d87, the same layout), 35 (at commit
f07fbe4, rebuilt on a new machine), 36 (at commit 945e44a, the same layout as run 35), 38
(at commit 7e07710, the same layout again) and 39 (at commit e7c5500, rebuilt on another
machine) gave every one of them again but the bench time.
Other runs are in `runs/`.

| target | limit | measured | source |
|---|---|---|---|
| functional clock at SS (0.63 V, 100 C) | 1,228.8 MHz, setup slack >= 0 | +21.5 ps | sign-off `slack` |
| hold at SS, TT and FF | >= 0 | +10.0 ps (FF) | sign-off `slack` |
| scan shift clock | 200 MHz | +2.544 ns setup | sign-off `slack` |
| uncertainty and derates | 24 ps setup, 8 ps hold, 5% OCV, 10% on SRAMs | applied, `sdc` passes | sign-off `sdc` |
| port budgets | 285 ps (input stream), 325 ps (output stream), 445 ps (strobe and south ports) | `sdc` and `clocks` pass; port skew 10.6 ps at SS (limit 40.7 ps) | sign-off `clocks` |
| slew, capacitance, fanout | Liberty and SDC limits | `electrical` passes | sign-off `electrical` |
| clock slew | 60 ps at sign-off; the project holds 54 ps | 30.9 ps at TT (sign-off); 46.4 ps worst at SS, none over 54 ps | sign-off `clocks`, `make clock-report` |
| outline | near-square, aspect at most 1.2 | 253.26 um core, 257.58 um die, aspect 1.0; `goals` pass | sign-off `placement` |
| starting utilization | 48% | 48.00% at the floorplan, 50.1% routed | floorplan log, `make clock-report` |
| routing layers | signals M1 to M7, power M8 and M9 | `routing` passes, no net above M7 | sign-off `routing` |
| DRC | no class of error beyond a stock block's | passes on the default draw of 136 windows of 676 and on seeds 2 to 9 (136 each; seeds 4 to 9 after the run); seeds 10 to 21 pass too, after runs 35 and 38. Run 39: the default draw and seeds 2 to 15 pass and cover 405 windows with 98.8% of the standard cells; 271 windows with 1.2% not checked | sign-off `drc`, `make drc-seeds`, `make drc-windows` |
| LVS | clean | passes | sign-off `lvs` |
| static IR drop | at most 3% per rail, 4 mW per SRAM | VDD 1.19%, VSS 1.55% (estimate, under the bump array of doc/integration.rst) | sign-off `ir` |
| SLVT share | at most 35% of cells | 21.6% (22,209 of 102,946) | `make vt-share` |
| 24-PRB slot workload | at most 102,400 cycles, bit-true | 77,195 cycles | sign-off `bench` (`bench_slot24_cycles`) |
| apply latency | at most 29 cycles | 27 cycles | sign-off `bench` (`bench_max_latency_cycles`) |
| full 144-PRB slot | about 420,000 of 614,400 cycles | 442,060 cycles (71.9%), bit-true | `scripts/slot_cycles.py` |
| size | 100,000 cells planned at most; about 50,000 placed in the plan | 87,290 at synthesis, 102,946 placed | sign-off `size`, `placement` |
| bench on RTL | every run passes, bit-true | 12 of 12 | sign-off `bench` |
| coverage | 90% of lines and branches | 99.2% lines, 97.8% branches | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, 15 of 20; the survivors proved (see Open) | sign-off `mutants` |
| gate-level simulation | every run on both netlists, 4 starts | 24 of 24 | sign-off `gatesim` |
| equivalence | layout netlist equal to synthesis and RTL | `equiv` and `rtl` pass | sign-off |
| scan | 16 chains, full scan | 16 chains of 1,090 or 1,091, shift test passes | `make -C tests/scan scan` |
| no unknown control output after reset | four-state simulation | passes | `make -C tb xprop` |
| reset assertion reaches no port, clock-gate enable or data input unsynchronized | the project's own query of the placed netlist | passes | `make reset-paths` |
| clock insertion delay and skew | measured by the project | registers 269.2 to 292.1 ps at SS (skew 22.9 ps), 153.5 to 169.2 ps at FF; SRAM pins -60.6 to +2.1 ps from the registers' mean at SS, against the stated 50 ps early (staging), 20 ps early (inverse, weights) and at the mean (covariance) | `make clock-report` |
| operand-network timing | routed, per path group, sign-off's parasitics | setup at SS: SRAM read +392.0 ps, lane operand +104.1 ps, write-back +200.6 ps; hold at FF: +133.2, +17.1 and +25.1 ps | `make opnet-timing`, excerpt in `runs/33-release-signoff.rst` |
| hand-off SDC and timing views | self-contained, equal to the project's constraints | hand-off SDCs: every port slack equal within 0.0005 ps in both modes at SS and FF. Views: every port within 0.75 ps for setup at SS and 0.72 ps for hold at FF (limit 5 ps) | `make sdc-check`, `make views-check` |

## Documents

| document | contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | the specification: arithmetic, units, memories, passes, cycle budget, clocking, timing budgets |
| [doc/interface.rst](doc/interface.rst) | ports, beat formats, configuration, ordering and reset, as seen from outside |
| [doc/integration.rst](doc/integration.rst) | hand-off views, pins, clock, reset, scan, power feed, Vt mix and IR drop |
| [doc/design_review.rst](doc/design_review.rst) | the review of the plan and the test or run that covers each finding |
| [tb/README.rst](tb/README.rst) | the testbench runs and what each covers, and the proofs of surviving mutants |
| [tests/scan/README.rst](tests/scan/README.rst) | the scan shift test through every chain |
| [runs/README.rst](runs/README.rst) | the table of layout runs and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | the synthesis, place-and-route, simulation and equivalence tools, their versions and which step each runs |

## Building

The project needs the installed ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, Yosys, Verilator, KLayout, Python 3, the tools listed in
[tools/README.rst](tools/README.rst), and the machine's `signoff` command, which is the
project's sign-off. `build/` may be a link to a folder outside the checkout.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: model self-tests, regenerated cases, unit tests, lock, four-state reset check, sign-off of the design, bench, coverage and mutants, the flow through global placement with the floorplan check, early sign-off and equivalence proof, the reset path check and the scan shift test on the placed netlist |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`, `eco` | the layout flow stage by stage, each from the saved database of the stage before it |
| `make views` | the hand-off views: GDS, LEF, Liberty at SS and FF, netlist, SPEF, and self-contained SDCs for func and shift at SS and FF |
| `make views-update` | copies the LEF and both Liberty views of the last `make views` into `views/` |
| `make sdc-check`, `make views-check` | the hand-off SDCs against the project's constraints, and the Liberty views against the netlist and SPEF in a wrapper that registers every port |
| `make clock-report`, `make opnet-timing`, `make congestion-map`, `make picture` | the clock report by sink kind, the operand-network report by path group, the global-route congestion map and the layout picture by unit |
| `make reset-paths` | the structural check that reset assertion passes two synchronizer stages before it reaches anything |
| `make -C tests/mutants proofs` | the equivalence proofs of the surviving mutants |
| `make signoff` | everything from a clean checkout to GDS, ECO included, then the whole sign-off with the release bars, the operand-network report on sign-off's parasitics, DRC on seeds 2 and 3 (`make drc-seeds`) with the windows covered (`make drc-windows`) and the project's own checks (full slot, four-state reset check, scan shift, SLVT share, reset paths, hand-off SDC and views checks, clock report, picture and congestion map) |
| `make drc-windows` | the union of the DRC windows that the passed draws in `build/` covered on one GDS, with a map and what the windows left out hold |
| `make ir-feeds` | sign-off's IR drop on the built design under three feeds other than the requested bump array: the strap ends only, and pads at twice and three times the pitch (run 37) |
| `make signoff-record` | renews `runs/signoff.csv` from the built design in a sign-off run of its own (`RECORD_ONLY=` limits it to the checks that give figures) |
| `make -C tb bench` | the twelve testbench runs (`SIM=four_state` for the four-state simulator) |
| `python3 scripts/slot_cycles.py` | the full 144-PRB slot on the RTL, bit-true, with its cycle count |
| `make -C tests/formal proofs` | the proof that the stage never pushes a group length into its full FIFO, with its control on the earlier stall rule, and the proof that the sequencer issues no covariance read in the cycles of an accumulation pass's write-backs, with its control on a start rule without the port |
| `make -C tests/scan scan` | the scan shift test through all 16 chains of the final netlist |
