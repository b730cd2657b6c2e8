# Tarnow-MCC

Tarnow-MCC is the motion-compensation reference cache and fetch arbiter of
an 8K frame-parallel HEVC/AV1 decoder. Four reconstruction pipes fetch
256-bit reference lines over credit-based request ports. The cache holds
1,024 lines in four banks of 64 four-way sets, gates every fetch on the
progress of its reference picture, and reads misses over one AXI4 master.
It is built in ASAP7 at 900 MHz as a top level with a bank partition placed
four times and an arbiter partition.

![Routed top of release 3.1's metal-only ECO (run R29, on release 3.0's layout built again by the same stages): the four banks in the middle row, the narrower arbiter at the centre of the south strip, the return lanes crossing the channels (drawn by make doc/images/mcc_top_routed.png)](doc/images/mcc_top_routed.png)

**Release 3.1** is commit `e30d1a0`, signed off at every level in its
clean release run R30; the commits after it change `runs/signoff.csv`, the
records and the documents only. It is a metal-only ECO on release 3.0's
routed top, with the spare cells that release 3.0 placed (interface
specification, sections 2.4 and 3; Tarnow-MCC specification, section
13.4):

- an AXI read beat that arrives with `rlast` 0 is taken as an error
  response, whatever its `rresp`: `FILL_ERROR` and `ERROR_LINE` are set
  and the line is returned to the requests that waited, not installed;
- `ID` reads 0x4D43_4302; its low byte is the layout revision (0x02, was
  0x01).

The sources of release 3.0 stay as they are (`make frozen-unchanged`:
`rtl/`, `tb/`, the layout scripts and the constraints equal `284198f`);
the change is the patches of `eco/` (the RTL and the bench's tests
`rlast_error` and `id_revision`, which fail on release 3.0's RTL and pass
on the patched one, `make eco-test-first-31`). On the routed top of
release 3.0, 16 spare cells of groups 10, 12 and 35 are reconnected: 5 for
the two ID bits, 2 for the error register's new gate and 9 used as delay
gates for its hold (run record E1 to E5, R29 and R30, section 2). No cell
is added, removed, moved or resized and no filler changes. Only the 42
touched nets are routed, in a session of their own in which every other
net is held with its wiring typed FIXED, so that the detailed router
neither moves it nor routes next to it without its full rules; the touched
nets' wiring is then spliced into release 3.0's database, and every other
net keeps its wiring (`scripts/eco_wires.py`: 29,791 nets held, none
moved; `scripts/eco_diff.py`: 16 nets added, 26 rerouted, none other).
The GDS differs from release 3.0's on M1 to M5 and V1 to V4 alone (M2
8.01 um2, M3 6.89, M4 0.73, V2 0.24, V1 0.046, M5 0.039, V3 0.029, M1
0.005, V4 0.003 um2 of XOR, R29); the base layers, V5 and M6 to M9 are
identical (`make gds-layer-diff`).

Its `make -j3 signoff SIGNOFF_FLAGS=--release` ran once from a clean
checkout and an empty build folder, with the locked limits beside it (run
R30, 2026-12-24, 03:18 to 07:06 UTC, 3 h 48 min, exit status 0): release
3.0's databases built again by the same stages, with R28's figures at
every stage, the ECO, the full sign-off of every level with the release
bars, the project's checks, the hand-off views and the flat timing check.
It gave SIGNOFF PASS for `mcc_bank`, `mcc_arb` and the ECO's top
(`signoff/mcc_top_eco.toml`: 31 passed; `routing` 0 violations, `drc` 0
violations, `frozen` 15 of 15 with `cells_added`, `cells_removed`,
`cells_resized` and `cells_moved` 0 and `nets_rerouted` 42, `equiv`
against the patched RTL's synthesis), with setup +0.0199 ns and hold
+0.0073 ns at the top (release 3.0: +0.0203, +0.0076). The changed paths
meet the top's margins at every corner in both modes: `axi_rlast` to
`fill_err_reg` +0.1778 ns of setup at SS against the AXI budget and
+0.0247 ns of hold at FF; the `prdata` bits +0.82 ns and +0.08 ns or more.
The flat checks pass on the ECO's views: the clock (at most 513.8 ps,
skew 81.6 ps at SS) and every bus, the AXI bus with `rlast` among them,
in both modes (whole design +0.0199 ns of setup at SS and +0.0030 ns of
hold at FF; AXI inputs +0.0647 and +0.0204 ns). R30's layout equals that
of R29, the same make of the commit before (`0f96be4`), whose last step
stopped on an error of the flat timing script that `e30d1a0` corrects;
the top's `--record` run and three `drc` draws were made on R29's build
(run record E1 to E5, R29 and R30, `runs/eco_release_3_1.rst`).
`runs/signoff.csv` holds release 3.1's top figures; the partitions' rows
are release 3.0's, whose layout they keep. The trials E1 to E5 before it
held the nets near the touched ones as special wiring, to which the
detailed router keeps no corner spacing (E4's sign-off failed on six
corner-to-corner spacing violations).

