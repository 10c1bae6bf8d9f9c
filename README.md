# mmse_engine

`mmse_engine` is the uplink MMSE combining engine of a 64T64R massive-MIMO radio unit: one
flat ASAP7 hard macro with one clock at 1,228.8 MHz, six `fakeram7_256x256` SRAMs and an
eight-lane complex multiply-accumulate array. It takes the 16 beams of each resource element
after the spatial DFT, gathers the covariance of every 12-PRB subband from the DMRS and SRS
symbols, refines a per-subband inverse with two warm-started Newton-Schulz iterations in
every slot, forms MMSE weights from the channel estimates and combines every data RE into up
to 8 layers, bit-true to the reference model in `model/`.

![Layout of mmse_engine: cells coloured by unit, staging SRAMs on the west edge, covariance pair north, inverse and weight pair south, lanes in the centre, normalize unit east](doc/layout.png)

The picture shows the final layout of run 54 (`make doc-picture`, halved), 257.58 um square,
with the power grid hidden and the cells coloured by unit; the normalize unit (red) fills the
east side with the test of step b. Its global-route congestion map is in
`runs/51/congestion.png`.

## Status

**The head is not signed off.** Run 54, the release run of `make signoff` at commit 87367a4,
passed 28 of sign-off's checks and failed one, mutants: 25 of 30 caught in the draw over all
modules, against a bar of 26 (`runs/51-fading-signoff.rst`). It ran in a clone that started
with an empty `build/` at commit 9602187 (run 51); the later commits redid only the stages
whose inputs changed (synthesis with the same netlist, and the ECO stage). Gate-level
simulation passed, every figure lay within 2% of `runs/signoff.csv`, and every project check
of the target passed, the full slot as a listed miss. Nine of the ten mutant survivors are
proved to change no output, the tenth is argued, not proved, and one of the nine is a 'tool:'
row in `signoff/pending` (Open). Later commits change documents and the run record only.

The last signed-off design is commit 3aab645, by run 44 (`runs/44-warm-start-limit-signoff.rst`,
SIGNOFF PASS from a fresh clone, nothing pending); its hand-off views are those of that
commit. It has the faults of review rows I13 and I14.

Against release 1.1 (commit 0bf9241, run 33), the head changes the RTL, the model and the
shift-mode constraints for four faults of release 1.1 and three of the scaled warm start that
fixed the first of them (rows I8 to I14 of
[doc/design_review.rst](doc/design_review.rst); the Specification, section Changes after the
RTL freeze):
- A warm start whose `T` has an eigenvalue of 2 or more diverges, and the old test looked only
  at the diagonal of `Tm`: at 20 dB per beam, 23 of 84 settled slots of six channel draws
  erred in more than 5% of QPSK decisions. A kept warm start is now scaled by the largest of
  1, 7/8, 3/4, 5/8, 1/2 and so on that brings a bound on the largest eigenvalue of `T` to 1.5
  (commits 84c0f38 and 249456e, with the bound that I12 and I13 below changed), and the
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
  -0.11, so every decision for that user was inverted (review row I12). The bound now leaves
  every eigenvalue of the scaled `T` at 1.5 or below (commit 4919e8f), and the user's
  direction settles at 0.79 of its inverse, within the rounding of `Xm`. The bench run
  `interferer` ends with two such power steps, and a model test sweeps 162 of them.
- The bound of I12 was the largest row sum of `T`, which on a stationary channel is 4 to 8
  times the largest eigenvalue, since `T` of a settled estimate against a freshly sampled
  covariance is far from normal. It scaled starts in every slot, the estimate never settled,
  and in 24 of 399 draws of four users at 17, 17, 11 and 5 dB a beam a layer erred in more
  than 10% of its decisions where the MMSE combiner erred in 1% or fewer (review row I13).
  Step b now bounds the largest eigenvalue from `tr T` and `tr T^2`, `Tm` has 16 bits, and a
  negative diagonal no longer drops a start (commits 020aa4a to 6271a3f). No draw of 399
  loses a layer. The bench run `columns` ends with two draws of that scene.
- Where a part of `U` saturated, a warm update kept the stored estimate (commit e273d9c). On
  a channel that changes a little every slot (each entry of `H` moved to `0.99 h + 0.14 g`
  a slot) that held in most slots, the weights came from a covariance many slots old, and
  200 draws of 30 slots lost 1,402 layer-slots (review row I14). Step c now scales such an
  iteration further, a level of `sigma` at a time, until `U` fits, and restarts from the
  scaled identity where no level is left (commit 26d1420). The same draws lose 250, and no
  update keeps its estimate (`python3 model/fading_sweep.py` on the models of commits 1554ad1
  and 26d1420). The bench run `columns` ends with two draws of that scene.

