# Tarnow-MCC

Tarnow-MCC is the motion-compensation reference cache and fetch arbiter of
an 8K frame-parallel HEVC/AV1 decoder. Four reconstruction pipes fetch
256-bit reference lines over credit-based request ports. The cache holds
1,024 lines in four banks of 64 four-way sets, gates every fetch on the
progress of its reference picture, and reads misses over one AXI4 master.
It is built in ASAP7 at 900 MHz as a top level with a bank partition placed
four times and an arbiter partition.

![Routed top of release 1.2 (run R20): the four banks in the middle row, the arbiter at the centre of the south strip, the return lanes crossing the channels (drawn by make doc/images/mcc_top_routed.png)](doc/images/mcc_top_routed.png)

**Release 1.2** is commit `8317580`, signed off at every level. It
changes the reset value of the register `CONTROL` from `0x0000_0100` to
`0x0000_0102` (`MARGIN` 2 line rows), so that a fetch issued before
firmware writes `CONTROL` waits for its interpolation margin (Tarnow-MCC
specification, section 13). The change is made as a functional ECO on the
routed top of release 1.1: the frozen design (`rtl/`, `tb/`, the layout
scripts and constraints) stays release 1.1's, and `make` rebuilds its
databases; the RTL change and the bench's test of it are patches in `eco/`
that make applies to a copy; the changed top is synthesised, compared with
the release's synthesis register by register, and the five cells that
differ are placed in free sites beside their pins on the release's final
database, the two gates that then drive nothing are removed, and the
touched nets are routed again (`flow/eco_func.mk`). The partitions are not
touched.

Its `make -j3 signoff SIGNOFF_FLAGS=--release` ran once from a clean
checkout and an empty build folder (run R20, 2026-12-20, 2 h 41 min, exit
status 0): release 1.1's levels, the ECO, the full sign-off of every level
with the release bars, the project's checks and the hand-off views. It
gave SIGNOFF PASS for `mcc_bank`, `mcc_arb` and `mcc_top` (release 1.2's
configuration, `signoff/mcc_top_eco.toml`, with `frozen` and `equiv`
passing: cells_added 5, cells_removed 2, cells_resized 0, cells_moved 0,
nets_rerouted 43; every register and output proved equal to the changed
synthesis). The flat checks across both levels pass on the changed top:
the clock (insertion at most 505.4 ps, skew 69.7 ps at SS, as in release
1.1) and every bus through every bank position in both modes (whole
design +0.0028 ns of setup at SS and +0.0069 ns of hold at FF in `func`,
R20 and R21).

