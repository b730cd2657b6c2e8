# Tarnow-MCC

Tarnow-MCC is the motion-compensation reference cache and fetch arbiter of
an 8K frame-parallel HEVC/AV1 decoder. Four reconstruction pipes fetch
256-bit reference lines over credit-based request ports. The cache holds
1,024 lines in four banks of 64 four-way sets, gates every fetch on the
progress of its reference picture, and reads misses over one AXI4 master.
It is built in ASAP7 at 900 MHz as a top level with a bank partition placed
four times and an arbiter partition.

![Routed top of the release run R18, identical to R17's: the four banks in the middle row, the arbiter at the centre of the south strip, the return lanes crossing the channels (drawn by make doc/images/mcc_top_routed.png)](doc/images/mcc_top_routed.png)

**Release 1.1** is commit `ca36066`, signed off at every level. Its `make
-j3 signoff` ran once from a clean checkout and an empty build folder (run
R18, 2 h 06 min): every level from the RTL to GDS, the full sign-off of
each, the project's checks and the hand-off views. It gave SIGNOFF PASS for
`mcc_bank`, `mcc_arb` and `mcc_top`, and each level passed `signoff run
--release` as well. Later commits change only documents and run records.

Release 1.1 differs from release 1.0 (commit `79af537`, run R17) in one
step of the partitions' final stage: the M4 pads of the bank grid's vias
onto the tag SRAMs' 96 nm supply pins are trimmed to 72 nm, inside the pin.
Alone, as they stand in the top's GDS where the SRAMs have no layout, the
96 nm pads broke the layout rule M4.W.3 (706 markers in R17, none in R18).
Every stage report of R18 gives R17's setup and hold figures, and the
routed top's picture is byte for byte R17's. The bench of release 1.1 also
catches the three control mutants that survived in R17. The RTL is frozen
at commit `23f0fbd` with the outlines of every level (Tarnow-MCC
specification, section 10).

The flat checks across both levels pass on the release run: the clock
(insertion at most 505.4 ps, skew 69.7 ps at SS) and every bus through
every bank position in both modes (whole design +2.2 ps setup at SS, +6.9
ps hold at FF).

## Targets and results

The table lists the targets of the requirements against the latest
measurement and the run that made it. Figures that rest on the typical-only
SRAM models are estimates, as are the top's figures before extraction.

| Target | Required | Measured | Run |
|---|---|---|---|
| Hit latency, request to `rsp_valid` | at most 14 cycles | 9 cycles, every uncontended hit of every run held to 14 | bench `+test=workload`, sign-off bench |
| Hit bandwidth, four conflict-free pipes | at least 114 GB/s | 115.2 GB/s | bench `+test=workload` |
| Core clock at SS 0.63 V 100 C, 5% OCV, 33 ps | 1.111 ns | sign-off setup slack: arbiter +0.0078 ns, bank +0.0005 ns, top +0.0022 ns | R18 |
| Hold at FF, 8 ps | met | sign-off hold slack: arbiter +0.0099 ns, bank +0.0069 ns, top +0.0149 ns; +0.0042 ns in the top's flow (extracted, FF alone) | R18 |
| Insertion delay / skew, both levels | 600 ps / 100 ps | flat clock check on the final views: at most 505.4 ps, skew 69.7 ps at SS; 308.9 ps, 61.5 ps at FF (pass) | R18, `check-clock-levels` |
| Port budgets (pipes 445, progress 500, AXI 555 ps, APB 40%) | met | setup and hold met at every port of the top (sign-off slack check) and on every bus across both levels (flat timing on sign-off's outputs, both modes) | R18 |
| Utilization at floorplan | bank 53%, arbiter 58% | 53.0%, 58.0% | `check_floorplan.py` |
| Die area (frozen outlines) | bank 11,034.41, arbiter 4,728.12, top 92,163.33 um2 | bank 11,034, arbiter 4,728, top 92,163 um2 (sign-off goals pass at every level) | R18 |
| Channels between partitions | at most 12 um | 11.934 um | floorplan of the top |
| SLVT share | at most 28% | bank 0.0%, arbiter 0.0% of cells after synthesis, top 0.1% after placement | R11, R03 |
| Layers | partitions M1-M6, top M7, M8-M9 power | partitions routed on M2-M6, top on M2-M7 | R18 |
| Static IR drop | 1% per partition, 2% top | arbiter 0.24%, bank 0.71%, top 1.13% (all estimates on Liberty power and typical-only SRAM models) | R18 |
| Mutants caught | at least 85% | top 29 of 30, arbiter 30 of 30, bank 30 of 30; control mutants (at least 70%): top 20 of 20, arbiter 20 of 20, bank 20 of 20 | sign-off mutants, R18 |
| Size | about 113,000 cells | 113,563 after synthesis | R01 |

## Status

Closed: the specification, interface specification and review table; the
Murphi message and cycle models; the Python reference model; the RTL of every
level at full size; the self-checking testbench (12 runs, all pass, coverage
99.3% of lines and 98.3% of branches, every uncontended hit held to 14 cycles, each reset alone in
mid-traffic and at its first cycle, every control mutant of the partitions
caught); constraints by mode; synthesis, floorplan, power grid, scan, clock
trees, routing, timing ECO, GDS and abstracts of every level; the sign-off
of every level (SIGNOFF PASS in R18 and with `--release`); the top's
station regions and fill repeaters; the flat clock check across both levels
and the flat timing check of every bus through every bank position (`make
check-clock-levels`, `make check-flat-timing`); the scan shift, four-state
reset and floorplan checks; the hand-off views (`make handoff`); the
release runs R17 (`runs/r17_release.rst`) and R18
(`runs/r18_tag_pads.rst`). `signoff/pending` holds no row.

Open: no target of the requirements. The figures that rest on the
typical-only SRAM models or on Liberty power are estimates, as the table
says.

Known weaknesses: one mutant of the top (a slot-base write enable that
ignores the reset only in the first reset cycle) survives, because no port
sequence in the specified modes can show it (interface specification,
section 5.1). The bank's mutant of the data SRAM enable's reset value is
caught only by the SRAM models' own check that no SRAM is enabled in reset,
because no port sequence can show it either. The reservation test reaches
miss-queue slots 2 and 14 through the bank's ready timing, which the bench
does not check. The replay test of the arbiter's grant rule is one directed
sequence; in random traffic a one-cycle delay of a replay cannot be seen at
the ports. The SRAM models' reset check follows the partitions' reset path
(three edges), and is not armed in the project's Icarus simulations. Before
the progress-during-release rule changed, one optimized Verilator build
answered a request of a released slot that other builds of the same sources
held; rebuilt at that commit with four sets of options, every build gave the
same result, so the cause was not traced. The top's sinks lie near 500 ps,
above the 400 ps that the plan aimed at, because the global router takes no
wire across a partition and the north strip's trunks go round them. The
partition reset register and the address lookup stage of the AXI master
have no placement region. The flat timing check reads the slew at the first
gates behind a partition pin against the pin's 250 ps limit, which is
stricter than the limit intends. The sign-off command's layout rules check
samples windows of the die (190 of the top's 946), so a violation outside
those windows is not seen. The ECO's midway slew buffer walks a net's route
guides in the order that the database holds them, which need not be the
path from the driver; for the one net it has buffered (R14, R15) the buffer
landed in the north strip, on the net's path.

## Tools

The project needs the machine's `signoff` command (the project's sign-off:
only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, GNU make, Python 3 with pytest, and
rumur for `make model`. ASAP7 is used as installed under `$FLOW_HOME`.

## Building and testing

The test command is `make ci` (run by `.ci/run`, about 10 minutes). It runs
the reference model's tests, the testbench, coverage and mutants through
`signoff`, the bank through placement with its floorplan and scan shift
checks, the four-state reset simulation, the floorplan, scan and reset
checks on their bad inputs, and the early sign-off of every level. The bad
cases of the clock and flat timing checks need the routed levels and run in
`make signoff` (`check-bad`), not in CI.

| Command | Result |
|---|---|
| `make synth` | netlists of every level in `build/<level>/synth.v` |
| `make place-bank`, `place-arb` | floorplan, power grid, scan and placement |
| `make final-bank`, `final-arb` | clock tree, routing, timing ECO, fill and GDS |
| `make abstract-bank`, `abstract-arb` | LEF and one Liberty view per corner, each in its own session |
| `make final-top` | the top on the routed partitions' views, to GDS |
| `make handoff` | the macro's GDS, LEF, Liberty, netlist, SPEF and stand-alone SDC |
| `make -j3 signoff` | every level to GDS, the full sign-off of each, the project's checks and the hand-off views (2 h 06 min in R18; R17 took 4 h 52 min on the machine of its session); `SIGNOFF_FLAGS=--record` or `--release` is passed to each sign-off run |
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
