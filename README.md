# mmse_engine

`mmse_engine` is the uplink MMSE combining engine of a 64T64R massive-MIMO radio unit: one
flat ASAP7 hard macro with one clock at 1,228.8 MHz, six `fakeram7_256x256` SRAMs and an
eight-lane complex multiply-accumulate array. It takes the 16 beams of each resource element
after the spatial DFT, gathers the covariance of every 12-PRB subband from the DMRS and SRS
symbols, refines a per-subband inverse with two warm-started Newton-Schulz iterations in
every slot, forms MMSE weights from the channel estimates and combines every data RE into up
to 8 layers, bit-true to the reference model in `model/`.

![Layout of mmse_engine: staging SRAMs on the west edge, covariance pair north, inverse and weight pair south, lanes in the centre](doc/layout.png)

The picture shows the final layout (`make picture`, halved), 258.12 um square.

## Status

The design is **not signed off**. The whole sign-off run on the handed-over layout (run 16,
`runs/16-release-signoff.rst`) passed 27 checks and failed one: DRC, with 28 markers of the
M7 maximum-width rule over the four mirrored SRAMs, caused by the SRAM power grid's wide via
arrays. That item stands in `signoff/pending` with its cause and the proposed fix, which was
not tried. Everything else is closed on that layout: bit-true bench, coverage, mutants,
gate-level simulation, equivalence, crossings, timing in both modes at SS, TT and FF,
electrical, clocks, placement, routing, LVS, power and IR drop.

Also open, and written down where they belong:
- the outline is computed from the netlist by the flow, not pinned in its settings
  (the Specification, section Floorplan);
- the IR figure assumes that the chip's supply straps feed the macro's M9 straps every
  21.6 um (doc/integration.rst);
- figures that rest on the SRAM's typical-only view (paths through the SRAMs, power, IR
  drop) are estimates;
- the control-logic mutant bar is met at exactly its minimum, 14 of 20: six survivors change only timing or nothing that a run can see, by a reading of the RTL that no proof backs (run 16).

- five cases of a second review of the plan stand open (N2 to N6 in doc/design_review.rst):
  REs held at the input by backpressure across a strobe join the new slot, reset assertion
  reaches the handshakes asynchronously, 12-bit rounding can make `A` indefinite, a moved
  PRB start reuses another band's covariance, and the output amplitude follows the sample
  count;
- `make signoff` has not yet been run whole from a clean checkout; its stages were run one
  by one in the work tree (runs 14 and 16).

The RTL is frozen at commit 0a8e968. LANES is 8: the lanes are 37,000 of the 80,647 cells at
synthesis, so 7 lanes, the only smaller choice that the latency allows, would save about
5% and could not bring the block near the plan's 50,000 placed cells. The block is flat, so
flat timing across levels does not apply. The hand-off views (`make views`) come from this
layout, not from a signed-off run.

## Targets and results

Run 16 is the whole sign-off run on the handed-over layout: RTL of commit 0a8e968, flow of
commit 5dcfa37, sign-off configuration of commit 6bef1e3 (`runs/16-release-signoff.rst`;
its main figures are recorded in `runs/signoff.csv`). Other runs are in `runs/`.

| target | limit | measured | source |
|---|---|---|---|
| functional clock at SS (0.63 V, 100 C) | 1,228.8 MHz, setup slack >= 0 | +34.7 ps | run 16 |
| hold at SS, TT and FF | >= 0 | +9.9 ps | run 16 |
| scan shift clock | 200 MHz | +2.517 ns setup | run 16 |
| uncertainty and derates | 24 ps setup, 8 ps hold, 5% OCV, 10% on SRAMs | applied, `sdc` passes | run 16 |
| port budgets | 285 ps (input stream), 325 ps (output stream), 445 ps (strobe and south ports) | `sdc` and `clocks` pass; port skew 38 ps (limit 41) | run 16 |
| slew, capacitance, fanout | Liberty and SDC limits | `electrical` passes, 13 of 13 | run 16 |
| outline | near-square, aspect at most 1.2 | 258.12 um square, aspect 1.0 | run 16 |
| starting utilization | 48% | 48% at the floorplan, 49.3% routed | runs 2, 16 |
| routing layers | signals M1 to M7, power M8 and M9 | `routing` passes, no net above M7 | run 16 |
| DRC | no class of error beyond a stock block's | **fail**: 28 M7.W.2 markers | run 16 |
| LVS | clean | passes | run 16 |
| static IR drop | at most 3% per rail, 4 mW per SRAM | VDD 1.61%, VSS 2.07% (estimate, feed every 21.6 um) | run 16 |
| SLVT share | at most 35% of cells | 14.4% (14,701 of 101,911) | run 14, `make vt-share` |
| 24-PRB slot workload | at most 102,400 cycles, bit-true | 75,607 cycles | run 16 (`bench_slot24_cycles`) |
| apply latency | at most 29 cycles | 27 cycles | run 16 (`bench_max_latency_cycles`) |
| full 144-PRB slot | about 420,000 of 614,400 cycles | 432,542 cycles (70.4%), bit-true | `scripts/slot_cycles.py` at commit f8e78f2 |
| size | 100,000 cells planned at most; about 50,000 placed in the plan | 80,647 at synthesis, 101,911 placed | run 16 |
| bench on RTL | every run passes, bit-true | 12 of 12 | run 16 |
| coverage | 90% of lines and branches | 99.3% lines, 98.1% branches | run 16 |
| mutants | 26 of 30, 14 of 20 in control logic | 28 of 30, 14 of 20 | run 16 |
| gate-level simulation | every run on both netlists, 4 starts | 24 of 24 | run 16 |
| equivalence | layout netlist equal to synthesis and RTL | `equiv` and `rtl` pass | run 16 |
| scan | 16 chains, full scan | 16 chains of 1,044 or 1,045, shift test passes | `make -C tests/scan scan-placed` in CI |
| no unknown control output after reset | four-state simulation | passes | `make -C tb xprop` in CI |
| operand-network timing report | routed, per path group | SRAM read +447.6 ps, lane operand +93.9 ps, write-back +108.2 ps setup | run 16, `make opnet-timing` |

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
| `bash .ci/run` | the test command: model self-tests, regenerated cases, unit tests, lock, four-state reset check, sign-off of the design, bench, coverage and mutants, the flow through global placement with the floorplan check, early sign-off and equivalence proof, and the scan shift test on the placed netlist (about 25 minutes) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`, `eco` | the layout flow stage by stage, each from the saved database of the stage before it |
| `make views` | the hand-off views: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC |
| `make signoff` | everything from a clean checkout to GDS, ECO included, then the whole sign-off and the project's own checks |
| `make -C tb bench` | the twelve testbench runs (`SIM=four_state` for the four-state simulator) |
| `python3 scripts/slot_cycles.py` | the full 144-PRB slot on the RTL, bit-true, with its cycle count |
| `make -C tests/scan scan` | the scan shift test through all 16 chains of the final netlist |
