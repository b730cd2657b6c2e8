# Tarnow-MCC

Tarnow-MCC is the motion-compensation reference cache and fetch arbiter of
an 8K frame-parallel HEVC/AV1 decoder. Four reconstruction pipes fetch
256-bit reference lines over credit-based request ports. The cache holds
1,024 lines in four banks of 64 four-way sets, gates every fetch on the
progress of its reference picture, and reads misses over one AXI4 master.
It is built in ASAP7 at 900 MHz as a top level with a bank partition placed
four times and an arbiter partition.

![Routed top of the release run R17, identical to R15: the four banks in the middle row, the arbiter at the centre of the south strip, the return lanes crossing the channels (drawn by make doc/images/mcc_top_routed.png)](doc/images/mcc_top_routed.png)

**Release 1.0** is the layout and views of commit `79af537`, whose `make
signoff` ran once from a clean checkout and an empty build folder (run R17,
4 h 52 min): every level from the RTL to GDS, the full sign-off of each,
the project's checks and the hand-off views. Its last step, the project's
SRAM marker check, refused the top's drc check in the state (`open`) that
the sign-off command gives a failure with its pending row in place, so the
command ended with an error; the check was mended in `ea9d8a7` and passed
on the same outputs. Later commits change only that check, its bad cases
and the documents. The RTL is frozen at commit `23f0fbd` with
the outlines of every level (`doc/spec.rst`, section 10).

- **Signed off:** the bank and the arbiter partitions, SIGNOFF PASS in the
  release run and again in `signoff run --release`, on the GDS that the
  top reads.
