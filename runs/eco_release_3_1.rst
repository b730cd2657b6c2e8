==========================================================================
E1 to E5, R29 and R30 Release 3.1: the metal-only ECO on release 3.0's top
==========================================================================

The ECO's trials are named E1 to E5, apart from release 3.0's trial
placements and runs (run record R24 to R28); R29 and R30 are release
3.1's runs from clean clones.

1 The runs
==========

Release 3.1 changes two things at the top (Tarnow-MCC specification,
section 13.4): an AXI read beat with ``rlast`` 0 is taken as an error
response, and ``ID`` reads 0x4D43_4302, its low byte the layout revision.
Both are made as a metal-only ECO on release 3.0's routed top (commit
``284198f``, run R28) with the spare cells that release 3.0 placed. The
sources of release 3.0 stay as they are (``make frozen-unchanged``: 72
files equal to ``284198f``), and the change lives in ``eco/`` as patches.

The trials E1 to E5 ran on a copy of R28's build folder (its three
levels' databases, views and partition sign-off folders, copied on
2026-12-23 at 17:58 UTC). The machine was then replaced and the copy was
lost; R29 and R30 built release 3.0's databases again from an empty build
folder, by the same stages, with the same figures at every stage that R28
reports (section 6).

- E1: the first routing session of the touched nets, left free, moved the
  wiring of 26 untouched nets, the PCLK trunk (``pclk``,
  ``clknet_0_pclk``) among them; the splice check failed on 40 places
  where a touched net came within 0.3 um of a moved net's release wiring
  (section 3).
- E2: the wiring near the touched nets held as special wiring; the
  detailed router reached 0 violations and then crashed writing its pin
  access points back to the database (signal 11 in
  ``drt::io::Writer::updateDbAccessPoints``), with the held nets' pins
  still on them.
- E3: the held nets' pins taken off them in the routing session; routed,
  spliced and finished, with every check of the layout passing, but hold
  at ``fill_err_reg`` missed (section 5).
- E4: E3 with delay chains of spare gates on the error register's inputs.
  Every layout check of the flow passed, and the sign-off's ``routing``
  check failed on 7 corner spacing violations on M2 and M3 between spliced
  and held wires (section 3); the sign-off run was stopped there.
- E5: E4 with the held wiring on M2 and M3 near the touched nets widened
  by the corner spacing in the routing session. Its detailed router still
  had 63 violations after 13 iterations (22:09 to 22:56 UTC) and was
  stopped; the widening is not kept in the flow.
- R29: a clean clone of ``0f96be4`` with an empty build folder, ``make -j3
  signoff SIGNOFF_FLAGS=--release`` (2026-12-24, 00:36:03 to 03:11:01 UTC,
  exit status 2). Its routing session holds every untouched net with its
  wiring encoded again as FIXED (section 3), in place of special wiring.
  It gave SIGNOFF PASS for ``mcc_bank``, ``mcc_arb`` and, with the ECO's
  configuration, ``mcc_top``; every project check and the hand-off views
  passed, and the last step, the flat timing check on sign-off's outputs,
  stopped in every session on an error of the project's script (section
  6). A first start of ``6d422e9`` at 00:35:25 stopped at once: make had
  no rule for release 3.0's spare list in an empty build folder.
- R30: a clean clone of ``e30d1a0`` (R29's commit with the flat timing
  script corrected) with an empty build folder, the same make, 03:18:10 to
  07:05:47 UTC, exit status 0: SIGNOFF PASS at every level, release 3.1's
  release run (section 7).

2 The change and its patch
==========================

``scripts/eco_patch.py`` compares the synthesis of release 3.0's RTL with
the synthesis of the patched RTL (``build/eco/mcc_top/synth.v``, 15 s).
Random words found one register that differs, ``fill_err_reg``; the two
bits of the APB read data that carry the ID's low byte differ only when a
read of address 0 starts, which 1,024 random words of any bias miss. The
script therefore compares every register's input by structure as well and
gives z3 each register whose cone differs by structure (542): 2 proved
different (``apb_prdata[0]_reg``, ``apb_prdata[1]_reg``), 513 proved equal,
27 undecided within z3's resource limit (adder stages of the address
lookup, ``tree_sum_q`` and ``tree_carry_q``, equal on every random word,
not patched; the sign-off's ``equiv`` proves the final netlist against the
changed synthesis). The patch: 7 cells of the changed synthesis, for
``fill_err_reg`` an OR3 and an inverter (``!rlast | rresp[0] | rresp[1]``),
for the two read-data bits an AO32 and an inverter, and an AO21, a NAND2
and an OA21; one patch input, the ID decoder, is a routed net proved equal
by z3.

