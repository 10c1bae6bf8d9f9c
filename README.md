# mmse_engine

`mmse_engine` is the uplink MMSE combining engine of a 64T64R massive-MIMO radio unit: one
flat ASAP7 hard macro with one clock at 1,228.8 MHz, six `fakeram7_256x256` SRAMs and an
eight-lane complex multiply-accumulate array. It takes the 16 beams of each resource element
after the spatial DFT, gathers the covariance of every 12-PRB subband from the DMRS and SRS
symbols, refines a per-subband inverse with two warm-started Newton-Schulz iterations in
every slot, forms MMSE weights from the channel estimates and combines every data RE into up
to 8 layers, bit-true to the reference model in `model/`.

![Layout of mmse_engine: cells coloured by unit, staging SRAMs on the west edge, covariance pair north, inverse and weight pair south, lanes in the centre, normalize unit east](doc/layout.png)

The picture shows the final layout of run 27 (`make doc-picture`, halved), 257.58 um square,
with the power grid hidden and the cells coloured by unit. Its global-route congestion map
is in `runs/27/congestion.png`.

## Status

**Not signed off.** Run 27 (`runs/27-review-fixes-signoff.rst`) ran `make signoff
SIGNOFF_ARGS=--record` in a fresh clone of commit 79c73c3: it rebuilt the design from RTL to
GDS, ran the whole sign-off in modes func and shift at every corner and renewed
`runs/signoff.csv`. The verdict was **SIGNOFF FAIL** on one check: 27 checks passed, and DRC
found 26 markers of M8.L.1 (minimum feature length of M8) on one line, where an M9 strap
overlapped the west edge of two SRAMs after the outline moved them. Every own check of the
project passed in the same run. Commit 6a1c3ee moves the SRAM pairs clear of the straps: on
that layout the router reports no marker and sign-off's DRC passes on the same windows (run
28), but no whole sign-off run has been made on it yet, so the item stands in
`signoff/pending`. The figures below come from run 27 unless the
table names another run. Continuous integration (`bash .ci/run`) passed at commit 79c73c3.

This round changed the block after its first sign-off (run 19):
- six review cases changed the RTL (the Specification, section Changes after the RTL
  freeze): slot marks in the input stream (N2), a four-stage reset synchronizer (N3), a
  diagonal load of `A` (N4), a moved PRB start that drops the old covariance (N5), the
  covariance divided by its sample count (N6) and a measured exponent of each iterate (N7);
- the outline was derived again from that netlist in 0.54 um steps: a 253.26 um core in a
  257.58 um die, starting at 48.00%;
- the clock tree is designed: each SRAM clock pin has its own buffer chain to a stated
  arrival, the tree is built of LVT buffers with a 53 ps slew limit, and the clock report
  gives registers and SRAM pins apart;
- the grid is fed from a bump array that the chip can build on the pad layer (28 um pads at
  a 43.2 um pitch, doc/integration.rst), with every SRAM pin stacked to M9 and M8 on every
  rail;
- `make views` writes self-contained hand-off SDCs for func and shift at SS and FF, and
  `make sdc-check` and `make views-check` time them and the Liberty views against the
  netlist and SPEF.

What the sign-off run covers and what it leaves:
- DRC ran on the 136 windows of the die's 676 that the command draws by default; the
  others were not run in this round.
- Figures that rest on the SRAM's typical-only view (paths through the SRAMs, power, IR
  drop) are estimates. The IR drop assumes the bump array above, which is a requirement on
  the chip.

Open:
- DRC: the M8.L.1 markers of run 27 (above). The fix of commit 6a1c3ee changes the layout, so
  the next `make signoff` must pass every check again, DRC included.
- Run 28 changed only the SRAM positions, so the RTL checks of run 27 (bench, coverage,
  mutants, model) still hold, but its layout checks, timing and IR drop must be run again on
  the moved layout.
- N7 in part: for `A = c (J + I)` the strong direction settles within 8 LSB, 0.92 to 1.08 of
  its inverse; at `c = 1000` it reads 0.94, short of the 5% asked, because a correction below
  half an LSB of the 12-bit `Xm` is lost. Its test stays a listed miss.
- Mutants: the check passes at exactly its bar for the whole draw (26 of 30) and at 15 of
  20 in control logic. Of the nine survivors, 20 and 103 are proved to change no output, 24
  and 26 under a bound argued by hand, 29 up to one constraint whose proof did not finish;
  the proofs of 94, 96, 104 and 107 did not finish (tb/README.rst).
- The bench's twelve runs take about 37 of the 40 s that the sign-off allows them.
- In RTL simulation the late reset entry (edge 3) is never produced; the bench allows it.

## Targets and results

Run 27 is `make signoff SIGNOFF_ARGS=--record` from a clean checkout of commit 79c73c3. Other
runs are in `runs/`.