The layout is made from RTL in one pass of the flow, its scripted ECO stage (`flow/eco.tcl`)
included. No other ECO script or metal patch is needed for it or kept in the tree.

Checked on the layout of run 54 (commit 87367a4), by sign-off's checks and the project's own
checks of `make signoff`:
- RTL and bench: 12 bench runs bit-true to the model, coverage, gate-level simulation of the
  synthesized and the final netlist (24 runs), equivalence of the layout netlist with
  synthesis and with the RTL, and of the placed netlist with the RTL by the layout flow's
  proof. Mutants fail (Open).
- Layout: placement, grid, routing on M1 to M7, DRC on the default draw of windows and on
  seeds 2 and 3, LVS, static IR drop under the chip's bump array, and timing in both modes at
  SS, TT and FF.
- The committed LEF and Liberty views under `views/` equal the rebuilt ones.

Hand-off views, built by `make views` from the final database: GDS, LEF (every signal pin on
its edge, M9 supply pins, M9 open between the straps), Liberty at SS and FF written one
corner a session, the scan netlist with its SPEF, and self-contained SDCs for func and shift
at SS and FF. The chip team's notes are in [doc/integration.rst](doc/integration.rst).

Estimated or not checked:
- Paths through the SRAMs, power and IR drop rest on the SRAM's typical-only view and the
  specification's 4 mW per SRAM, and are estimates.
- DRC ran on draws of 136 windows of the die's 676, all passing: the default one and seeds 2
  and 3, in run 54. Counted by `make drc-windows`, the 3 draws cover 300 windows, which hold
  68.5% of the 153,129 standard cells; the other 376 windows hold 48,187 cells (31.5%, at
  most 552 in one window) and were not checked (map in `runs/51/drc_windows.txt`). More seeds
  were not run on this layout.
- The IR drop assumes the bump array of the integration notes, which is a requirement on the
  chip. Under other feeds the layout of run 44 missed 3% (`make ir-feeds` on its build): 4.70
  and 4.59% with every M9 strap fed at its ends only, 5.77 and 4.82% under pads at twice the
  pitch, and 14.45 and 14.14% at three times, one centred placement each. Those feeds were
  not run on the present layout.
- The RTL equivalence check compares part of the points over random cycles rather than by
  proof (893 of 72,223 points over 20,000 random cycles in run 54), and both equivalence checks hold `scan_en` at 0. LVS traced metal and vias
  to the cells' pins; the kit has no device extraction deck.

Open:
- Full slot: 442,060 cycles for a 144-PRB slot with 12 data symbols and 8 layers, bit-true
  (`python3 scripts/slot_cycles.py`, run 54), against the requirements' about 420,000,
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
  rounding errors holds 0.993 to 1.007 over 20 sizes, but its weights of the 36 constant
  covariances of that script err by up to 0.657 against the engine's 0.0041. It is not in
  the RTL, and whether it should be is open.
- A direction whose exact inverse rests on about the rounding of `Xm` (a row sum near 8 LSB,
  as for `R = 56 s^2 J + 14 s^2 I`) is mostly rounding, and can come out inverted. The model
  test of power steps leaves such users out of its grid.
- Fading channel: a warm iteration whose `U` saturates is scaled further until `U` fits, so
  no update keeps an old estimate. On the fading scene of `python3 model/fading_sweep.py`
  (model of commit 26d1420, correlation 0.99 a slot) 200 draws of 30 slots still lose 250 of 16,000 layer-slots from
  slot 10 on, 514 of 24,000 over 40 slots, and 21 at a correlation of 0.95. Where the levels
  climb over several slots, a direction that rests on a few LSBs of `Xm` can come out
  inverted until the start is dropped, and strong users lose layers there too (draw 4, slots
  13 to 19). Two thirds of the updates there take further levels, up to 14 in one update
  (10,752 cycles). The full slot is measured without them; with 14 in every subband it would
  take 129,024 cycles more, within the 614,400-cycle slot. Neither the loss nor that time
  was tried on other scenes. Sign-off's coverage shows that no bench run reaches the restart
  after the last level (the branch on `u_restart` in `rtl/mmse_seq.sv`), so that path is
  checked against the model by no bench run. The sweeps do not count how often it is taken.
