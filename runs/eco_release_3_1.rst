==========================================================================
E1 to E5 Release 3.1: the metal-only ECO on release 3.0's routed top
==========================================================================

The ECO's trials are named E1 to E5, apart from release 3.0's trial
placements and runs (run record R24 to R28).

1 The runs
==========

Release 3.1 changes two things at the top (Tarnow-MCC specification,
section 13.4): an AXI read beat with ``rlast`` 0 is taken as an error
response, and ``ID`` reads 0x4D43_4302, its low byte the layout revision.
Both are made as a metal-only ECO on release 3.0's routed top (commit
``284198f``, run R28) with the spare cells that release 3.0 placed. The
sources of release 3.0 stay as they are (``make frozen-unchanged``: 72
files equal to ``284198f``), and the change lives in ``eco/`` as patches.

Every run of this record is a trial on a copy of R28's build folder (its
three levels' databases, views and partition sign-off folders, copied on
2026-12-23 at 17:58 UTC; R28's runs are deterministic, so a clean build of
``284198f`` gives the same databases). **No clean release run of release
3.1 has been made yet** (section 8).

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
  stopped; the widening is not kept in the flow. E4 is the layout that
  this record describes.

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
``flow/eco_metal_fix.py`` writes a scratch database in which every other
signal or clock net whose wiring comes within 12 um of a touched net's
cells is special wiring with its pins taken off (E3: 5,564 nets, 157,989
shapes). The detailed router keeps its spacing rules to special wiring
but not the corner spacing of ASAP7's M2 to M5 (0.020 um on M2 and M3,
0.048 um at convex corners on M4 and M5): E4's sign-off found 6 corner
spacing violations, each between a spliced and a held wire, for example
``_12216_`` and ``_12293_`` on M2 at (115.656, 2.871) um and ``_03912_``
and ``axi_rlast`` on M3 at (100.683, 194.532) um. In E5 each held
rectangle on M2 to M5, and the metal of each held via, has a copy widened
by that spacing: with every held shape on M2 to M5 widened (386,428
shapes) the router was left 29,500 violations and was stopped at once;
with the shapes on M2 and M3 near the touched nets alone (212,912 shapes)
it came down from 510 to 63 in 13 iterations and was stopped. The flow
keeps E4's routing session, with the miss. ``flow/eco_metal_route.tcl`` routes the touched nets there
(incremental global route, detailed route; 18 to 21 min, 8 threads, 0
violations at the end). ``flow/eco_metal_splice.tcl`` copies the touched
nets' wiring alone into the connected database, and ``scripts/eco_wires.py``
checks the splice: every touched net equal to the routing session's, and
no spliced net within 0.3 um of the release wiring of a net that the
routing session moved (E4: 298 such nets outside the held region, none
within 0.3 um; E1: 26 moved, 40 places within 0.3 um, FAIL).

The final stage (``flow/finish_top.tcl``, as in the release) then writes
the views, and ``scripts/eco_diff.py`` holds the final DEF to release
3.0's with no room for a router move (E4)::

    cells_added 0, cells_removed 0, fillers_added 0, fillers_removed 0
    cells_resized 0, cells_moved 0
    nets_added 16 (eco31_net_0 to eco31_net_15), nets_removed 0
    nets_rerouted 26, every one touched by the ECO
    ECO DIFF PASS

4 Mask layers
=============

``scripts/gds_layer_diff.py`` compares release 3.0's GDS (R28) with E4's
layer by layer (17.7 s, 4 threads): the 17 base layers (well, fin, gate,
gate cut, active, implants, LIG, LISD, V0, SDT, threshold layers, boundary)
are identical, and these layers differ (XOR area, polygons)::

    M1 19/0   0.006184 um2    35   (pin access patches; no cell's own M1)
    V1 21/0   0.058320 um2   180
    M2 20/0   7.943148 um2   441
    V2 25/0   0.240408 um2   742
    M3 30/0   7.153776 um2   396
    V3 35/0   0.041904 um2    97
    M4 40/0   1.073928 um2    45
    V4 45/0   0.005760 um2    10
    M5 50/0   0.023688 um2     5   (the axi_rlast pin's layer)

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
=====================  ========  ========  ========  ========  ========  ========

Setup is the ``func`` mode's (``shift`` has 5.5 ns or more on the AXI
paths, equal on the APB bits); hold is the same in both modes. The AXI
paths are timed from the pin against the specification's AXI budget (555
ps of the 1.111 ns period outside, input delay 0 at hold). The whole top
in E4: setup +0.0199 ns at SS, hold +0.0073 ns at FF (R28: +0.0203,
+0.0076), one corner per session.

6 Sign-off of E4
================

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

E5's layout was not finished (section 1). The routing check and the
layout rules check therefore stay failed for release 3.1.

7 Other items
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

8 Open
======

- The six corner-to-corner spacing violations of E4 (M2 and M3, 20 nm)
  between spliced and held wires, and so the top's SIGNOFF PASS. Ways
  not yet tried: holding fewer nets fixed (only those that a free session
  moves near the touched nets, which the router then checks in full), or
  a second routing session of the touched nets in violation with
  blockages at the places found.
- After that: the flat timing check of every bus on sign-off's outputs,
  the ``--record`` runs for ``runs/signoff.csv``, three ``drc`` draws of the
  top, and the clean release run.
- The clean release run of release 3.1 (``make -j3 signoff
  SIGNOFF_FLAGS=--release`` from a clean checkout and an empty build
  folder) has not been made: it takes about three hours (R28's 2 h 14 min
  and the ECO), and E4's figures stand in for it until then.
- A build folder restored from another session can rebuild release stages
  whose inputs are unchanged: in this session a make of the ECO's
  targets on the copy of R28's build began the bank's floorplan again
  (stopped; its outputs came out byte-equal). The trials ran make with
  ``-o`` for the release's views.
