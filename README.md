# mmse_engine

`mmse_engine` is the uplink MMSE combining engine of a 64T64R massive-MIMO radio unit: one
flat ASAP7 hard macro with one clock at 1,228.8 MHz, six `fakeram7_256x256` SRAMs and an
eight-lane complex multiply-accumulate array. It takes the 16 beams of each resource element
after the spatial DFT, gathers the covariance of every 12-PRB subband from the DMRS and SRS
symbols, refines a per-subband inverse with two warm-started Newton-Schulz iterations in
every slot, forms MMSE weights from the channel estimates and combines every data RE into up
to 8 layers, bit-true to the reference model in `model/`.

![Layout of mmse_engine: cells coloured by unit, staging SRAMs on the west edge, covariance pair north, inverse and weight pair south, lanes in the centre, normalize unit east](doc/layout.png)

The picture shows the final layout of run 44 (`make doc-picture`, halved), 257.58 um square,
with the power grid hidden and the cells coloured by unit. Its global-route congestion map is
in `runs/44/congestion.png`.

## Status

**The design at commit 3aab645 is signed off by run 44** (`runs/44-warm-start-limit-signoff.rst`):
`make signoff THREADS=8` in a fresh clone of that commit with an empty `build/` rebuilt the
design from RTL to GDS, wrote every hand-off view, ran the whole sign-off with the release bars
in modes func and shift at every corner, and ran the project's own checks. The verdict is
**SIGNOFF PASS**, with nothing on either pending list. Every own check passed; the full slot
passed as a listed miss (Open). The commits after 3aab645 change documents, the model's tests
(a listed miss on constant covariances, Open) and a model script
(`model/n6_slot_spread.py`), none of which `make signoff` runs.

Against release 1.1 (commit 0bf9241, run 33), the head changes the RTL, the model and the
shift-mode constraints for four faults of release 1.1 and one of the scaled warm start that
fixed the first of them (rows I8 to I12 of
[doc/design_review.rst](doc/design_review.rst); the Specification, section Changes after the
RTL freeze):
- A warm start whose `T` has an eigenvalue of 2 or more diverges, and the old test looked only
  at the diagonal of `Tm`: at 20 dB per beam, 23 of 84 settled slots of six channel draws
  erred in more than 5% of QPSK decisions. A kept warm start is now scaled by the largest of
  1, 7/8, 3/4, 5/8, 1/2 and so on that brings the largest row sum of `T` below a limit
  (commits 84c0f38 and 249456e, with a limit of 2 that I12 below lowered to 1.5), and the
  model test holds every settled slot to 5%.
- The accumulation passes of a subband waited a 20-cycle drain each; they now start back to
  back (commits 6c4f2c4 and 6c68af0). Six 144-PRB DMRS symbols at full rate take 98,278
  cycles to the next data RE instead of 122,450, and the full slot 442,060 cycles instead of
  450,122 (the bench and `scripts/slot_cycles.py` at those commits).
- Shift mode held `scan_en` by case analysis, so its paths to the SE pins were timed in no
  mode. It is now free in shift mode and timed against its 2.0 ns port budget (commit a1828bf).
- The full slot is held to the requirements' "about 420,000 cycles", read as at most 5% above
  (441,000), and misses it (Open).
- The scaled warm start kept an eigenvalue of `T` at or just below 2 where the row sum of
  `Tm` is tight, as for a user equally strong on every beam. After a power step of such a
  user, two iterations left `T` on the user's direction at -0.14 and the rounding held it at
  -0.11, so every decision for that user was inverted (review row I12). The start is now
  scaled until `sigma (L + 16) <= 1536`, so that every eigenvalue of the scaled `T` is 1.5 or
  below (commit 4919e8f), and the user's direction settles at 0.79 of its inverse, within the
  rounding of `Xm`. The bench run `interferer` ends with two such power steps, and a model
  test sweeps 162 of them.

The layout is made from RTL in one pass of the flow, its scripted ECO stage (`flow/eco.tcl`)
included. No other ECO script or metal patch is needed for it or kept in the tree.

Signed off by run 44:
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
  and 3 in run 44, and seeds 4 to 8 on its build after it. Counted by `make drc-windows`,
  the 8 draws cover 375 windows, which hold 96.7% of the 110,643 standard cells. The other
  301 windows, 265 of them with fewer than 20 cells and 153 half or more over an SRAM, hold
  3,695 cells (3.3%, at most 410 in one window) and were not checked (map in
  `runs/44/drc_windows.txt`). Seeds 9 to 11, which run 42's layout had, were not run.