- N6 in part: the amplitude no longer depends on the sample count where counts differ by a
  power of two (bit for bit). For other counts the 11-bit reciprocal moves `Am` by one LSB;
  on a rank-deficient covariance that moves the outputs by 0.12 dB after 6 slots and 0.42 dB
  after 20 (`model/test_model.py`). The test after 20 slots, held to 0.25 dB, is a listed
  miss: the output power of that scene wanders by tenths of a dB from slot to slot (0.09 to
  0.68 dB of spread at 10 to 40 slots, `python3 model/n6_slot_spread.py`). In the model a
  16-bit reciprocal moves other entries and leaves 0.11 dB; a 21-bit one removes the spread
  there.
- Starting utilization: the test of step b added 36,000 cells (124,485 at synthesis in run 51
  against 89,805 in run 44), so the outline fixed at the RTL freeze starts at 57.17% against
  the 48% asked. The flow closes on it (Targets). The products and carry-save sums of
  `tr T^2` could share multipliers across the 16 cycles of a row, at the cost of a longer
  test for the last row; that was not tried.
- Static IR drop rose with the test of step b to 2.08% on VDD and 1.84% on VSS (1.25% and
  1.34% in run 44), which leaves the chip 0.92% of the 3% per rail.
- Mutants: sign-off's check catches 25 of 30 in the draw over all modules (bar 26) and 15 of
  20 in control logic (bar 14), in run 54 as in the draw at commit 6271a3f. Nine of its ten
  survivors have the sites and changes of the earlier draw's nine survivors, which
  `make -C tests/mutants proofs` proves to change no output on the present RTL (tb/README.rst,
  section Surviving mutants; the proof of m108 needed a further assertion after the change of
  step c). One of them reads an array entry that does not exist, which the check's simulator
  never returns as zero; it stands in `signoff/pending` as a 'tool:' row, and without it 25 of
  29 are caught. The tenth, a bit of the room of level 5 in the test of step b, changes no
  decision unless the rounding of every part of `Tm` comes within 1,024 of its worst case at
  once while levels 0 to 4 fail; that is argued, not proved. Sign-off's `patience` setting
  does not lengthen the check's proofs, which kept their 20 s limit in a trial run at
  `patience = 10` and gave the same survivors.
- The bench's twelve runs took 136 s in all in run 54, against 29.0 s in run 44. The columns
  run, which ends with the stationary and fading draws, took 26.3 s alone on one thread
  (`make -C tb run-columns` at commit 2cc93da). The
  sign-off tool asks for under 40 s, since gate-level simulation and mutants repeat the runs,
  and notes a longer bench without failing it.
- In RTL simulation the late reset entry (edge 3) is never produced; the bench allows it.

Continuous integration (`bash .ci/run`) passed as a whole at commit 87367a4 in a fresh clone
with an empty HOME: 10 of 10 steps in 49 minutes, beside the project checks of run 54. The
model tests gave 41 of 43 with the 2 listed misses, sign-off's function checks read OPEN on
the mutants row, and the flow step proved the placed netlist equal to the RTL.

## Release 1.1

**Release 1.1 is commit 0bf9241**, signed off by run 33 (`runs/33-release-signoff.rst`) with
`make signoff` in a fresh clone: SIGNOFF PASS, nothing pending. It carries the faults of
review rows I8 to I11 that the head fixes (Status, above), and its figures are in run 33's
record. Runs 34 to 39 signed off later heads with the same layout.

## Targets and results

Every figure is from the layout of run 54 (commit 87367a4), by sign-off and the project's own
checks of its `make signoff`, unless another run is named. Other runs are in `runs/`.

