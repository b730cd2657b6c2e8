# Tarnow-MCC

Tarnow-MCC is the motion-compensation reference cache and fetch arbiter of
an 8K frame-parallel HEVC/AV1 decoder. Four reconstruction pipes fetch
256-bit reference lines over credit-based request ports. The cache holds
1,024 lines in four banks of 64 four-way sets, gates every fetch on the
progress of its reference picture, and reads misses over one AXI4 master.
It is built in ASAP7 at 900 MHz as a top level with a bank partition placed
four times and an arbiter partition.

![Placed bank partition: data SRAMs along the north edge, tag SRAMs along the south, the lane band between them](doc/images/mcc_bank_placed.png)

The design is **not signed off**. Every level is synthesized and placed
within 5% of the period. Of the first back-end pass, the arbiter has reached
GDS and a full sign-off run (which failed, see `signoff/pending`), the
bank's detailed route has not converged, and the top has a clock tree and a
global route.

## Targets and results

The table lists the targets of the requirements against the latest
measurement and the run that made it. Placement figures use ideal clocks
and estimated wires, and the top's figure rests on abstracts of the placed
partitions, so those are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Hit latency, request to `rsp_valid` | at most 14 cycles | 9 cycles | bench `+test=workload`, `signoff --only bench` |
| Hit bandwidth, four conflict-free pipes | at least 114 GB/s | 115.2 GB/s | bench `+test=workload` |
| Core clock at SS 0.63 V 100 C, 5% OCV, 33 ps | 1.111 ns | placed WNS: bank -0.0007 ns, arbiter +0.0028 ns, top +0.0015 ns (estimate, ideal clocks) | R03 |
| Hold at FF, 8 ps | met | arbiter +0.0088 ns (sign-off), bank +0.0091 ns (global route); top not routed | R05, R04 |
| Insertion delay / skew, both levels | 600 ps / 100 ps | slow corner 344-507 ps, skew 163 ps across both levels (estimate, top register tree misses); bank tree alone 196-230 ps | R06, R04 |
| Port budgets (pipes 445, progress 500, AXI 555 ps, APB 40%) | met | in the constraints; judged by `signoff --early` | CI |
| Utilization at floorplan | bank 53%, arbiter 58% | 53.0%, 58.0% | `check_floorplan.py` |
| Channels between partitions | at most 12 um | 11.934 um | R03, floorplan of the top |
| SLVT share | at most 28% | bank 9.5%, arbiter 0.0%, top 0.1% of cells after placement | placement |
| Layers | partitions M1-M6, top M7, M8-M9 power | arbiter routed on M2-M6 (sign-off routing passed); others not yet | R05 |
| Static IR drop | 1% per partition, 2% top | not measured (the arbiter's power run did not build its bench) | R05 |
| Size | about 113,000 cells | 113,563 after synthesis | R01 |

## Status

Closed: the specification, interface specification and review table; the
Murphi message and cycle models; the Python reference model; the RTL of every
level at full size; the self-checking testbench (12 runs, all pass in 6.4 s,
mutants 29 of 30 and 20 of 20 caught, coverage 99.3% of lines and 98.3% of
branches); constraints by mode; synthesis, floorplan, power grid, scan
stitching and placement of every level, each within 5% of the period.

Open: the bank's detailed route (67 markers at its lane pin stubs, mostly on the west edge), the
top's register clock tree (skew) and partition pin access, the scan enable
buffer tree at every level (fixed in the clock tree stage, not yet routed),
GDS of the bank and the top, full sign-off of every level, flat timing
across both levels (the bus plan's slack column), the two-level clock check,
IR drop, and RTL freeze. The project's checks (`doc/checks.rst`) pass where
their inputs exist: the scan shift of all 12 chains on the placed netlists,
the four-state reset simulation, and each partition's clock tree.

Known weaknesses: one mutant (a slot-base write enable that ignores the
reset only in the first reset cycle) survives, because no port can show it.
Before the progress-during-release rule changed, one optimized Verilator
build answered a request of a released slot that other builds of the same
sources held; the cause was not traced and the case no longer arises in the
bench. The top's placement has no region constraints, so its stations sit
where timing-driven placement puts them rather than at the strip ends.

## Tools

The project needs the machine's `signoff` command (the project's sign-off:
only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, GNU make, Python 3 with pytest, and
rumur for `make model`. ASAP7 is used as installed under `$FLOW_HOME`.

## Building and testing

The test command is `make ci` (run by `.ci/run`, about 10 minutes). It runs
the reference model's tests, the testbench, coverage and mutants through
`signoff`, the bank through placement with its floorplan and scan shift
checks, the four-state reset simulation, each check on its bad input, and
the early sign-off of every level.

| Command | Result |
|---|---|
| `make synth` | netlists of every level in `build/<level>/synth.v` |
| `make place-bank`, `place-arb` | floorplan, power grid, scan and placement |
| `make place-top ABSTRACT_SOURCE=3_place` | the top placed against the placed partitions (the default reads routed ones) |
| `make final-bank`, `final-arb`, `final-top` | clock tree, routing, fill and GDS |
| `make signoff` | every level to GDS, the full sign-off of each and the project's checks (hours) |
| `make bench` | every testbench run under Verilator |
| `make model` | the Murphi models (outside CI) |
| `make check-floorplan` | floorplan and scan targets of the placed levels |
| `make check-bad` | each project check on its bad input |

Documents: `doc/spec.rst` (the specification, floorplan and clocking),
`doc/interface.rst` (ports, registers and behaviour), `doc/design_review.rst`,
`doc/protocol_models.rst`, `doc/bus_plan.rst`, `doc/integration.rst`,
`doc/checks.rst`. Run records are in `runs/`.