Release 3.0 stays buildable from its commit: `git checkout 284198f`, then
`make -j3 signoff SIGNOFF_FLAGS=--release` in an empty build folder with
the locked limits beside the checkout (2 h 14 min in R28). In this
checkout `make -j3 signoff` builds release 3.0's databases by the same
stages as the start of the ECO and signs off the ECO's top
(`signoff/mcc_top_eco.toml`); release 3.0's top is not signed off again.

**Release 3.0** is commit `284198f`, signed off at every level; the
commits after it add release 3.1's ECO, whose sources leave release 3.0's
as they are (`make frozen-unchanged`). It is a
new layout of every level from release 2.0's RTL and bench, unchanged
(`rtl/` and `tb/` equal release 2.0's), with the arbiter partition at the
utilization at floorplan that the requirements give. Against release 2.0
it changes:

- the arbiter's outline: its core is narrowed from 119.448 to 116.100 um
  and keeps its 136 rows (36.720 um), so the synthesis of the frozen RTL
  fills 58.0% of it at floorplan (56.4% before); the outline is 118.260 x
  38.880 um (4,598 um2, was 4,728), and the pin order stays (Tarnow-MCC
  specification, sections 10.2 and 13.3);
- the top's floorplan on it: the arbiter stays at the centre of the south
  strip (x 153.216 um, was 151.488), and its clock regions, trunks and
  station regions follow its new edges; the top's outline, pin positions,
  channels, stations and feedthrough slots are release 2.0's;
- the spare cells: the reach is set from what a metal-only ECO's added
  wire costs at SS against the level's endpoint slack (22 um in a
  partition, 52 um at the top, counted in x plus y; `make spare-reach`),
  the bank takes 2% of its logic cells as spares (37 groups), the arbiter
  1.5% (26) and the top 3% (50), and the top's groups cover its free area;
- the top's timing ECO: it repairs hold to a 5 ps margin that every corner
  must reach after routing, each corner in a session of its own, and puts
  no hold buffer on a net with less than 100 ps of setup slack at SS
  (specification, section 13.3).

Its `make -j3 signoff SIGNOFF_FLAGS=--release` ran once from a clean
checkout and an empty build folder, with the locked limits beside it (run
R28, 2026-12-23, 13:04 to 15:18 UTC, 2 h 14 min, exit status 0):
synthesis, the layout of every level with its spares, the full sign-off
of every level with the release bars (the lock and `runs/signoff.csv`
compared), the project's checks, the cell counts, the hand-off views and
the flat timing check. It gave SIGNOFF PASS for `mcc_bank`, `mcc_arb` and
`mcc_top`. The flat checks across both levels pass: the clock (insertion
at most 513.8 ps, skew 81.2 ps at SS) and every bus through every bank
position in both modes (whole design +0.0202 ns of setup at SS and
+0.0030 ns of hold at FF in `func`). The top's sign-off reads +0.0203 ns
of setup and +0.0076 ns of hold, above its 5 ps margin. The partitions'
layout equals that of run R26 (stage reports and final DEFs), whose
partition sign-offs and drc draws stand for it, and the top's equals that
of trial T5 (final DEF, netlist and spare list). Release 3.0's
figures in `runs/signoff.csv` came from `--record` runs: the top's on
R28's build, the partitions' on R24's, whose partition layout is the
same; the top's rows now hold release 3.1's. Before it, the release
runs R24, R26 and R27 of the earlier commits `44ed3e3`, `50a8692` and
`02ff78a` stopped: R24 in the arbiter's `record` check, R26 in the top's
timing ECO, which lost setup once its hold buffers were routed, and R27
in the top's placement, when every run on the machine was stopped (run
record R24 to R28).

