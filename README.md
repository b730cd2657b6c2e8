# Tarnow-MCC

Tarnow-MCC is the motion-compensation reference cache and fetch arbiter of
an 8K frame-parallel HEVC/AV1 decoder. Four reconstruction pipes fetch
256-bit reference lines over credit-based request ports. The cache holds
1,024 lines in four banks of 64 four-way sets, gates every fetch on the
progress of its reference picture, and reads misses over one AXI4 master.
It is built in ASAP7 at 900 MHz as a top level with a bank partition placed
four times and an arbiter partition.

![Routed top of release 4.0 (run R34): the four banks in the middle row, the arbiter at the centre of the south strip, the return lanes crossing the channels (drawn by make doc/images/mcc_top_routed.png)](doc/images/mcc_top_routed.png)

**Release 4.0** is commit `0cb704e`, signed off by run R34 (run record
R34, `runs/r34_release_4_0.rst`). Commits after it change documents only.
Against release 3.1 it changes:

- the APB slave's end of an access that meets a core reset (interface
  specification, section 5.1; Tarnow-MCC specification, sections 3.2 and
  13.5). The slave refuses an access at once while its synchronized copy
  of the core's reset status is low, and ends an access that it has
  passed to the core only on the core's answer. The core answers during
  its reset too, at once and with an error, unless it had answered the
  access before the reset, which keeps that answer. The bench's test
  `core_reset_cut` covers it;
- `ID`, which reads 0x4D43_4303; its low byte is the layout revision
  (0x03);
- the top's layout: the top is synthesized, placed and routed again from
  the RTL, which holds release 3.1's changes, by release 3.0's stages; its
  600 spare cells are unused. The partitions keep release 3.0's layout,
  built again by the same stages;
- the top's timing ECO, which reads a hold view of each partition
  (`flow/hold_view.tcl`) beside its timing view for hold, because a timing
  view's arc carries only its longest path (integration notes, section 2).

R34 is `make -j3 signoff SIGNOFF_FLAGS=--release` of `0cb704e` from a
clean checkout and an empty build folder, with the locked limits beside
the checkout, on 2026-12-25 from 05:16:57 to 10:30:17 UTC (5 h 13 min, exit
status 0). It gave SIGNOFF PASS with the release bars for `mcc_bank`
(29 passed), `mcc_arb` (28) and `mcc_top` (30), with the
locked limits and `runs/signoff.csv` compared. The top's sign-off reads
+0.0107 ns of setup at SS and +0.0076 ns of hold at FF. The flat
timing check across both levels passes every bus in both modes (whole
design +0.0107 ns of setup at SS and +0.0076 ns of hold at FF in
`func`), and the flat clock check reads at most 511.4 ps with
68.6 ps of skew at SS (312.0 ps and 58.3 ps at FF). The
scan shift through every chain, the four-state reset simulation, the spare
check, the floorplan and utilization checks and the per-corner final
reports passed, each with its bad case, and the cell counts and the
hand-off views were made.

Earlier releases stay buildable from their commits: `git checkout
COMMIT`, then `make -j3 signoff SIGNOFF_FLAGS=--release` in an empty build
folder with the locked limits beside the checkout. Their changes are
listed in the Tarnow-MCC specification, section 13, and their runs in
`runs/`.

| Release | Commit | Release run | What it is |
|---|---|---|---|
| 3.1 | `e30d1a0` | R30, 3 h 48 min | metal-only ECO on release 3.0's top with 16 spare cells: a read beat with `rlast` low is an error response, `ID` 0x4D43_4302 |
| 3.0 | `284198f` | R28, 2 h 14 min | every level laid out again, the arbiter at 58% at floorplan, the spare reach set from an ECO's wire cost |
| 2.0 | `3707caf` | R23, 2 h 35 min | every level laid out again with spare cells |
| 1.2 | `8317580` | R20 and R21 | functional ECO: `CONTROL` resets to 0x0000_0102 |
| 1.1 | `ca36066` | R18 | via pads over the tag SRAMs trimmed |
| 1.0 | `79af537` | R17 | first release |

Release 3.1's makefiles, patches, scripts and their tests stay in the tree
and run at its commit (section Building and testing).