- The IR drop assumes the bump array of the integration notes, which is a requirement on the
  chip. Under other feeds the macro misses 3% (`make ir-feeds` on run 44's build): 4.70 and
  4.59% with every M9 strap fed at its ends only, 5.77 and 4.82% under pads at twice the
  pitch, and 14.45 and 14.14% at three times, one centred placement each.
- The RTL equivalence check compared 805 of 55,922 points over 20,000 random cycles rather
  than by proof, and both equivalence checks held `scan_en` at 0. LVS traced metal and vias
  to the cells' pins; the kit has no device extraction deck.

Open:
- Full slot: 442,060 cycles for a 144-PRB slot with 12 data symbols and 8 layers, bit-true
  (`python3 scripts/slot_cycles.py`, run 44), against the requirements' about 420,000,
  read as at most 441,000, which it misses by 0.2%. Where the warm start is scaled in every
  subband, the repeated `T` adds 9,216 cycles to the Specification's count of 417,012, and the
  starts, preload reads and drains of the passes add about 16,000 (section Throughput). The
  check passes it as a listed miss and fails if the slot meets the limit while listed.
- N7 in part: for `R = c (J + I)` from one sample and `lambda` of `c / 100`, the strong
  direction settles within 8 LSB, 0.92 to 1.08 of its inverse; at `c = 1000` it reads 0.94,
  short of the 5% asked, because a correction below half an LSB of the 12-bit `Xm` is lost.
  Its test stays a listed miss. The exact inverse, rounded to nearest in 12 bits, reads the
  same 0.938 there; an estimate within 5% exists only off the nearest rounding, which the
  update, aiming at the inverse, reaches only by chance. A model experiment
  (`python3 model/n7_row_rounding.py`) that rounds each diagonal after adding its row's
  rounding errors holds 0.993 to 1.007 over 20 sizes. It was set aside because it spoiled the
  weights of other covariances under the former warm-start limit of 2 (up to 0.988 relative
  error, against 0.080). Under the present limit it errs by 0.278 at most against the
  engine's 0.298, so that reason no longer holds; the rule is not in the RTL.
- Warm starts of a constant covariance settle below the inverse: the row-sum bound of the
  warm-start test is loose in 16 dimensions and scales starts that converge. Over the 36
  constant covariances of `model/n7_row_rounding.py` the weights err by 0.077 on average and
  0.298 at most against the exact inverse of `Am` after 10 slots (0.024 and 0.080 with the
  former limit of 2).
- The stored estimate of a constant covariance does not stay positive definite over many
  slots. Where its eigenvalues span 26 to 30 dB, the strong directions of `A` rest on one or
  two LSBs of `Xm` and move by about their own size from slot to slot. In 5 of the 36
  covariances above an eigenvalue of `T` falls below 0 in some slot from 10 to 30, which
  inverts that direction of the weights until it grows back (4 of 36 with the former limit).
  The model test `test_constant_covariance_estimate_stays_positive_definite` is a listed miss.
- A direction whose exact inverse rests on about the rounding of `Xm` (a row sum near 8 LSB,
  as for `R = 56 s^2 J + 14 s^2 I`) is mostly rounding, and can come out inverted under any
  limit of the warm start. The model test of power steps leaves such users out of its grid.
- N6 in part: the amplitude no longer depends on the sample count where counts differ by a
  power of two (bit for bit). For other counts the 11-bit reciprocal moves `Am` by one LSB;
  on a rank-deficient covariance that moves the outputs by 0.03 dB after 6 slots and 0.85 dB
  after 20 (`model/test_model.py`). The test after 20 slots, held to 0.25 dB, is a listed
  miss: the output power of that scene wanders by tenths of a dB from slot to slot under
  either limit of the warm start (0.15 to 0.85 dB of spread at 10 to 40 slots now, 0.04 to
  0.44 dB with the former limit, `python3 model/n6_slot_spread.py`), so its 0.20 dB under the
  former limit was a draw. In the
  model a 16-bit reciprocal moves other entries and leaves 0.77 dB; a 21-bit one removes the
  spread there.
- Mutants: sign-off's check passes at 26 of 30 (its bar) and 15 of 20 in control logic (bar
  14). Its nine survivors in run 44 (20, 24, 27 and 30 in the draw over all modules, 93, 95,
  103, 104 and 108 in control logic) are the nine that `make -C tests/mutants proofs` proves
  to change no output (37 of 37 proofs and controls as expected on the RTL of run 44): 24
  and 27 under a bound on the lanes' sums argued by hand, and 30, 93, 95 and 104 with one step
  each read from the RTL, 30 and 93 with `scan_en` held at 0 (tb/README.rst, section
  Surviving mutants).