Release 2.0 (commit `3707caf`, runs R22 and R23) stays buildable from its
commit: `git checkout 3707caf`, then `make -j3 signoff
SIGNOFF_FLAGS=--release` in an empty build folder (2 h 35 min in R23),
with the locked limits beside the checkout. That commit was not built
again for release 3.0. Release 1.2 is commit `8317580` (runs R20 and
R21), release 1.1 commit `ca36066` (run R18), release 1.0 commit `79af537`
(run R17).

## Targets and results

The table lists the targets of the requirements against the latest
measurement and the run that made it. Figures that rest on the typical-only
SRAM models are estimates, as are the top's figures before extraction.

| Target | Required | Measured | Run |
|---|---|---|---|
| Hit latency, request to `rsp_valid` | at most 14 cycles | 9 cycles, every uncontended hit of every run held to 14 | bench `+test=workload`, sign-off bench of R28 |
| Hit bandwidth, four conflict-free pipes | at least 114 GB/s | 115.2 GB/s | bench `+test=workload`, R28 |
| Core clock at SS 0.63 V 100 C, 5% OCV, 33 ps | 1.111 ns | sign-off setup slack: arbiter +0.0090 ns, bank +0.0018 ns, top +0.0199 ns (release 3.0: +0.0203 ns) | R30 (release 3.0: R28) |
| Hold at FF, 8 ps | met | sign-off hold slack: arbiter +0.0083 ns, bank +0.0079 ns, top +0.0073 ns (release 3.0: +0.0076 ns; the top's timing ECO repairs to a 5 ps margin at every corner); flat check across both levels +0.0030 ns | R30 (release 3.0: R28) |
| Insertion delay / skew, both levels | 600 ps / 100 ps | flat clock check on the final views: at most 513.8 ps, skew 81.6 ps at SS; 311.5 ps, 63.4 ps at FF (pass; release 3.0: skew 81.2 and 63.1 ps) | R30, `check-clock-levels` |
| Port budgets (pipes 445, progress 500, AXI 555 ps, APB 40%) | met | setup and hold met at every port of the top (sign-off slack check) and on every bus across both levels (flat timing on sign-off's outputs, both modes; the AXI bus with `rlast` since release 3.1) | R30 |
| Utilization at floorplan | bank 53%, arbiter 58% | bank 53.1%, arbiter 58.0% (release 2.0 and earlier: arbiter 56.4%); spares are placed after the floorplan | `check-utilization`, R28 and CI |
| Die area (frozen outlines; outlines may shrink) | bank 11,034.41, arbiter 4,728.12, top 92,163.33 um2 at most | bank 11,034, arbiter 4,598 (118.260 x 38.880 um), top 92,163 um2 (sign-off goals pass at every level) | R28 |
| Channels between partitions | at most 12 um | 11.934 um | floorplan of the top |
| SLVT share | at most 28% of cells | share of the standard cells in each level's final netlist, spares apart: bank 14.8%, arbiter 1.2%, top 0.09%; 10.2% over all levels with the bank four times (14,129 of 138,810) | R28, `cell-counts` |
| Layers | partitions M1-M6, top M7, M8-M9 power | partitions routed on M2-M6, top on M2-M7 | R28 |
| Static IR drop | at most 3% per rail; the project's budget gives each partition 1% and the top 2%, since the drops add | arbiter 0.24%, bank 0.71%, top 1.06% of the supply (all estimates on Liberty power and typical-only SRAM models) | R30 (partitions as in R28) |
| Mutants caught | at least 85% | top 29 of 30, arbiter 30 of 30, bank 30 of 30; control mutants (at least 70%): top 20 of 20, arbiter 20 of 20, bank 20 of 20 | sign-off mutants, R30 |
| Size | about 113,000 cells as placed | standard cells as placed, taps, fillers, decaps and spares left out: bank 22,322 (four copies), arbiter 20,741, top 20,926, 130,955 over all levels; 138,810 in the final databases (clock trees and hold buffers added); 114,238 after synthesis. Spare cells apart: bank 444, arbiter 312, top 600, 2,688 over all levels, with 896 tie cells of their own. The sign-off's `all_levels_cells` counts synthesis logic cells without buffers and ties; placement adds the buffers of its slew, capacitance, fanout and timing repair, so the placed count lies above the estimate | R28, `cell-counts` |

## Status

Closed: the specification, interface specification and review table; the
Murphi message and cycle models; the Python reference model; the RTL of every
level at full size; the self-checking testbench (12 runs, all pass, coverage
99.3% of lines and 98.3% of branches, every uncontended hit held to 14
cycles and every gated hit to 12 after its progress write, each reset alone
in mid-traffic and at its first cycle, every control mutant of the
partitions caught, `control_reset` failing on release 1.1's RTL);
constraints by mode; synthesis, floorplan, power grid, scan, spare cells,
clock trees, routing, timing ECO, GDS and abstracts of every level; the
sign-off of every level (SIGNOFF PASS with the release bars in R30 for release 3.1, in R28 for release 3.0, and in R22 and R23 for release 2.0); the top's station regions and fill
repeaters; the flat clock check across both levels and the flat timing
check of every bus through every bank position (`make check-clock-levels`,
`make check-flat-timing`); the scan shift, four-state reset, floorplan and
spare checks; the hand-off views with the spare lists (`make handoff`);
the release runs R17, R18, R20, R21, R22, R23, R28 and R30 (`runs/`); the
arbiter at 58% utilization at floorplan (release 3.0); release 3.1's
metal-only ECO with its tests, patch, spares, routing session, splice,
mask layer comparison and changed paths (release 3.1). `signoff/pending`
holds no row.

Nothing of release 3.1 or of the requirements is open. Release 2.0 and earlier missed the
arbiter's 58% at floorplan (56.4%), and until release 2.0
`check_floorplan.py` judged the frozen core in place of the utilization,
so earlier versions of this table gave 58.0% where the check had measured
56.4% (R21 and R23); release 3.0 reads 58.0%. The figures that rest on the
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
tried on trial placements of release 3.0: the reset register is merged by
synthesis with the AXI master's `rready` register, and held beside the
arbiter it left the `axi_rready` output 21.1 ps of setup slack; the lookup
stage held in the north strip drew the configuration registers with it and
took 4.2% more wire at global routing, for no gain in its slack of over
225 ps (run record R24 to R28, section 2). The flat timing check reads the slew at the first
gates behind a partition pin against the pin's 250 ps limit, which is
stricter than the limit intends. The sign-off command's layout rules check
samples windows of the die; with three further draws at each level, 46 of the arbiter's 48 windows, 83 of the bank's 130 and 411 of the top's 946 have been read at least once in release 3.0's layout (R26 and R28), and 411 of 946 in release 3.1's top (R29), 91 of the 154 in the columns where the ECO changed the wiring. The top's hold margin of 5 ps holds on the partitions' timing views, which the ECO and the sign-off read; the flat timing check across both levels reads +0.0030 ns at FF on the return lanes from `u_bank0`, where the top's sign-off reads +0.0076 ns. Release 3.0's finish report (`final.rpt`, of the frozen `flow/finish_top.tcl`) times both corners in one session and reads its hold at -0.0065 ns on AXI input paths: the constraints choose each port budget's reference register as they are read, before the parasitics and with two corners loaded, so the clk budgets refer to an early register. The per-corner reports of `flow/final_report_top.tcl` read R28's sign-off figures exactly and are made for the ECO (`make final-report-check`). The hold buffer `hold14332` on a net of the timing ECO's setup guard is not the ECO's: the clock tree stage's hold repair put it there (it is in `4_cts.odb`, not in `3_place.odb`), two stages before the guard list is written; none of the ECO's 542 cells is on a guarded net (run record E1 to E5, R29 and R30, section 8). The clock tree stage has no setup guard. On release 3.0's layout the bank's reach that its slack pays for is 19.4 um (`make spare-reach`, R28), under the specification's 22 um, which was set from release 2.0's layout; the bank's farthest logic cell lies 19.1 um from a group, within both. The spare reach of release 3.0 rests on a policy: a
metal-only ECO is taken on a path with at least the lower quartile of the
level's endpoint slack at SS, the wire is priced on the flow's wire
estimate behind a X1 spare, and the reach is counted in x plus y from the
group's centre, not along a routed wire. Spare flip-flops are in no scan chain, so
one taken into use by an ECO is not tested by scan. The ECO's patch matches gates by structure, proves with z3 the registers
whose cones differ by structure, and checks the patched netlist on random
words; 27 adder registers of the address lookup stay undecided within z3's
resource limit (equal on every random word, not patched), and the
sign-off's `equiv` proof covers them. The ECO's routing session holds every
untouched net with its wiring typed FIXED and its pins on; the detailed
router runs over the whole die there (20 min with 8 threads in R29), and
the splice takes the touched nets' wiring alone (`scripts/eco_wires.py`
fails if a held net's wiring there is not the release's, or a spliced net
comes within 0.3 um of a net that the session moved). The encoding to
FIXED reads each point's mask colour but not a via's, which the Python
interface does not give; the ASAP7 flow as installed colours nothing.
Three gates of release 3.0 drive nothing after the
ECO (`_24611_`, `_24574_`, `hold14245`), and one tie cell ties nothing
(`spare_g35_tie2`); they stay in place. A build folder restored from
another session could rebuild release stages whose inputs are unchanged
(a make of the ECO's targets on a copy of R28's build began the bank's
floorplan again; stopped, its outputs byte-equal): the trials ran make with
`-o` for the release's views, and the cause is not traced.

## Tools

The project needs the machine's `signoff` command (the project's sign-off:
only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout with its Python module, z3 (the ECO
patch's proofs; `.ci/run` installs it if missing), GNU make, Python 3 with
pytest, and rumur for `make model`. ASAP7 is used as installed under `$FLOW_HOME`.

## Building and testing

The test command is `make ci` (run by `.ci/run`, about 16 minutes on this machine alone, under the 20-minute limit; 19 and 27 minutes in this session while release runs shared the machine). It runs
the reference model's tests and the small cases of the ECO and spare
scripts, the testbench, coverage and mutants through `signoff`,
`control_reset` on release 1.1's RTL taken from the history (where it must
fail), release 3.1's patched bench with its coverage and mutants, its new
tests on release 3.0's RTL (where they must fail) and on the patched RTL,
the frozen-design check and its bad inputs, the bank through
placement with its floorplan, scan shift and spare checks, both
partitions' utilization at floorplan with its bad input, the four-state
reset simulation, the floorplan, scan, spare and reset checks on their bad
inputs, and the early sign-off of every level. The bad cases of the clock
and flat timing checks need the routed levels and run in `make signoff`
(`check-bad`), not in CI. `eco-test-first` reads release 1.1's commit from
the repository's history, so a checkout needs that history.

| Command | Result |
|---|---|
| `make synth` | netlists of every level in `build/<level>/synth.v` |
| `make place-bank`, `place-arb`, `place-top` | floorplan, power grid, scan, placement and spare cells (`3_place_spares.txt`) |
| `make final-bank`, `final-arb` | clock tree, routing, timing ECO, fill, GDS and the spare list `spares.txt` |
| `make abstract-bank`, `abstract-arb` | LEF and one Liberty view per corner, each in its own session |
| `make final-top` | the top on the routed partitions' views, to GDS |
| `make handoff` | the macro's GDS, LEF, Liberty, netlist, SPEF, stand-alone SDC and spare lists |
| `make -j3 signoff` | every level to GDS, release 3.1's ECO, the full sign-off of each level, the project's checks and the hand-off views (2 h 35 min in R29 alone on the machine, 3 h 48 min in R30 beside other runs); `SIGNOFF_FLAGS=--record` or `--release` is passed to each sign-off run |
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
| `make final-eco` | release 3.1's metal-only ECO on release 3.0's routed top (`flow/eco_func.mk`): the patched sources, their synthesis, the logic patch, its spare cells, the routing session and splice, the final views, GDS and the strict diff against release 3.0 (`ECO_RELEASE` defaults to `284198f`) |
| `make gds-layer-diff` | the mask layers that differ between release 3.0's GDS and the ECO's (`gds-layer-diff-bad` moves one cell and must fail) |
| `make final-report-check changed-paths-check` | the ECO's top timed one corner per session in both modes, and its changed paths against the top's margins (each with its `-bad` case) |
| `make eco-test-first-31` | the bench's new tests on release 3.0's RTL, where they must fail, and on the patched RTL |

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

Release 3.0's top is signed off by `signoff/mcc_top.toml`, release 3.1's
ECO top by `signoff/mcc_top_eco.toml` (its `[frozen]` keeps the base
layers, placement, clock tree, ports, pins, pin order and outline of
release 3.0's final database, with no exception, and the layers V5 to M9);
both read the locked limits and `signoff/mcc_top.common.toml`.

Documents: `doc/spec.rst` (the specification, floorplan and clocking),
`doc/interface.rst` (ports, registers and behaviour), `doc/design_review.rst`,
`doc/protocol_models.rst`, `doc/bus_plan.rst`, `doc/integration.rst`,
`doc/checks.rst`. Run records are in `runs/`.
