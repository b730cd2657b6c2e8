# Tarnow-MCC

Tarnow-MCC is the motion-compensation reference cache and fetch arbiter of
an 8K frame-parallel HEVC/AV1 decoder. Four reconstruction pipes fetch
256-bit reference lines over credit-based request ports. The cache holds
1,024 lines in four banks of 64 four-way sets, gates every fetch on the
progress of its reference picture, and reads misses over one AXI4 master.
It is built in ASAP7 at 900 MHz as a top level with a bank partition placed
four times and an arbiter partition.

![Routed top of run R15: the four banks in the middle row, the arbiter at the centre of the south strip, the return lanes crossing the channels (drawn by make doc/images/mcc_top_routed.png)](doc/images/mcc_top_routed.png)

The design is **not signed off**. The RTL is frozen at commit `23f0fbd`
with the outlines of every level (`doc/spec.rst`, section 10). After the
build machine was replaced, every level was built again from synthesis
(run R15); the partitions came out identical to R11 and were signed off
again (SIGNOFF PASS) on the GDS that the top reads, with the die-area goals
of their frozen outlines. The top was built on their final views with its
stations held in regions, one repeater per fill-bus drop, and a timing ECO
that times each corner alone and buffers a routed slew miss midway along
its net; it met every limit in the ECO's first round. On that layout the
flat checks of the clock and of every bus across both levels pass on the
flow's extraction and on the sign-off command's. The top's full sign-off
run on R15 gave SIGNOFF FAIL on one rule of the layout rules check, M4.W.3, whose 706 markers all lie on the tag SRAMs
inside the banks, which have no layout; every other check passed, among
them slack (setup +2.2 ps, hold +14.9 ps), electrical, levels and goals.

## Targets and results

The table lists the targets of the requirements against the latest
measurement and the run that made it. Figures that rest on the typical-only
SRAM models are estimates, as are the top's figures before extraction.

| Target | Required | Measured | Run |
|---|---|---|---|
| Hit latency, request to `rsp_valid` | at most 14 cycles | 9 cycles, every uncontended hit of every run held to 14 | bench `+test=workload`, sign-off bench |
| Hit bandwidth, four conflict-free pipes | at least 114 GB/s | 115.2 GB/s | bench `+test=workload` |
| Core clock at SS 0.63 V 100 C, 5% OCV, 33 ps | 1.111 ns | sign-off setup slack: arbiter +0.0078 ns, bank +0.0005 ns; top of R15 +0.0022 ns (sign-off slack check; the run failed on one layout rule) | R11, R15 |
| Hold at FF, 8 ps | met | sign-off hold slack: arbiter +0.0099 ns, bank +0.0069 ns; top of R15 +0.0149 ns (sign-off slack check), +0.0042 ns in the flow (extracted, FF alone) | R11, R15 |
| Insertion delay / skew, both levels | 600 ps / 100 ps | flat clock check on the final views: at most 505.4 ps, skew 69.7 ps at SS; 308.9 ps, 61.5 ps at FF (pass) | R15, `check-clock-levels` |
| Port budgets (pipes 445, progress 500, AXI 555 ps, APB 40%) | met | setup and hold met at every port of the R15 top (sign-off slack check) and on every bus across both levels (flat timing on sign-off's outputs) | R15 |
| Utilization at floorplan | bank 53%, arbiter 58% | 53.0%, 58.0% | `check_floorplan.py` |
| Die area (frozen outlines) | bank 11,034.41, arbiter 4,728.12, top 92,163.33 um2 | bank 11,034, arbiter 4,728 um2 (sign-off goals pass) | R11 |
| Channels between partitions | at most 12 um | 11.934 um | floorplan of the top |
| SLVT share | at most 28% | bank 0.0%, arbiter 0.0% of cells after synthesis, top 0.1% after placement | R11, R03 |
| Layers | partitions M1-M6, top M7, M8-M9 power | partitions routed on M2-M6, top on M2-M7 | R15 |
| Static IR drop | 1% per partition, 2% top | arbiter 0.24%, bank 0.71%, top 1.03% (all estimates on Liberty power) | R11, R10 |
| Mutants caught | at least 85% | top 29 of 30, arbiter 30 of 30, bank 30 of 30 | sign-off mutants |
| Size | about 113,000 cells | 113,563 after synthesis | R01 |

## Status

Closed: the specification, interface specification and review table; the
Murphi message and cycle models; the Python reference model; the RTL of every
level at full size; the self-checking testbench (12 runs, all pass, coverage
99.3% of lines and 98.3% of branches, every uncontended hit held to 14
cycles, each reset alone in mid-traffic and at its first cycle); constraints
by mode; synthesis, floorplan, power grid, scan, clock trees, routing,
timing ECO, GDS and abstracts of both partitions and their sign-off (R11,
again on their final GDS with the die-area goals); the top's station
regions and fill repeaters (R13); the flat clock check across both levels
and the flat timing check of every bus through every bank position, which
pass on R15 on the flow's extraction and, for timing, on the sign-off
command's netlists and extraction (`make check-flat-timing`, whole design
+2.2 ps setup at SS, +6.9 ps hold at FF); the hand-off rules
(`make handoff`).