``scripts/eco_spares.py`` maps the patch onto spare cells
(``build/eco/mcc_top/eco_spares.rpt``, extract)::

    tree of eco31_cell_0 (apb_prdata[0]): AO32 + INV, gate by gate, group 10
      spare_g10_10 AO32x1 (104.598, 11.070)  A1 place8657/Y 18.6 um, A3 _24373_/Y 19.2 um,
                                              B1 _15121_/Y 24.3 um, B2 _24527_/Y 24.0 um
                                              Y -> apb_prdata[0]_reg/D 22.5 um
      spare_g10_2  INVx1  (103.086, 11.340)  A bridge_rdata[0]_reg/QN 36.5 um
    tree of eco31_cell_2 (apb_prdata[1]): AO21 + NAND2 + OA21, gate by gate, group 10
      spare_g10_4  AO21x1 (103.572, 10.530)  B _24582_/Y 24.9 um, Y -> apb_prdata[1]_reg/D 25.6 um
      spare_g10_9  NAND2x1 (104.598, 10.800) A bridge_rdata[1]_reg/QN 36.6 um, B place7795/Y 19.1 um
      spare_g10_8  OA21x2 (104.058, 11.340)  A1 _15131_/Y 27.1 um, A2 place7795/Y 20.2 um, B _24361_/Y 24.7 um
    tree of eco31_cell_5 (fill_err): OR3 + INV, two spare gates, group 35
      spare_g35_9  NAND2x1 (100.548, 194.670) Y -> fill_err_reg/D 17.8 um
      spare_g35_7  NOR2x1  (99.792, 194.940)  the two response inputs, each behind its chain
      delay chains (spare gates with their inputs joined, the rest tied low):
        axi_rlast (pin 35.2 um away): spare_g35_6 BUFx2, spare_g35_10 AO32x1, spare_g35_4 AO21x1,
                                      spare_g35_5 AO21x1, spare_g35_11 AO22x1 -> NAND2 A
        hold14243/Y (31.1 um): spare_g35_8 OA21x2, spare_g12_6 BUFx2 -> NOR2 B
        hold14705/Y (75.3 um): spare_g12_10 AO32x1, spare_g12_4 AO21x1 -> NOR2 A

Sixteen spares are used: five in group 10, nine in group 35 and two in
group 12. The freed tie inputs are 37 (``eco_touched.json``); every tie
net keeps its tie cell and the spares that it still serves. Three gates
of release 3.0 are left without loads, in place and connected at their
inputs: ``_24611_`` (AO21x1, the old ``apb_prdata[0]`` input), ``_24574_``
(AO32x1, the old ``apb_prdata[1]`` input) and ``hold14245`` (BUFx2, the
last hold buffer of the old ``fill_err`` input). No cell is added, removed,
moved or resized, and no filler changes.

The delay chains come from E3's timing (section 5): ``axi_rlast`` had no
hold buffer in release 3.0, where it was unread, and the patch takes the
response bits before their last hold buffer, ``hold14245``, which drove
the old gate alone.

3 Routing and splice
====================

``flow/eco_metal_top.tcl`` reconnects the spares on R28's final database
and lists the touched nets (42 in E4: 16 new nets, the nets that gain a
spare input, the tie nets that lose one, the nets that lose a register
pin); each loses its wiring and guides (``5_2_eco_connect.odb``).
``flow/eco_metal_fix.py`` writes a scratch database for the routing
session. In E2 to E5 every other signal or clock net whose wiring came
within 12 um of a touched net's cells was special wiring there, with its
pins taken off (E3: 5,564 nets, 157,989 shapes). The detailed router
keeps its spacing rules to special wiring but not the corner spacing of
ASAP7's M2 to M5 (0.020 um on M2 and M3, 0.048 um at convex corners on M4
and M5): E4's sign-off found 6 corner spacing violations, each between a
spliced and a held wire, for example ``_12216_`` and ``_12293_`` on M2 at
(115.656, 2.871) um and ``_03912_`` and ``axi_rlast`` on M3 at (100.683,
194.532) um. In E5 each held rectangle on M2 to M5, and the metal of each
held via, has a copy widened by that spacing: with every held shape on M2
to M5 widened (386,428 shapes) the router was left 29,500 violations and
was stopped at once; with the shapes on M2 and M3 near the touched nets
alone (212,912 shapes) it came down from 510 to 63 in 13 iterations and
was stopped.