| target | limit | measured | source |
|---|---|---|---|
| functional clock at SS (0.63 V, 100 C) | 1,228.8 MHz, setup slack >= 0 | +38.1 ps | run 27 |
| hold at SS, TT and FF | >= 0 | +10.2 ps (FF) | run 27 |
| scan shift clock | 200 MHz | +2.555 ns setup | run 27 |
| uncertainty and derates | 24 ps setup, 8 ps hold, 5% OCV, 10% on SRAMs | applied, `sdc` passes | run 27 |
| port budgets | 285 ps (input stream), 325 ps (output stream), 445 ps (strobe and south ports) | `sdc` and `clocks` pass; port skew 9.2 ps at SS (limit 40.7 ps) | run 27 |
| slew, capacitance, fanout | Liberty and SDC limits | `electrical` passes, 13 of 13 | run 27 |
| clock slew | 60 ps at sign-off; the project holds 54 ps | 31.0 ps at TT (sign-off); 49.3 ps worst at SS, none over 54 ps | run 27, `make clock-report` |
| outline | near-square, aspect at most 1.2 | 253.26 um core, 257.58 um die, aspect 1.0; `goals` pass | run 27 |
| starting utilization | 48% | 48.00% at the floorplan, 50.3% routed | run 27: floorplan log, `make clock-report` |
| routing layers | signals M1 to M7, power M8 and M9 | `routing` passes, no net above M7 | run 27 |
| DRC | no class of error beyond a stock block's | **fails**: 26 markers of M8.L.1 in the 136 drawn windows of 676, all on one line at x = 83.58 um where an M9 strap overlaps two SRAM edges; on the fixed layout of commit 6a1c3ee DRC alone passes on the same windows | run 27; run 28 |
| LVS | clean | passes | run 27 |
| static IR drop | at most 3% per rail, 4 mW per SRAM | VDD 1.34%, VSS 1.30% (estimate, under the bump array of doc/integration.rst) | run 27 |
| SLVT share | at most 35% of cells | 22.3% (23,146 of 103,707) | run 27, `make vt-share` |
| 24-PRB slot workload | at most 102,400 cycles, bit-true | 78,537 cycles | run 27 (`bench_slot24_cycles`) |
| apply latency | at most 29 cycles | 27 cycles | run 27 (`bench_max_latency_cycles`) |
| full 144-PRB slot | about 420,000 of 614,400 cycles | 450,122 cycles (73.3%), bit-true | run 27, `scripts/slot_cycles.py` |
| size | 100,000 cells planned at most; about 50,000 placed in the plan | 87,397 at synthesis, 103,707 placed | run 27 |
| bench on RTL | every run passes, bit-true | 12 of 12 | run 27 |
| coverage | 90% of lines and branches | 99.2% lines, 97.8% branches | run 27 |
| mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, 15 of 20 | run 27 |
| gate-level simulation | every run on both netlists, 4 starts | 24 of 24 | run 27 |
| equivalence | layout netlist equal to synthesis and RTL | `equiv` and `rtl` pass | run 27 |
| scan | 16 chains, full scan | 16 chains of 1,090 or 1,091, shift test passes | run 27, `make -C tests/scan scan` |
| no unknown control output after reset | four-state simulation | passes | run 27, `make -C tb xprop` |
| reset assertion reaches no port, clock-gate enable or data input unsynchronized | the project's own query of the placed netlist | passes (1,855 endpoints found on the netlist of the old synchronizer) | run 27, `make reset-paths` |
| clock insertion delay and skew | measured by the project | registers 281.7 to 313.0 ps at SS (skew 31.3 ps), 161.7 to 178.3 ps at FF; SRAM pins at their stated offsets (-51.1 to +8.5 ps at SS) | run 27, `make clock-report` |
| operand-network timing report | routed, per path group | SRAM read +396.9 ps, lane operand +82.6 ps, write-back +146.8 ps setup at SS; +139.1, +17.6 and +19.4 ps hold at FF | run 27, `make opnet-timing` |
| hand-off SDC and timing views | self-contained, equal to the project's constraints | every port slack equal within 0.0005 ps in both modes at SS and FF; views within 1.10 ps (setup, SS) and 2.32 ps (hold, FF) of the netlist and SPEF | run 27, `make sdc-check`, `make views-check` |

## Documents

| document | contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | the specification: arithmetic, units, memories, passes, cycle budget, clocking, timing budgets |
| [doc/interface.rst](doc/interface.rst) | ports, beat formats, configuration, ordering and reset, as seen from outside |
| [doc/integration.rst](doc/integration.rst) | hand-off views, pins, clock, reset, scan, power, Vt mix and IR drop |
| [doc/design_review.rst](doc/design_review.rst) | the review of the plan and the test or run that covers each finding |
| [tb/README.rst](tb/README.rst) | the testbench runs and what each covers |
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
| `bash .ci/run` | the test command: model self-tests, regenerated cases, unit tests, lock, four-state reset check, sign-off of the design, bench, coverage and mutants, the flow through global placement with the floorplan check, early sign-off and equivalence proof, the reset path check and the scan shift test on the placed netlist (passed at commit 79c73c3 in 25 minutes, from a clean clone with an empty HOME) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`, `eco` | the layout flow stage by stage, each from the saved database of the stage before it |
| `make views` | the hand-off views: GDS, LEF, Liberty at SS and FF, netlist, SPEF, and self-contained SDCs for func and shift at SS and FF |
| `make sdc-check`, `make views-check` | the hand-off SDCs against the project's constraints, and the Liberty views against the netlist and SPEF in a wrapper that registers every port |
| `make clock-report`, `make opnet-timing`, `make congestion-map`, `make picture` | the clock report by sink kind, the operand-network report by path group, the global-route congestion map and the layout picture by unit |
| `make reset-paths` | the structural check that reset assertion passes two synchronizer stages before it reaches anything |
| `make -C tests/mutants proofs` | the equivalence proofs of the surviving mutants (four of them do not finish and fail it) |
| `make signoff` | everything from a clean checkout to GDS, ECO included, then the whole sign-off and the project's own checks (full slot, four-state reset check, scan shift, SLVT share, reset paths, hand-off SDC and views checks, clock and operand-network reports, picture and congestion map); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make -C tb bench` | the twelve testbench runs (`SIM=four_state` for the four-state simulator) |
| `python3 scripts/slot_cycles.py` | the full 144-PRB slot on the RTL, bit-true, with its cycle count |
| `make -C tests/formal proofs` | the proof that the stage never pushes a group length into its full FIFO, with its control on the earlier stall rule |
| `make -C tests/scan scan` | the scan shift test through all 16 chains of the final netlist |