Open, each with its figure in `signoff/pending` or the run records:

- the top's layout rules check (`signoff/pending`, `mcc_top:drc`): 706
  markers of M4.W.3 in 190 of 946 windows, every one inside a tag SRAM
  (`fakeram7_64x28`) of a bank instance. The SRAMs are empty cells in the
  partitions' GDS; the bank's own run takes them as their LEF pins, the
  top's run reads them empty. The likely mend, not yet tried, is to write
  the SRAMs' LEF pin shapes into the partitions' GDS and sign the bank and
  the top off again;
- the hand-off views of the top: `make handoff` builds all of them from the
  final databases of R15 (about seven minutes), but they stand as hand-off
  views only once the top is signed off;
- the release run: one `make signoff` from a clean checkout and an empty
  build folder has not been run. By the stage times of R15 it takes about
  five and a half hours on this machine (about four hours to the top's
  GDS, then the top's sign-off of about an hour and the checks). `make
  signoff` now writes the placed flat views before the bad-input checks,
  which need them; that order has not been run as one command.

Known weaknesses: one mutant of the top (a slot-base write enable that
ignores the reset only in the first reset cycle) survives, because no port
sequence in the specified modes can show it (interface specification,
section 5.1). Before the progress-during-release rule changed, one
optimized Verilator build answered a request of a released slot that other
builds of the same sources held; rebuilt at that commit with four sets of
options, every build gave the same result, so the cause was not traced. The
top's sinks lie near 500 ps, above the 400 ps that the plan aimed at,
because the global router takes no wire across a partition and the north
strip's trunks go round them. The partition reset register and the address
lookup stage of the AXI master have no placement region. The flat timing
check reads the slew at the first gates behind a partition pin against the
pin's 250 ps limit, which is stricter than the limit intends. The sign-off
command's layout rules check samples windows of the die (190 of the top's
946), so a violation outside those windows is not seen. The ECO's midway
slew buffer walks a net's route guides in the order that the database
holds them, which need not be the path from the driver; for the one net it
has buffered (R14, R15) the buffer landed in the north strip, on the net's
path.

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
detailed router's and the ECO's thread count is part of its inputs. It is
pinned per level (`ROUTE_THREADS_mcc_bank` 8, `ROUTE_THREADS_mcc_arb` 6,
`ROUTE_THREADS_mcc_top` 8), so that a rebuild repeats the runs of record;
`THREADS` sets the other tools' threads and leaves the layout unchanged.

Sign-off runs read the build folder inside the project root (`build`,
which may be a link to a folder elsewhere). A run that is given a folder
outside the root with `-D build=PATH` lists no layout among the inputs of
its report, and the top's `levels` check then finds no run of a
partition's own that judged the GDS it reads.

Documents: `doc/spec.rst` (the specification, floorplan and clocking),
`doc/interface.rst` (ports, registers and behaviour), `doc/design_review.rst`,
`doc/protocol_models.rst`, `doc/bus_plan.rst`, `doc/integration.rst`,
`doc/checks.rst`. Run records are in `runs/`.