- The bench's twelve runs took 29.0 s in run 44, and 41 s in run 43 beside another layout run;
  the sign-off tool asks for under 40 s, since gate-level simulation and mutants repeat them,
  and notes a longer bench without failing it. The two power steps added to the interferer
  run more than doubled its simulated time (227 to 525 us).
- In RTL simulation the late reset entry (edge 3) is never produced; the bench allows it.
- The starting utilization is 48.80% with the current RTL on the outline fixed at 48.00% for
  the netlist of the RTL with the review fixes; the outline stays fixed after the RTL freeze.

Continuous integration (`bash .ci/run`) passed at commit 14136e1 in a fresh clone with an
empty HOME, 10 of 10 steps in 17 minutes on the machine of run 44; the commit after it
changes the README only. It had passed at 7963931 and 9a6be7d as well.

## Release 1.1

**Release 1.1 is commit 0bf9241**, signed off by run 33 (`runs/33-release-signoff.rst`) with
`make signoff` in a fresh clone: SIGNOFF PASS, nothing pending. It carries the faults of
review rows I8 to I11 that the head fixes (Status, above), and its figures are in run 33's
record. Runs 34 to 39 signed off later heads with the same layout.

## Targets and results

Every figure is from run 44 (`make signoff` at commit 3aab645) unless another run is named.
Other runs are in `runs/`.