## Targets and results

The table lists the targets of the requirements against the latest
measurement and the run that made it. Figures that rest on the typical-only
SRAM models are estimates, as are the top's figures before extraction.

| Target | Required | Measured | Run |
|---|---|---|---|
| Hit latency, request to `rsp_valid` | at most 14 cycles | 9 cycles, every uncontended hit of every run held to 14 | bench `+test=workload`, sign-off bench of R34 |
| Hit bandwidth, four conflict-free pipes | at least 114 GB/s | 115.2 GB/s | bench `+test=workload`, R34 |
| Core clock at SS 0.63 V 100 C, 5% OCV, 33 ps | 1.111 ns | sign-off setup slack: arbiter +0.0090 ns, bank +0.0018 ns, top +0.0107 ns; flat check across both levels +0.0107 ns | R34 |
| Hold at FF, 8 ps | met | sign-off hold slack: arbiter +0.0083 ns, bank +0.0079 ns, top +0.0076 ns (on the partitions' timing views); flat check across both levels +0.0076 ns, lanes W0 and W1 from `u_bank0` +0.0164 and +0.0171 ns | R34 |
| Insertion delay / skew, both levels | 600 ps / 100 ps | flat clock check on the final views: at most 511.4 ps, skew 68.6 ps at SS; 312.0 ps, skew 58.3 ps at FF | R34, `check-clock-levels` |
| Port budgets (pipes 445, progress 500, AXI 555 ps, APB 40%) | met | setup and hold met at every port of the top (sign-off slack check) and on every bus across both levels (flat timing on sign-off's outputs, both modes) | R34 |
| Utilization at floorplan | bank 53%, arbiter 58% | bank 53.1%, arbiter 58.0%; spares are placed after the floorplan | `check-utilization`, R34 and CI |
| Die area (frozen outlines; outlines may shrink) | bank 11,034.41, arbiter 4,728.12, top 92,163.33 um2 at most | bank 11,034, arbiter 4,598 (118.260 x 38.880 um), top 92,163 um2 (sign-off goals pass at every level) | R34 |
| Channels between partitions | at most 12 um | 11.934 um | floorplan check of the top, R34 |
| SLVT share | at most 28% of cells | share of the standard cells in each level's final netlist, spares apart: bank 14.85%, arbiter 1.24%, top 0.07%; 10.15% over all levels with the bank four times (14,125 of 139,139) | R34, `cell-counts` |
| Layers | partitions M1-M6, top M7, M8-M9 power | partitions routed on M2-M6, top on M2-M7 | R34 |
| Static IR drop | at most 3% per rail; the project's budget gives each partition 1% and the top 2%, since the drops add | arbiter 0.24%, bank 0.71%, top 1.22% of the supply, worst rail (all estimates on Liberty power and typical-only SRAM models) | R34 |
| Mutants caught | at least 85% | top 29 of 30, arbiter 30 of 30, bank 30 of 30; control mutants (at least 70%): top 20 of 20, arbiter 20 of 20, bank 20 of 20 | sign-off mutants, R34 |
| Size | about 113,000 cells as placed | standard cells as placed, taps, fillers, decaps and spares left out: bank 22,322 (four copies), arbiter 20,741, top 20,938, 130,967 over all levels; 139,139 in the final databases (clock trees and hold buffers added); 114,198 after synthesis. Spare cells apart: bank 444, arbiter 312, top 600, 2,688 over all levels, with 896 tie cells of their own. The sign-off's `all_levels_cells` counts synthesis logic cells without buffers and ties; placement adds the buffers of its slew, capacitance, fanout and timing repair, so the placed count lies above the estimate | R34, `cell-counts` |

## Status

Closed: the specification, interface specification and review table; the
Murphi message and cycle models; the Python reference model; the RTL of every
level at full size; the self-checking testbench (12 runs, all pass, coverage
99.3% of lines and 98.6% of branches, every uncontended hit held to 14
cycles and every gated hit to 12 after its progress write, each reset alone
in mid-traffic and at its first cycle, every control mutant of the
partitions caught, `control_reset` failing on release 1.1's RTL and
`core_reset_cut` on release 3.1's);
constraints by mode; synthesis, floorplan, power grid, scan, spare cells,
clock trees, routing, timing ECO, GDS and abstracts of every level; the
sign-off of every level (SIGNOFF PASS with the release bars in R34 for
release 4.0); the top's station regions and fill repeaters; the flat clock
check across both levels and the flat timing check of every bus through
every bank position (`make check-clock-levels`, `make check-flat-timing`);
the scan shift, four-state reset, floorplan and spare checks; the hand-off
views with the spare lists (`make handoff`); the release runs (`runs/`);
release 4.0, the APB bridge's answer in a core reset with its test, with
the partitions' hold views in the top's timing ECO.

Open: further drc draws of release 4.0's top (only its sign-off runs' own
draws were read); hold views of the top for the hand-off (the top's own
timing models carry the longest path, and the integration notes send hold
across the macro's boundary to flat timing). Nothing else of the
requirements is open. Releases 2.0 and earlier missed the arbiter's 58%
at floorplan (56.4%; run record R22 and R23). The figures that rest on the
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
same result, so the cause was not traced. `control_reset` shares a bench
run with `registers`, and bounds its misses only by the scoreboard's
general 3,000-cycle limit. The top's sinks lie near 500 ps,
above the 400 ps that the plan aimed at, because the global router takes no
wire across a partition and the north strip's trunks go round them; the
new layout kept that clock structure. The partition reset register and the
address lookup stage of the AXI master have no placement region. Both were
tried on trial placements of release 3.0's layout: the reset register is merged by
synthesis with the AXI master's `rready` register, and held beside the
arbiter it left the `axi_rready` output 21.1 ps of setup slack; the lookup
stage held in the north strip drew the configuration registers with it and
took 4.2% more wire at global routing, for no gain in its slack of over
225 ps (run record R24 to R28, section 2). The flat timing check reads the slew at the first
gates behind a partition pin against the pin's 250 ps limit, which is
stricter than the limit intends. The sign-off command's layout rules check
samples windows of the die: with three further draws at each partition, 46 of the arbiter's 48 windows and 83 of the bank's 130 have been read at least once in their layout (R26 and R28); release 4.0's top has had only its sign-off runs' own draws (190 of its 946 windows in R34). The top's sign-off reads the partitions' timing views, whose arcs carry their longest path, so its hold at the partitions' outputs reads late; the top's timing ECO reads the partitions' hold views for hold, and only the flat timing check judges those paths at sign-off. The finish report (`final.rpt`, of `flow/finish_top.tcl`) times both corners in one session, and can read hold below the per-corner reports (R28: -0.0065 ns on AXI input paths): the constraints choose each port budget's reference register as they are read, before the parasitics and with two corners loaded, so the clk budgets refer to an early register. The per-corner reports of `flow/final_report_top.tcl` (`make final-report-check`, run by `make signoff`) time each corner in a session of its own. The clock tree stage's hold repair has no setup guard: it can put a hold buffer on a net that the timing ECO's setup guard later lists (one in release 3.0's top, run record E1 to E5, R29 and R30, section 8). On the partitions' layout the bank's reach that its slack pays for is 19.4 um (`make spare-reach`, R28), under the specification's 22 um, which was set from release 2.0's layout; the bank's farthest logic cell lies 19.1 um from a group, within both. The spare reach rests on a policy: a
metal-only ECO is taken on a path with at least the lower quartile of the
level's endpoint slack at SS, the wire is priced on the flow's wire
estimate behind a X1 spare, and the reach is counted in x plus y from the
group's centre, not along a routed wire. Spare flip-flops are in no scan chain, so
one taken into use by an ECO is not tested by scan. Release 3.1's ECO scripts and their weaknesses (run record E1 to E5, R29
and R30) stay with its commit. `core_reset_cut` sets where a pulse falls
against the `clk` edges only through its 0.36 ns steps and the drift of
`pclk` against `clk`, moves a pulse edge that would fall within 10 ps of a
`clk` edge 20 ps later, cuts writes only (no reads and no traffic), sees a
release only through `RELEASE_BUSY`, and bounds an access by 8 access
cycles, a figure of the bench's own. A build folder restored from
another session could rebuild release stages whose inputs are unchanged
(a make of the ECO's targets on a copy of R28's build began the bank's
floorplan again; stopped, its outputs byte-equal): the trials ran make with
`-o` for the release's views, and the cause is not traced.

## Tools

The project needs the machine's `signoff` command (the project's sign-off:
only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout with its Python module, GNU make,
Python 3 with pytest, and rumur for `make model`. Release 3.1's ECO
scripts, at their commit, also need z3. ASAP7 is used as installed under `$FLOW_HOME`.

## Building and testing

The test command is `make ci` (run by `.ci/run`; 12 min 37 s for `cb0a895` on a clean clone beside a layout run, under the 20-minute limit). It runs
the reference model's tests and the small cases of the spare check, the
testbench, coverage and mutants through `signoff`, the bank through
placement with its floorplan, scan shift and spare checks, both
partitions' utilization at floorplan with its bad input, the four-state
reset simulation, the floorplan, scan, spare and reset checks on their bad
inputs, and the early sign-off of every level. The bad cases of the clock
and flat timing checks need the routed levels and run in `make signoff`
(`check-bad`), not in CI.

| Command | Result |
|---|---|
| `make synth` | netlists of every level in `build/<level>/synth.v` |
| `make place-bank`, `place-arb`, `place-top` | floorplan, power grid, scan, placement and spare cells (`3_place_spares.txt`) |
| `make final-bank`, `final-arb` | clock tree, routing, timing ECO, fill, GDS and the spare list `spares.txt` |
| `make abstract-bank`, `abstract-arb` | LEF and one Liberty view per corner, each in its own session |
| `make final-top` | the top on the routed partitions' views, to GDS |
| `make handoff` | the macro's GDS, LEF, Liberty, netlist, SPEF, stand-alone SDC and spare lists |
| `make -j3 signoff` | every level to GDS, the full sign-off of each level, the project's checks and the hand-off views (5 h 13 min in R34 for release 4.0, from an empty build folder); `SIGNOFF_FLAGS=--record` or `--release` is passed to each sign-off run |
| `make signoff-release` | `signoff run --release` at every level, each in its own folder |
| `make drc-draws` | three further `--seed` draws of the sign-off's layout rules check at each level, and the windows read |
| `make cell-counts` | each level's cells by kind at placement and in the final database, spares apart, and the SLVT share |
| `make check-spares` | every level's spare list against its final DEF |
| `make bench` | every testbench run under Verilator |
| `make model` | the Murphi models (outside CI) |
| `make check-floorplan` | floorplan and scan targets of the placed levels |
| `make check-utilization` | each partition's utilization at floorplan on its floorplan database (with `check-utilization-bad`, in CI) |
| `make spare-reach` | what a metal-only ECO's added wire costs at SS against each level's endpoint slack, from which the spare reach is set |
| `make check-bad` | each project check on its bad input |
| `make final-report-check FINAL_REPORT_DIR=build/mcc_top CHANGED_PATHS=` | the top timed one corner per session in both modes (with `final-report-check-bad`) |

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

The top is signed off by `signoff/mcc_top.toml`. Release 3.1's
metal-only ECO, its top signed off by `signoff/mcc_top_eco.toml` with a
`[frozen]` table, is not part of this checkout's build or CI. Its
makefiles (`flow/eco_func.mk`, `flow/eco_test_first.mk`,
`flow/gds_diff.mk`), patches (`eco/`), scripts (`flow/eco_*`,
`scripts/eco_*.py`, `scripts/gds_layer_diff.py`) and their tests
(`tests/test_eco_*.py`, `tests/test_gds_layer_diff.py`) stay in the tree
and run at commit `e30d1a0`, where the Makefile includes them; the
patches are part of `rtl/` and `tb/` since release 4.0.

Documents: `doc/spec.rst` (the specification, floorplan and clocking),
`doc/interface.rst` (ports, registers and behaviour), `doc/design_review.rst`,
`doc/protocol_models.rst`, `doc/bus_plan.rst`, `doc/integration.rst`,
`doc/checks.rst`. Run records are in `runs/`.