A second clean build of the same commit (run R21, 2026-12-22) gave every
stage, the ECO and every check of the project the figures of R20. Its
`make -j3 signoff` did not end cleanly: the kernel stopped the top's
sign-off run for lack of memory while three further layout rules draws
of the top ran beside it (exit status 2). `make signoff-release` then ran
`signoff run --release` at every level, each in its own folder, and gave
SIGNOFF PASS at each, `frozen` and `equiv` passing at the top with R20's
figures. Three further `--seed` draws of the layout rules check ran at
every level, each with no violation: 50 of the arbiter's 52 windows, 83
of the bank's 130 and 410 of the top's 946 have now been read at least
once (R21). The ECO trial on a rebuild of release 1.1 is run R19. The commits after
`8317580` change the documents and the script that counts the draws'
windows (`scripts/drc_windows.py`), not the design or the flow; `make
signoff` runs that script only on its bad input (`drc-draws-bad`), which
its new form rejects too (on R21's build).

Release 1.1 (commit `ca36066`, run R18) remains the frozen design from which
release 1.2's top starts; release 1.0 is commit `79af537` (run R17).

## Targets and results

The table lists the targets of the requirements against the latest
measurement and the run that made it. Figures that rest on the typical-only
SRAM models are estimates, as are the top's figures before extraction.

| Target | Required | Measured | Run |
|---|---|---|---|
| Hit latency, request to `rsp_valid` | at most 14 cycles | 9 cycles, every uncontended hit of every run held to 14 | bench `+test=workload`, sign-off bench of R20 |
| Hit bandwidth, four conflict-free pipes | at least 114 GB/s | 115.2 GB/s | bench `+test=workload`, R20 |
| Core clock at SS 0.63 V 100 C, 5% OCV, 33 ps | 1.111 ns | sign-off setup slack: arbiter +0.0078 ns, bank +0.0005 ns, top +0.0028 ns | R20 |
| Hold at FF, 8 ps | met | sign-off hold slack: arbiter +0.0099 ns, bank +0.0069 ns, top +0.0149 ns | R20 |
| Insertion delay / skew, both levels | 600 ps / 100 ps | flat clock check on the final views: at most 505.4 ps, skew 69.7 ps at SS; 308.9 ps, 61.5 ps at FF (pass) | R20, `check-clock-levels` |
| Port budgets (pipes 445, progress 500, AXI 555 ps, APB 40%) | met | setup and hold met at every port of the top (sign-off slack check) and on every bus across both levels (flat timing on sign-off's outputs, both modes) | R20 |
| Utilization at floorplan | bank 53%, arbiter 58% | 53.0%, 58.0% | `check_floorplan.py`, R20 |
| Die area (frozen outlines) | bank 11,034.41, arbiter 4,728.12, top 92,163.33 um2 | bank 11,034, arbiter 4,728, top 92,163 um2 (sign-off goals pass at every level) | R20 |
| Channels between partitions | at most 12 um | 11.934 um | floorplan of the top |
| SLVT share | at most 28% of cells | share of the standard cells in each level's final netlist: bank 14.4%, arbiter 1.5%, top 0.06%; 9.9% over all levels with the bank four times (13,784 of 139,808) | R20, `cell-counts` |
| Layers | partitions M1-M6, top M7, M8-M9 power | partitions routed on M2-M6, top on M2-M7 | R20 |
| Static IR drop | at most 3% per rail; the project's budget gives each partition 1% and the top 2%, since the drops add | arbiter 0.24%, bank 0.71%, top 1.13% of the supply (all estimates on Liberty power and typical-only SRAM models) | R20 |
| Mutants caught | at least 85% | top 29 of 30, arbiter 30 of 30, bank 30 of 30; control mutants (at least 70%): top 20 of 20, arbiter 20 of 20, bank 20 of 20 | sign-off mutants, R20 |
| Size | about 113,000 cells as placed | standard cells as placed, taps, fillers and decaps left out: bank 22,325 (four copies), arbiter 20,782, top 20,972, 131,054 over all levels; 139,808 in the final databases (clock trees and hold buffers added); 114,238 after synthesis. The sign-off's `all_levels_cells` counts synthesis logic cells without buffers and ties; placement adds the buffers of its slew, capacitance, fanout and timing repair, so the placed count lies above the estimate | R20, `cell-counts` |

## Status

Closed: the specification, interface specification and review table; the
Murphi message and cycle models; the Python reference model; the RTL of every
level at full size; the self-checking testbench (12 runs, all pass, coverage
99.3% of lines and 98.3% of branches, every uncontended hit held to 14 cycles, each reset alone in
mid-traffic and at its first cycle, every control mutant of the partitions
caught); constraints by mode; synthesis, floorplan, power grid, scan, clock
trees, routing, timing ECO, GDS and abstracts of every level; release 1.2's
functional ECO of the top (`eco/`, `flow/eco_func.mk`) with its test
`control_reset`, which fails on release 1.1's RTL; the sign-off of every
level (SIGNOFF PASS with the release bars in R20, and in the separate
release runs of R21, `frozen` and `equiv` at the top); the top's station
regions and fill repeaters; the flat clock
check across both levels and the flat timing check of every bus through
every bank position (`make check-clock-levels`, `make check-flat-timing`);
the scan shift, four-state reset and floorplan checks; the hand-off views
(`make handoff`); three further draws of the sign-off's sampled layout
rules check at each level (`make drc-draws`, run R21); the release runs
R17, R18, R20 and R21 (`runs/`). `signoff/pending` holds no row.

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
same result, so the cause was not traced. The reference model stored a
progress write made during a release until release 1.2, against the
interface specification and the RTL, which drop it; the model and its test
now drop it. The `watermark` test allows 14 cycles from the progress write
that opens the gate to the hit's response, where the interface
specification gives 12; `control_reset` holds its hits to 12, and bounds
its misses only by the scoreboard's general 3,000-cycle limit. The top's sinks lie near 500 ps,
above the 400 ps that the plan aimed at, because the global router takes no
wire across a partition and the north strip's trunks go round them. The
partition reset register and the address lookup stage of the AXI master
have no placement region. The flat timing check reads the slew at the first
gates behind a partition pin against the pin's 250 ps limit, which is
stricter than the limit intends. The sign-off command's layout rules check
samples windows of the die; with three further draws at this release,
50 of the arbiter's 52 windows, 83 of the bank's 130 and 410 of the
top's 946 have been read at least once, and the rest have not. The ECO's detailed router runs its passes over the whole
die and may move wires beside the touched nets (the wiring of 24 nets besides the 18 touched ones in R20, 19 of them clock trunk nets, their connections unchanged in R20);
holding the other nets as fixed wiring was not tried. The ECO's patch matches gates by
structure, so logic that synthesis maps differently around the change is
copied as new cells even where it computes what the routed netlist already
has; its check of the patched netlist on random words is a screening, and
the sign-off's `equiv` proof covers it (a signature match on an address
decoder passed the words and failed `equiv` in R19). Release 1.1's top, rebuilt in R20 as
the ECO's start, was not signed off again there; its stage reports equal
R18's. The ECO's midway slew buffer of the timing ECO walks a net's route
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
the reference model's tests and the ECO scripts' small cases, the testbench,
coverage and mutants through `signoff` for release 1.1's frozen design and
for release 1.2 (the patched copy), `control_reset` on release 1.1's RTL
(where it must fail), the check that the frozen design equals release 1.1's
commit, the bank through placement with its floorplan and scan shift checks,
the four-state reset simulation, the floorplan, scan and reset checks on
their bad inputs, and the early sign-off of every level. The bad cases of
the clock and flat timing checks need the routed levels and run in `make
signoff` (`check-bad`), not in CI. The frozen check reads the release commit
from the repository's history, so a checkout needs that history.

| Command | Result |
|---|---|
| `make synth` | netlists of every level in `build/<level>/synth.v` |
| `make place-bank`, `place-arb` | floorplan, power grid, scan and placement |
| `make final-bank`, `final-arb` | clock tree, routing, timing ECO, fill and GDS |
| `make abstract-bank`, `abstract-arb` | LEF and one Liberty view per corner, each in its own session |
| `make final-top` | release 1.1's top on the routed partitions' views, to GDS (the ECO's start) |
| `make eco-source` | `rtl/` and `tb/` copied to `build/eco/source` with the patches of `eco/` applied |
| `make eco-patch`, `eco-func`, `final-eco` | release 1.2's top: the logic patch, the ECO on release 1.1's final database, and its final views and GDS in `build/eco/mcc_top` |
| `make frozen-unchanged`, `eco-test-first` | the frozen design against release 1.1's commit; `control_reset` on release 1.1's RTL, which must fail |
| `make handoff HANDOFF_SOURCE=build/eco/mcc_top` | the macro's GDS, LEF, Liberty, netlist, SPEF and stand-alone SDC (`make signoff` names the ECO's folder) |
| `make -j3 signoff` | every level to GDS, release 1.2's ECO, the full sign-off of each level, the project's checks and the hand-off views (2 h 41 min in R20); `SIGNOFF_FLAGS=--record` or `--release` is passed to each sign-off run |
| `make signoff-release` | `signoff run --release` at every level, each in its own folder |
| `make drc-draws` | three further `--seed` draws of the sign-off's layout rules check at each level, and the windows read |
| `make cell-counts` | each level's cells by kind at placement and in the final database, and the SLVT share |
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

Release 1.2's top is signed off by `signoff/mcc_top_eco.toml` into
`build/signoff/mcc_top`; `signoff/mcc_top.toml` is release 1.1's, and both
read the locked limits and `signoff/mcc_top.common.toml`.

Documents: `doc/spec.rst` (the specification, floorplan and clocking),
`doc/interface.rst` (ports, registers and behaviour), `doc/design_review.rst`,
`doc/protocol_models.rst`, `doc/bus_plan.rst`, `doc/integration.rst`,
`doc/checks.rst`. Run records are in `runs/`.