Since R29 the script holds every untouched signal and clock net as a
regular net, pins kept, with its wiring decoded and encoded again, shape
for shape, with the wire type FIXED (the clock nets with their
non-default rule). The detailed router reads a net whose wiring is FIXED
as a fixed net: it never rips it up or moves it, and once any net is
fixed it routes in its incremental mode throughout; the touched nets are
then checked against the fixed ones as against any routed net, corner
spacing included. The script compares each net's shapes and opcodes
before and after the encoding and stops on wiring it can't encode again
exactly (junctions, virtual wires, a rule within a path, a point's mask
colour). It was tried first on the arbiter's routed database of an
interrupted build in this session: 12 nets unrouted and routed again with
21,577 nets held, 0 violations after two iterations (6 min, 8 threads),
no net moved. In R29: 29,791 nets held (472,607 shapes), and
``flow/eco_metal_route.tcl`` routed the 42 touched nets (incremental
global route, then the detailed router; E4's session took 18 to 21 min);
the detailed router's violations went 64, 10, 1, 0 in four
iterations, and the session took 1,200 s with 8 threads.
``flow/eco_metal_splice.tcl`` copies the touched nets' wiring alone into
the connected database, and ``scripts/eco_wires.py`` checks the splice:
every touched net equal to the routing session's, each net held FIXED
equal there to its release wiring (the wire type apart), and no spliced
net within 0.3 um of the release wiring of a net that the routing session
moved. R29::

    spliced wiring shapes 4922, moved nets' release shapes 0, closer than 0.30 um: 0
    touched nets 42, held FIXED there 29791, moved by the routing session 0
    ECO WIRES PASS

(E4, held as special wiring near the touched nets: 298 nets outside the
held region moved in the session, none within 0.3 um; E1: 26 moved, 40
places within 0.3 um, FAIL.)

The final stage (``flow/finish_top.tcl``, as in the release) then writes
the views, and ``scripts/eco_diff.py`` holds the final DEF to release
3.0's with no room for a router move (E4 and R29 alike)::

    cells_added 0, cells_removed 0, fillers_added 0, fillers_removed 0
    cells_resized 0, cells_moved 0
    nets_added 16 (eco31_net_0 to eco31_net_15), nets_removed 0
    nets_rerouted 26, every one touched by the ECO
    ECO DIFF PASS

4 Mask layers
=============

``scripts/gds_layer_diff.py`` compares release 3.0's GDS with the ECO's
layer by layer. In R29 (``make gds-layer-diff`` within ``make signoff``,
release 3.0's GDS of the same build, 19.9 s, 4 threads) the 17 base layers
(well, fin, gate, gate cut, active, implants, LIG, LISD, V0, SDT,
threshold layers, boundary) are identical, and these layers differ (XOR
area, polygons)::

    M1 19/0   0.005474 um2    31   (pin access patches; no cell's own M1)
    V1 21/0   0.046008 um2   142
    M2 20/0   8.009730 um2   432
    V2 25/0   0.237492 um2   733
    M3 30/0   6.893010 um2   373
    V3 35/0   0.028512 um2    66
    M4 40/0   0.734736 um2    31
    V4 45/0   0.002880 um2     5
    M5 50/0   0.038568 um2     3   (the axi_rlast pin's layer)

The changes lie between x 71.6 and 134.2 um over the die's height. E4's
comparison (R28's GDS against E4's, 17.7 s) named the same layers, with
M2 7.94, M3 7.15, M4 1.07, V2 0.240, V1 0.058, V3 0.042, M5 0.024, M1
0.006 and V4 0.006 um2.

V5 and M6 to M9 and their vias are unchanged. The change is routed on M2
to M5: axi_rlast's pin stands on M5, so M5 is the fewest layers that
reach; every cell pin is on M1. The script fails on a copy of release
3.0's GDS with one flip-flop moved by 0.054 um (``make
gds-layer-diff-bad``: Active, LISD and V0 named).

5 Timing of the changed paths
=============================

``flow/final_report_top.tcl`` times each corner in a session of its own,
in both modes, with the changed paths (``make final-report-check
changed-paths-check``, margins: setup 0, hold 5 ps). Slack in ns:

=====================  ========  ========  ========  ========  ========  ========
path                   SS setup  SS hold   TT setup  TT hold   FF setup  FF hold
=====================  ========  ========  ========  ========  ========  ========
E3 axi_rlast           +0.3896   -0.0690   +0.4365   -0.0567   +0.4616   -0.0498
E3 axi_rresp           +0.2511   +0.0095   +0.3419   -0.0049   +0.3919   -0.0130
E4 axi_rlast           +0.1768   +0.0839   +0.2952   +0.0459   +0.3595   +0.0250
E4 axi_rresp           +0.0660   +0.1275   +0.2196   +0.0774   +0.3044   +0.0475
E4 prdata[0]           +0.8040   +0.1756   +0.9082   +0.1176   +0.9644   +0.0807
E4 prdata[1]           +0.8257   +0.1870   +0.9253   +0.1302   +0.9777   +0.0927
R29 axi_rlast          +0.1778   +0.0831   +0.2958   +0.0454   +0.3599   +0.0247
R29 axi_rresp          +0.0647   +0.1284   +0.2186   +0.0779   +0.3035   +0.0479
R29 prdata[0]          +0.8211   +0.1752   +0.9195   +0.1169   +0.9727   +0.0808
R29 prdata[1]          +0.8253   +0.1885   +0.9250   +0.1313   +0.9774   +0.0916
=====================  ========  ========  ========  ========  ========  ========

Setup is the ``func`` mode's (``shift`` has 5.5 ns or more on the AXI
paths, equal on the APB bits); hold is the same in both modes. The AXI
paths are timed from the pin against the specification's AXI budget (555
ps of the 1.111 ns period outside, input delay 0 at hold). The whole top
in E4: setup +0.0199 ns at SS, hold +0.0073 ns at FF; in R29 +0.0199 ns
and +0.0073 ns (R28: +0.0203, +0.0076), one corner per session.

6 Sign-offs of E4 and R29
=========================

E4's top was signed off from this checkout on the copy of R28's build
(``signoff run signoff/mcc_top_eco.toml --release``, 21:21 to about 21:55
UTC, the partitions' sign-off folders of R28 beside it). It ended SIGNOFF
FAIL on two checks, both on the same corner spacing:

- ``routing``: 5 of 7 items, Corner_Spacing on M2 (4) and M3 (3), each
  between a spliced and a held wire;
- ``drc``: 3 of 5 items, ``M2.S.6`` (4) and ``M3.S.6`` (2), "Min.
  corner-to-corner spacing", 20 nm, at the same places (190 of 946 windows
  read).

Every other check passed: lock, design, size, structure, ``equiv`` (the
final netlist against the patched RTL's synthesis), bench, crossings,
placement, coverage, ``rtl``, gatesim, ``frozen`` (15 of 15: base layers,
placement, clock tree, ports, pins, pin order and outline kept, layers V5
to M9 kept; ``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved`` 0, ``nets_rerouted`` 42), mutants, power (129.57 mW),
parasitics, electrical, slack (setup +0.019864 ns, hold +0.007258 ns),
corners, grid, exceptions, clocks, constrained, sdc, macros, lvs, ir,
levels, goals and ``record`` (against release 3.0's figures in
``runs/signoff.csv``: cell area 3,302.76 um2, wire 374,272 um). The
project's checks on E4 (``make`` with ``CHECK_INPUT=build/eco``): scan
shift of every chain, four-state reset (``ID`` reads 0x4D434302), flat
clock (slow and fast), the spare lists with the used spares
(``--used``), utilization, floorplan, cell counts, ``eco-test-first-31``,
``gds-layer-diff`` and its bad case, the per-corner reports and the
changed paths with their bad cases, and the hand-off views of the ECO all
passed; their bad cases failed as they must.

E5's layout was not finished (section 1).

R29 built every level from its clean clone. Its stage reports read R28's
figures at every stage of every level (setup and hold at placement, clock
tree, global route and the final report: the arbiter +0.0014, +0.0216 and
+0.0085, +0.0101 and +0.0092, +0.0061 and +0.0094 ns; the bank -0.0036,
+0.0017 and +0.0091, -0.0059 and +0.0091, +0.0018 and +0.0079 ns; the top
+0.0137, +0.0295 and +0.0066, +0.0208 and +0.0080, +0.0203 and -0.0065
ns), and the partitions' sign-offs read R28's figures (setup +0.009028 and
hold +0.008262 ns for the arbiter, +0.001821 and +0.007932 ns for the
bank, cell areas 2,826.7 and 3,381.3 um2): SIGNOFF PASS for ``mcc_arb``
(28 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
faults) and ``mcc_bank`` (29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults). The ECO's top was signed off with
``signoff/mcc_top_eco.toml --release`` in the make (02:42:06 to 03:09:15
UTC)::

    SIGNOFF PASS mcc_top: 31 passed; not applicable: antenna, rebuilt, faults

``routing`` 6 of 6 (0 violations, 0 shorts, 0 of 29,843 signal nets
open), ``drc`` 3 of 3 (0 violations on 190 of the 946 windows, the
default draw), ``frozen`` 15 of 15 (``cells_added``, ``cells_removed``,
``cells_resized``, ``cells_moved`` 0, ``nets_rerouted`` 42), ``equiv``,
``slack`` (setup +0.019890 ns at SS, hold +0.007272 ns at FF), power
129.57 mW, wire 374,264 um, and ``record`` 19 of 19 against release 3.0's
figures. The project's checks in the same make passed: scan shift and
four-state reset (``ID`` reads 0x4D434302), the flat clock (slow and fast),
the spare lists with the used spares, utilization, floorplan, cell counts,
``eco-test-first-31`` (``rlast_error`` and ``id_revision`` fail on release
3.0's RTL: "STATUS reads 0x00000000 after a beat with rlast 0 and OKAY,
expected 0x00000002", "ID reads 0x4D434301 after reset, expected
0x4D434302"; both pass on the patched RTL), ``gds-layer-diff`` (section 4)
and its bad case, the per-corner reports and the changed paths (section
5) with their bad cases, and the hand-off views of the ECO.

The make's last step, ``make check-flat-timing``, stopped in each of its
four sessions at the AXI buses that this ECO added to
``scripts/flat_timing.tcl``: ``Error 100: flat_timing.tcl line 1,
unsupported object type Port`` (``get_nets -of_objects`` takes no port).
The script now finds a port's net by its name, and fails a bus on a port
without one (commit ``e30d1a0``). On R29's sign-off outputs it then
passed in both modes and corners (1 min 42 s)::

    AXI inputs    266 pins  setup +0.0647 ns (SS)  hold +0.0204 ns (FF)
    AXI outputs    60 pins  setup +0.1866 ns (SS)  hold +0.0735 ns (FF)
    all paths               setup +0.0199 ns (SS)  hold +0.0030 ns (FF), func
    FLAT TIMING func slow PASS, func fast PASS, shift slow PASS, shift fast PASS

The hold of +0.0030 ns at FF is release 3.0's, on the return lanes from
``u_bank0`` (run record R24 to R28, section 7).

The top's ``--record`` run was made from a second clone of ``e30d1a0``
whose build folder was a link to R29's, in its own folder
(``build/signoff-record/mcc_top``), from 03:18:23 to 04:08:07 UTC, beside
R30's make::

    SIGNOFF PASS mcc_top: 30 passed; not applicable: antenna, rebuilt, faults, record

It changed four of the top's figures in ``runs/signoff.csv``: setup slack
0.020312 to 0.01989 ns, hold slack 0.007571 to 0.007272 ns, synthesis
cells 16,834 to 16,796 (the patched RTL's synthesis, against which
``equiv`` proves the final netlist), and wire 373,679 to 374,264 um; cell
area, power and the other figures are as recorded for release 3.0. The
partitions' rows stay release 3.0's: their layout is release 3.0's.

Three further draws of the top's layout rules check (``make
drc-draws-mcc_top`` in that clone, ``signoff run signoff/mcc_top_eco.toml
--only drc --seed`` 1, 2 and 3, each in its own folder, 04:08:14 to
06:02:31 UTC beside R30's make, about 33 min a draw) found no violation;
``scripts/drc_windows.py`` lists the windows read::

    sign-off   drc pass  windows read 190, new 190, violations 0
    seed1      drc pass  windows read 190, new  92, violations 0
    seed2      drc pass  windows read 190, new  71, violations 0
    seed3      drc pass  windows read 190, new  58, violations 0
    read at least once: 411 of 946 windows (43 columns x 22 rows)

The ECO's changes lie between x 71.6 and 134.2 um (section 4), in columns
c7 to c13 of the 9.886 um window grid, where 91 of the 154 windows have
been read; 535 windows of the ECO's top have not been read in any draw.

7 R30, the release run
======================

R30 built commit ``e30d1a0`` from a clean clone with an empty build folder
(a link to a new folder under ``/var/cache``) and the locked limits beside
it: ``make -j3 signoff SIGNOFF_FLAGS=--release``, 2026-12-24, 03:18:10 to
07:05:47 UTC (3 h 48 min, slower than R29 for the top's ``--record`` run, the three
``drc`` draws and a CI run beside it), exit status 0. It gave SIGNOFF PASS
with the release bars for ``mcc_arb`` (28 passed), ``mcc_bank`` (29
passed) and, with the ECO's configuration, ``mcc_top`` (31 passed; not
applicable: antenna, rebuilt, faults), with R29's figures; the project's
checks, the hand-off views and the flat timing check in both modes and
corners passed (whole design +0.0199 ns of setup at SS and +0.0030 ns of
hold at FF in ``func``).

R30's layout is R29's: the final DEFs of the three levels, release 3.0's
top and the ECO's top, the ECO's netlist and spare list are byte-equal
(SHA-256), and ``scripts/gds_layer_diff.py`` finds no layer and no cell
that differs between R29's and R30's GDS of the ECO's top (the two files
are not byte-equal; what differs in them was not traced). The routing session of R30 held the same
29,791 nets and moved none (ECO WIRES PASS). The top's ``--record`` run
and the ``drc`` draws of section 6, made on R29's build, therefore stand
for R30.

8 Other items
=============

- The top's final report of release 3.0 (``final.rpt`` of
  ``flow/finish_top.tcl``, frozen) times the slow and fast corners in one
  session and reads hold -0.0065 ns at FF. The cause: the constraints
  choose each port budget's reference register as they are read, before
  any parasitics and with two corners loaded, so the clk budgets refer to
  ``credit_count_q[1]_reg``, whose clock arrives early (239 ps at FF,
  against 326 ps at ``fill_err_reg``). The per-corner reports of
  ``flow/final_report_top.tcl`` (parasitics before the constraints) read
  R28's sign-off figures exactly on R28's top (+0.007571 ns of hold at FF),
  and are made for the ECO (``final_slow.rpt``, ``final_typical.rpt``,
  ``final_fast.rpt``).