| target | limit | measured | source |
|---|---|---|---|
| functional clock at SS (0.63 V, 100 C) | 1,228.8 MHz, setup slack >= 0 | +15.8 ps (`u_norm.trace_second` to `u_norm.spread`) | sign-off `slack` |
| hold at SS, TT and FF | >= 0 | +10.2 ps (FF, func and shift) | sign-off `slack` |
| scan shift clock | 200 MHz | +1.406 ns setup at SS | sign-off `slack` |
| uncertainty and derates | 24 ps setup, 8 ps hold, 5% OCV, 10% on SRAMs | applied, `sdc` passes | sign-off `sdc` |
| port budgets | 285 ps (input stream), 325 ps (output stream), 445 ps (strobe and south ports); 2.0 ns every port in shift | `sdc` passes; `scan_en` reaches its latest SE pin 1,403.4 ps after the port at SS; port skew 8.9 ps at SS (limit 40.7 ps) | sign-off `clocks`, `make scan-enable-delay` |
| slew, capacitance, fanout | Liberty and SDC limits | `electrical` passes | sign-off `electrical` |
| clock slew | 60 ps at sign-off; the project holds 54 ps | 31.8 ps at TT (sign-off); 46.0 ps worst at SS, none over 54 ps | sign-off `clocks`, `make clock-report` |
| outline | near-square, aspect at most 1.2 | 253.26 um core, 257.58 um die, aspect 1.0; `goals` pass | sign-off `placement`, `goals` |
| starting utilization | 48% | **missed**: 57.17% at the floorplan on the outline fixed at the RTL freeze (Open) | floorplan log |
| routing layers | signals M1 to M7, power M8 and M9 | `routing` passes, no net above M7 | sign-off `routing` |
| DRC | no class of error beyond a stock block's | passes on the default draw of 136 windows of 676 and on seeds 2 and 3, with 94,835, 92,669 and 93,810 stock markers; the 3 draws cover 300 windows with 68.5% of the standard cells | sign-off `drc`, `make drc-seeds`, `make drc-windows` |
| LVS | clean | passes | sign-off `lvs` |
| static IR drop | at most 3% per rail, 4 mW per SRAM | VDD 2.08%, VSS 1.84% (estimate, under the bump array of doc/integration.rst) | sign-off `ir` |
| SLVT share | at most 35% of cells | 26.4% (40,453 of 153,129) | `make vt-share` |
| 24-PRB slot workload | at most 102,400 cycles, bit-true | 77,195 cycles | sign-off `bench` (`bench_slot24_cycles`) |
| apply latency | at most 29 cycles | 27 cycles | sign-off `bench` (`bench_max_latency_cycles`) |
| full 144-PRB slot | about 420,000 of 614,400 cycles, read as at most 441,000 | **missed**: 442,060 cycles (71.9%), bit-true; a listed miss (Open) | `scripts/slot_cycles.py` |
| size | 100,000 cells planned at most; about 50,000 placed in the plan | 124,485 at synthesis, 153,129 standard cells in the final layout (`make vt-share`) | sign-off `size`, `placement` |
| bench on RTL | every run passes, bit-true | 12 of 12 | sign-off `bench` |
| coverage | 90% of lines and branches | 98.8% lines, 97.6% branches; the bench does not reach the restart after the last level of step c (Open) | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control logic | **fails**: 25 of 30, 15 of 20; the survivors proved or argued, one a 'tool:' row (Open) | sign-off `mutants` |
| gate-level simulation | every run on both netlists, 4 starts | 24 of 24 pass | sign-off `gatesim` |
| equivalence | layout netlist equal to synthesis and RTL | `equiv` and `rtl` pass (`rtl` with 893 of 72,223 points by random cycles); `make equiv` proves the placed netlist equal to the RTL (CI at commit 87367a4) | sign-off, `make equiv` |
| scan | 16 chains, full scan | 16 chains of 1,476, shift test passes | `make -C tests/scan scan` |
| no unknown control output after reset | four-state simulation | passes | `make -C tb xprop` |
| reset assertion reaches no port, clock-gate enable or data input unsynchronized | the project's own query of the placed netlist | passes | `make reset-paths` |
| clock insertion delay and skew | measured by the project | registers 305.1 to 323.7 ps at SS (skew 18.5 ps), 174.2 to 194.4 ps at FF; SRAM pins -49.7 to +1.8 ps from the registers' mean at SS, against the stated 50 ps early (staging), 20 ps early (inverse, weights) and at the mean (covariance) | `make clock-report` |
| operand-network timing | routed, per path group, sign-off's parasitics | setup at SS: SRAM read +436.9 ps, lane operand +77.0 ps, write-back +160.7 ps; hold at FF: +124.7, +19.7 and +20.7 ps | `make opnet-timing` |
| hand-off SDC and timing views | self-contained, equal to the project's constraints | hand-off SDCs: every port slack equal within 0.0005 ps in both modes at SS and FF, and every port timed in shift. Views: every port within 0.97 ps for setup at SS and 0.90 ps for hold at FF (limit 5 ps) | `make sdc-check`, `make views-check` |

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