| target | limit | measured | source |
|---|---|---|---|
| functional clock at SS (0.63 V, 100 C) | 1,228.8 MHz, setup slack >= 0 | +13.6 ps | sign-off `slack` |
| hold at SS, TT and FF | >= 0 | +9.5 ps (FF) | sign-off `slack` |
| scan shift clock | 200 MHz | +1.829 ns setup (`scan_en` to an SE pin at SS) | sign-off `slack` |
| uncertainty and derates | 24 ps setup, 8 ps hold, 5% OCV, 10% on SRAMs | applied, `sdc` passes | sign-off `sdc` |
| port budgets | 285 ps (input stream), 325 ps (output stream), 445 ps (strobe and south ports); 2.0 ns every port in shift | `sdc` and `clocks` pass; port skew 9.0 ps at SS (limit 40.7 ps); `scan_en` reaches its latest SE pin 952.1 ps after the port at SS | sign-off `clocks`, `make scan-enable-delay` |
| slew, capacitance, fanout | Liberty and SDC limits | `electrical` passes | sign-off `electrical` |
| clock slew | 60 ps at sign-off; the project holds 54 ps | 29.0 ps at TT (sign-off); 49.0 ps worst at SS, none over 54 ps | sign-off `clocks`, `make clock-report` |
| outline | near-square, aspect at most 1.2 | 253.26 um core, 257.58 um die, aspect 1.0; `goals` pass | sign-off `placement` |
| starting utilization | 48% | 48.80% at the floorplan, on the outline fixed at 48.00% for the netlist of the RTL freeze's review fixes; 51.6% routed | floorplan log, `make clock-report` |
| routing layers | signals M1 to M7, power M8 and M9 | `routing` passes, no net above M7 | sign-off `routing` |
| DRC | no class of error beyond a stock block's | passes on the default draw of 136 windows of 676 and on seeds 2 and 3 (88,702, 93,175 and 90,652 stock markers); seeds 4 to 8 pass after the run. The 8 draws cover 375 windows with 96.7% of the standard cells; 301 windows with 3.3% not checked | sign-off `drc`, `make drc-seeds`, `make drc-windows` |
| LVS | clean | passes | sign-off `lvs` |
| static IR drop | at most 3% per rail, 4 mW per SRAM | VDD 1.25%, VSS 1.34% (estimate, under the bump array of doc/integration.rst) | sign-off `ir` |
| SLVT share | at most 35% of cells | 11.2% (12,345 of 110,643) | `make vt-share` |
| 24-PRB slot workload | at most 102,400 cycles, bit-true | 77,195 cycles | sign-off `bench` (`bench_slot24_cycles`) |
| apply latency | at most 29 cycles | 27 cycles | sign-off `bench` (`bench_max_latency_cycles`) |
| full 144-PRB slot | about 420,000 of 614,400 cycles, read as at most 441,000 | **missed**: 442,060 cycles (71.9%), bit-true; a listed miss (Open) | `scripts/slot_cycles.py` |
| size | 100,000 cells planned at most; about 50,000 placed in the plan | 89,799 at synthesis, 110,643 placed | sign-off `size`, `placement` |
| bench on RTL | every run passes, bit-true | 12 of 12 | sign-off `bench` |
| coverage | 90% of lines and branches | 99.3% lines, 98.0% branches | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, 15 of 20; the survivors proved (see Open) | sign-off `mutants` |
| gate-level simulation | every run on both netlists, 4 starts | 24 of 24 | sign-off `gatesim` |
| equivalence | layout netlist equal to synthesis and RTL | `equiv` and `rtl` pass | sign-off |
| scan | 16 chains, full scan | 16 chains of 1,126, shift test passes | `make -C tests/scan scan` |
| no unknown control output after reset | four-state simulation | passes | `make -C tb xprop` |
| reset assertion reaches no port, clock-gate enable or data input unsynchronized | the project's own query of the placed netlist | passes | `make reset-paths` |
| clock insertion delay and skew | measured by the project | registers 310.9 to 331.5 ps at SS (skew 20.6 ps), 179.2 to 194.3 ps at FF; SRAM pins -49.7 to +5.3 ps from the registers' mean at SS, against the stated 50 ps early (staging), 20 ps early (inverse, weights) and at the mean (covariance) | `make clock-report` |
| operand-network timing | routed, per path group, sign-off's parasitics | setup at SS: SRAM read +392.8 ps, lane operand +72.8 ps, write-back +172.6 ps; hold at FF: +132.5, +18.9 and +17.9 ps | `make opnet-timing`, excerpt in `runs/44-warm-start-limit-signoff.rst` |
| hand-off SDC and timing views | self-contained, equal to the project's constraints | hand-off SDCs: every port slack equal within 0.0005 ps in both modes at SS and FF, and every port timed in shift. Views: every port within 1.12 ps for setup at SS and 1.05 ps for hold at FF (limit 5 ps) | `make sdc-check`, `make views-check` |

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
| `make sdc-check`, `make views-check` | the hand-off SDCs against the project's constraints (and every port timed in shift mode), and the Liberty views against the netlist and SPEF in a wrapper that registers every port |
| `make scan-enable-delay` | the delay from the `scan_en` pin to the earliest and latest SE pin of the scan flip-flops and clock gates at SS and FF |
| `make clock-report`, `make opnet-timing`, `make congestion-map`, `make picture` | the clock report by sink kind, the operand-network report by path group, the global-route congestion map and the layout picture by unit |
| `make reset-paths` | the structural check that reset assertion passes two synchronizer stages before it reaches anything |
| `make -C tests/mutants proofs` | the equivalence proofs of the surviving mutants |
| `make signoff` | everything from a clean checkout to GDS, ECO included, then the whole sign-off with the release bars, the operand-network report on sign-off's parasitics, DRC on seeds 2 and 3 (`make drc-seeds`) with the windows covered (`make drc-windows`) and the project's own checks (full slot, four-state reset check, scan shift, SLVT share, reset paths, hand-off SDC check, `scan_en` delay, views check, clock report, picture and congestion map) |
| `make drc-windows` | the union of the DRC windows that the passed draws in `build/` covered on one GDS, with a map and what the windows left out hold |
| `make ir-feeds` | sign-off's IR drop on the built design under three feeds other than the requested bump array: the strap ends only, and pads at twice and three times the pitch (run 44's record) |
| `make signoff-record` | renews `runs/signoff.csv` from the built design in a sign-off run of its own (`RECORD_ONLY=` limits it to the checks that give figures) |
| `make -C tb bench` | the twelve testbench runs (`SIM=four_state` for the four-state simulator) |
| `python3 scripts/slot_cycles.py` | the full 144-PRB slot on the RTL, bit-true, with its cycle count |
| `make -C tests/formal proofs` | the proof that the stage never pushes a group length into its full FIFO, with its control on the earlier stall rule, and the proof that the sequencer issues no covariance read in the cycles of an accumulation pass's write-backs, with its control on a start rule without the port |
| `make -C tests/scan scan` | the scan shift test through all 16 chains of the final netlist |