- The hold buffer ``hold14332`` on a net of the timing ECO's setup guard
  (``_00013_``) is not the ECO's: it is in ``4_cts.odb`` and not in
  ``3_place.odb``, put there by the clock tree stage's hold repair
  (``flow/cts_top.tcl``, ``repair_timing -hold``, 1,979 buffers), two
  stages before the guard list is written. None of the ECO's 542 cells has
  a pin on a guarded net; with ``dont_touch`` on the nets that the fast
  session buffered, a rerun of that session on a copy of ``5_route.odb``
  put no buffer on any of them. The guard holds; the clock tree stage has
  no guard, and its scripts are frozen for release 3.1.
- ``scripts/eco_patch.py`` bounds each z3 proof by a resource limit, a
  count of steps, so that the proofs decide alike on any machine and load;
  with a time limit of 10 s a point, 19 or 21 points were undecided from
  run to run. The patch is the same either way.

9 Open
======

- A build folder restored from another session can rebuild release stages
  whose inputs are unchanged: in the session of E1 to E5 a make of the
  ECO's targets on the copy of R28's build began the bank's floorplan
  again (stopped; its outputs came out byte-equal). The trials ran make
  with ``-o`` for the release's views; the cause is not traced.
- ``flow/eco_metal_fix.py`` checks its own encoding (each net's shapes and
  opcodes) but has no bad case of its own; a mis-encoded net would show
  in ``scripts/eco_wires.py``, whose bad case is a held net whose wiring
  differs from the release's (``tests/test_eco_metal.py``).
