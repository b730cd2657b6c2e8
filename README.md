# Tarnow-MCC

Tarnow-MCC is the motion-compensation reference cache and fetch arbiter of
an 8K frame-parallel HEVC/AV1 decoder. Four reconstruction pipes fetch
256-bit reference lines over credit-based request ports. The cache holds
1,024 lines in four banks of 64 four-way sets, gates every fetch on the
progress of its reference picture, and reads misses over one AXI4 master.
It is built in ASAP7 at 900 MHz as a top level with a bank partition placed
four times and an arbiter partition.

![Placed bank partition: data SRAMs along the north edge, tag SRAMs along the south, the lane band between them](doc/images/mcc_bank_placed.png)

The design is **not signed off**. The RTL is frozen at commit `23f0fbd`
with the outlines of every level (`doc/spec.rst`, section 10). Every level
has been routed to GDS and judged by a full, recorded sign-off run. Both
partitions are signed off (SIGNOFF PASS, R11). The top of R09 is open on
hold at 17 endpoints, slew on the fill bus and the partitions' own verdicts
(R10). The top is being rebuilt on the final partitions of R11 (R12).

## Targets and results

The table lists the targets of the requirements against the latest
measurement and the run that made it. Figures that rest on the typical-only
SRAM models are estimates, as are the top's figures before extraction.

| Target | Required | Measured | Run |
|---|---|---|---|
| Hit latency, request to `rsp_valid` | at most 14 cycles | 9 cycles | bench `+test=workload`, sign-off bench |
| Hit bandwidth, four conflict-free pipes | at least 114 GB/s | 115.2 GB/s | bench `+test=workload` |
| Core clock at SS 0.63 V 100 C, 5% OCV, 33 ps | 1.111 ns | sign-off setup slack: arbiter +0.0078 ns, bank +0.0005 ns; top +0.0504 ns on the partitions' views; flat across both levels +0.0199 ns (R09 views) | R11, R10, R09 |
| Hold at FF, 8 ps | met | sign-off hold slack: arbiter +0.0099 ns, bank +0.0069 ns; top -0.0100 ns (misses, 17 endpoints at input ports and scan paths) | R11, R10 |
| Insertion delay / skew, both levels | 600 ps / 100 ps | flat clock arrivals on the R09 views: 421 to 544 ps, skew 122.8 ps at SS (misses), 76.0 ps at FF; the R12 tree, balanced on corrected partition latencies, gives 461 to 522 ps and 61 ps at SS at global routing (estimate) | R10, R12 |
| Port budgets (pipes 445, progress 500, AXI 555 ps, APB 40%) | met | setup met at every level; the top's input ports miss hold (above) | R10, R11 |
| Utilization at floorplan | bank 53%, arbiter 58% | 53.0%, 58.0% | `check_floorplan.py` |
| Channels between partitions | at most 12 um | 11.934 um | floorplan of the top |
| SLVT share | at most 28% | bank 0.0%, arbiter 0.0% of cells after synthesis, top 0.1% after placement | R11, R03 |
| Layers | partitions M1-M6, top M7, M8-M9 power | partitions routed on M2-M6, top on M2-M7 (sign-off routing passed at every level) | R10, R11 |
| Static IR drop | 1% per partition, 2% top | arbiter 0.24%, bank 0.71%, top 1.03% (all estimates on Liberty power) | R11, R10 |
| Mutants caught | at least 85% | top 29 of 30, arbiter 30 of 30, bank 28 of 30 | sign-off mutants |
| Size | about 113,000 cells | 113,563 after synthesis | R01 |

## Status

Closed: the specification, interface specification and review table; the
Murphi message and cycle models; the Python reference model; the RTL of every
level at full size; the self-checking testbench (12 runs, all pass, coverage
99.3% of lines and 98.3% of branches); constraints by mode; synthesis,
floorplan, power grid, scan, clock trees, routing, timing ECO, GDS and
abstracts of both partitions; the sign-off of both partitions (R11), with
the bank's IR drop and register naming; the top's clock tree by regions and channel
trunks (R08); the flat clock check across both levels (R10); the hand-off
rules (`make handoff`).

Open, each with its figure in `signoff/pending` or the run records:

- the top of R10: hold at 17 endpoints (-10.0 ps at FF), because sign-off
  reads input ports up to 16.5 ps tighter than the flow and the ECO's own
  hold buffers lost up to 15.5 ps once routed (the ECO margin is now
  20 ps); slew up to 0.363 ns on the fill bus, because the partitions'
  views stated no input transition limit (they now state 250 ps); the
  partitions' own verdicts;
- the skew across both levels, 122.8 ps at SS on the R09 views, because
  the abstracts' latency reports had no wire parasitics and the top was
  balanced 40 ps short (fixed in the abstract stage; the R12 tree is built
  on the corrected reports);
- the top on the partitions' final views: R12 was started on the bank's
  views before its second ECO and stopped in detailed routing, and the top
  was started again on the final views; then its ECO, flat timing and the
  flat clock check, its sign-off and the hand-off views of the top, which
  need its sign-off first.

Known weaknesses: two mutants of the bank survive, in which a fill-buffer
entry retires while a waiter is still queued (entry 4, or a waiter in
miss-queue slot 3); the bench does not time a lookup into the cycle or two
where that shows. One mutant of the top (a slot-base write enable that
ignores the reset only in the first reset cycle) survives, because no port
can show it. Before the progress-during-release rule changed, one optimized
Verilator build answered a request of a released slot that other builds of
the same sources held; the cause was not traced and the case no longer
arises in the bench. The top's stations are placed by timing rather than
fenced at the strip ends. The top's sinks lie near 500 ps, above the 400 ps
that the plan aimed at, because the global router takes no wire across a
partition and the north strip's trunks go round them. The top of R09
was built before the synthesis change, which the partitions of R11 have.
The sign-off command's layout rules check samples windows of the die (190
of the top's 946), so a violation outside those windows is not seen.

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
| `make final-bank`, `final-arb` | clock tree, routing, timing ECO, fill and GDS |
| `make abstract-bank`, `abstract-arb` | LEF and one Liberty view per corner, each in its own session |
| `make final-top` | the top on the routed partitions' views, to GDS |
| `make handoff` | the macro's GDS, LEF, Liberty, netlist, SPEF and stand-alone SDC |
| `make signoff` | every level to GDS, the full sign-off of each and the project's checks (hours) |
| `make bench` | every testbench run under Verilator |
| `make model` | the Murphi models (outside CI) |
| `make check-floorplan` | floorplan and scan targets of the placed levels |
| `make check-bad` | each project check on its bad input |

Each layout stage reruns when the content of its inputs changes, and the
detailed router's thread count (`THREADS`) is part of its inputs.

Documents: `doc/spec.rst` (the specification, floorplan and clocking),
`doc/interface.rst` (ports, registers and behaviour), `doc/design_review.rst`,
`doc/protocol_models.rst`, `doc/bus_plan.rst`, `doc/integration.rst`,
`doc/checks.rst`. Run records are in `runs/`.