- **Not signed off:** the top, whose sign-off run gives SIGNOFF OPEN (29 checks pass; open: drc). Every
  check passes (among them slack, setup +2.2 ps and hold +14.9 ps;
  electrical; levels; goals; lvs; ir) except one rule of the layout rules
  check, M4.W.3, with 706 markers, every one inside a tag SRAM of a bank
  instance. The SRAMs have no layout. The sign-off command takes them as
  their LEF pins in the bank's own run, where the bank's grid via pads merge
  into the SRAMs' supply pins, but reads the same empty cells inside the
  hardened banks at the top, where the pads stand alone. This stands as a
  `tool:` row in `signoff/pending`, and the project's own check `make
  check-drc-srams` stands in for it: it passes, with all 706 markers inside
  the tag SRAMs and the bank's own drc and lvs passed. Drawing the SRAMs'
  LEF pins into the bank's GDS merged the pads into the pins (read from the
  GDS; the top was not signed off on it) but made the bank's own run judge
  the placeholder SRAMs' own pin geometry (run R16), so the cells stay
  empty. The top's `signoff run --release` was not run (see
  Status).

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
| Core clock at SS 0.63 V 100 C, 5% OCV, 33 ps | 1.111 ns | sign-off setup slack: arbiter +0.0078 ns, bank +0.0005 ns, top +0.0022 ns (the top's run is open on one layout rule) | R17 |
| Hold at FF, 8 ps | met | sign-off hold slack: arbiter +0.0099 ns, bank +0.0069 ns, top +0.0149 ns; +0.0042 ns in the top's flow (extracted, FF alone) | R17 |
| Insertion delay / skew, both levels | 600 ps / 100 ps | flat clock check on the final views: at most 505.4 ps, skew 69.7 ps at SS; 308.9 ps, 61.5 ps at FF (pass) | R17, `check-clock-levels` |
| Port budgets (pipes 445, progress 500, AXI 555 ps, APB 40%) | met | setup and hold met at every port of the top (sign-off slack check) and on every bus across both levels (flat timing on sign-off's outputs, both modes) | R17 |
| Utilization at floorplan | bank 53%, arbiter 58% | 53.0%, 58.0% | `check_floorplan.py` |
| Die area (frozen outlines) | bank 11,034.41, arbiter 4,728.12, top 92,163.33 um2 | bank 11,034, arbiter 4,728, top 92,163 um2 (sign-off goals pass at every level) | R17 |
| Channels between partitions | at most 12 um | 11.934 um | floorplan of the top |
| SLVT share | at most 28% | bank 0.0%, arbiter 0.0% of cells after synthesis, top 0.1% after placement | R11, R03 |
| Layers | partitions M1-M6, top M7, M8-M9 power | partitions routed on M2-M6, top on M2-M7 | R17 |
| Static IR drop | 1% per partition, 2% top | arbiter 0.24%, bank 0.71%, top 1.13% (all estimates on Liberty power and typical-only SRAM models) | R17 |
| Mutants caught | at least 85% | top 29 of 30, arbiter 30 of 30, bank 30 of 30; control mutants (at least 70%): top 20 of 20, arbiter 19 of 20, bank 18 of 20 | sign-off mutants, R17 |
| Size | about 113,000 cells | 113,563 after synthesis | R01 |

## Status

Closed: the specification, interface specification and review table; the
Murphi message and cycle models; the Python reference model; the RTL of every
level at full size; the self-checking testbench (12 runs, all pass, coverage
99.3% of lines and 98.3% of branches, every uncontended hit held to 14
cycles, each reset alone in mid-traffic and at its first cycle); constraints
by mode; synthesis, floorplan, power grid, scan, clock trees, routing,
timing ECO, GDS and abstracts of every level; the sign-off of both
partitions (SIGNOFF PASS in the release run and with `--release`); the
top's station regions and fill repeaters; the flat clock check across both
levels and the flat timing check of every bus through every bank position
(`make check-clock-levels`, `make check-flat-timing`); the scan shift,
four-state reset and floorplan checks; the hand-off views (`make handoff`);
the release run R17 (`runs/r17_release.rst`).

Open, each with its figure in `signoff/pending` or the run records:

- the top's layout rules check, `mcc_top:drc:rule/M4.W.3`, a `tool:` row:
  706 markers in 190 of 946 windows, all on the bank's grid via pads over
  the tag SRAMs, which have no layout (runs R15, R16, R17). `make
  check-drc-srams` stands in and passes. A mend on the design's side would
  give those pads a legal shape of their own through a wider M5 strap or a
  pad of odd height over the tag SRAMs; it changes the bank's power grid
  and so its routing (setup slack +0.5 ps) and the top's views, and was not
  tried;
- the top's `signoff run --release`: not run. With the row above open its
  verdict cannot be a pass ("nothing may be open"), and the hour it takes
  did not fit beside the release run in this session;
- so the top is not signed off, and release 1.0 hands over a top whose only
  failing sign-off item is that row.

Known weaknesses: three control mutants survive in the release run's
sign-off and have no test yet: in the bank, `u_queue.older[222]` stuck at
0 in the reservation pick (`rtl/bank/mcc_bank_queue.sv`, line 157) and the
value after `if (!rst_n)` stuck at 1 for `data_enable_q`
(`rtl/bank/mcc_bank.sv`, line 365); in the arbiter, `rank_a < rank_b`
stuck at 1 in the replay grant (`rtl/arb/mcc_arb_allocator.sv`, line 71).
The bars pass (bank 90%, arbiter 95% against 70%). One mutant of the top (a slot-base write enable that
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
checks, the four-state reset simulation, the floorplan, scan and reset
checks on their bad inputs, and the early sign-off of every level. The bad
cases of the clock, flat timing and SRAM marker checks need the routed
levels and run in `make signoff` (`check-bad`), not in CI.

| Command | Result |
|---|---|
| `make synth` | netlists of every level in `build/<level>/synth.v` |
| `make place-bank`, `place-arb` | floorplan, power grid, scan and placement |
| `make final-bank`, `final-arb` | clock tree, routing, timing ECO, fill and GDS |
| `make abstract-bank`, `abstract-arb` | LEF and one Liberty view per corner, each in its own session |
| `make final-top` | the top on the routed partitions' views, to GDS |
| `make handoff` | the macro's GDS, LEF, Liberty, netlist, SPEF and stand-alone SDC |
| `make -j3 signoff` | every level to GDS, the full sign-off of each, the project's checks and the hand-off views (4 h 52 min in R17); `SIGNOFF_FLAGS=--record` or `--release` is passed to each sign-off run |
| `make bench` | every testbench run under Verilator |
| `make model` | the Murphi models (outside CI) |
| `make check-floorplan` | floorplan and scan targets of the placed levels |
| `make check-bad` | each project check on its bad input |
| `make check-drc-srams` | the top's layout-rule markers against the SRAM outlines (stands in for the `tool:` row) |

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
