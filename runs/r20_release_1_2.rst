=====================================================================
R20 Release 1.2: the functional ECO, and one make signoff
=====================================================================

1 The run
=========

A clean clone of commit ``8317580`` with an empty build folder (a link to
a new folder under ``/var/cache``), with the locked limits beside it before
the run began, ran::

    make -j3 signoff SIGNOFF_FLAGS=--release

It started at 17:28:47 UTC on 2026-12-22 and ended at 20:10:17 UTC (2 h 41 min 30 s) with exit
status 0. ``SIGNOFF_FLAGS=--release`` makes every sign-off run of the
make a ``signoff run --release``, each in its own folder
(``build/signoff/mcc_bank``, ``mcc_arb``, ``mcc_top``): the release bars
at every level, in the same run as the build. The make built release 1.1's
partitions and top from the frozen design, the functional ECO of release
1.2 on that top, the sign-off of every level, the project's checks, the
cell counts and the hand-off views, and then the flat timing check on the
sign-off command's outputs.

2 Release 1.1's levels
======================

The stage reports give, per stage, setup slack at SS and hold slack at FF
in ns (the flow's own figures; the top's timing ECO row gives its round's
extracted check at SS and FF alone), the stage's time in seconds from its
own log, and the time its log was last written. The last two rows are
release 1.2's functional ECO and its final stage.

============  ==================  ==========  ==========  ========  ==========
Level         Stage               Setup       Hold        Time      Ended
============  ==================  ==========  ==========  ========  ==========
``mcc_arb``   placement           +0.0024     \-          78        17:30:29
``mcc_arb``   clock tree          +0.0196     +0.0098     83        17:31:52
``mcc_arb``   global route        +0.0101     +0.0099     269       17:36:21
``mcc_arb``   detailed route      \-          \-          819       17:50:00
``mcc_arb``   timing ECO          \-          \-          29        17:50:29
``mcc_arb``   final               +0.0072     +0.0101     29        17:50:58
``mcc_bank``  placement           -0.0030     \-          135       17:31:40
``mcc_bank``  clock tree          +0.0023     +0.0092     93        17:33:13
``mcc_bank``  global route        +0.0018     +0.0082     301       17:38:15
``mcc_bank``  detailed route      \-          \-          836       17:52:11
``mcc_bank``  timing ECO          \-          \-          643       18:02:54
``mcc_bank``  final               +0.0005     +0.0069     40        18:03:34
``mcc_top``   power grid          \-          \-          175       18:07:02
``mcc_top``   placement           +0.0194     \-          449       18:14:32
``mcc_top``   clock tree          +0.0344     +0.0083     196       18:17:48
``mcc_top``   global route        +0.0208     +0.0080     127       18:19:55
``mcc_top``   detailed route      \-          \-          1,657     18:47:32
``mcc_top``   timing ECO          +0.0032     +0.0042     1,221     19:07:53
``mcc_top``   final               +0.0032     +0.0149     62        19:08:55
``mcc_top``   functional ECO      \-          \-          1,162     19:28:39
``mcc_top``   final, ECO          +0.0032     +0.0149     76        19:29:56
============  ==================  ==========  ==========  ========  ==========

The frozen design equalled release 1.1's commit (``frozen-unchanged``:
69 files), and every stage of release 1.1's levels reports R18's
figures; release 1.1's top was not signed off again.

3 The functional ECO
====================

3.1 Logic patch
---------------

``build/eco/mcc_top/eco_patch.rpt``:

::

    compared points                          10739
    registers compared                       3669
    differing points                         1
      differs: register cfg_margin[1]_reg
    cells that differ (changed synthesis)    5
      _21764_ (AO21x1_ASAP7_75t_R), output _04004_
      _21762_ (NAND2x1_ASAP7_75t_R), output _09763_
      _21761_ (AND5x1_ASAP7_75t_R), output _09762_
      _21763_ (AO21x1_ASAP7_75t_R), output _09764_
      _21754_ (AND2x2_ASAP7_75t_R), output _09756_
    patch cells                              5
      eco12_cell_0 AO21x1_ASAP7_75t_R (A1=_15185_/Y, A2=eco12_net_1, B=eco12_net_3) -> eco12_net_0
      eco12_cell_1 NAND2x1_ASAP7_75t_R (A=_21810_/Y, B=eco12_net_2) -> eco12_net_1
      eco12_cell_2 AND5x1_ASAP7_75t_R (A=place8707/Y, B=_21814_/Y, C=_21680_/Y, D=_21813_/Y, E=_21811_/Y) -> eco12_net_2
      eco12_cell_3 AO21x1_ASAP7_75t_R (A1=eco12_net_4, A2=place8702/Y, B=place7908/Y) -> eco12_net_3
      eco12_cell_4 AND2x2_ASAP7_75t_R (A=_21810_/Y, B=_21815_/Y) -> eco12_net_4
    register pins reconnected                1
      cfg_margin[1]_reg/D: {'inst': '_21821_', 'pin': 'Y'} -> {'net': 'eco12_net_0'}
    points only in the routed netlist        0 (not compared)
    inserted ports, not compared             2
      output scan_out[10]
      output scan_out[11]
    points compared after patching           10737
    patched routed netlist differs at        0

The five cells of the changed synthesis that match no gate of the
release's by structure are the patch; their inputs are nets of release
1.1's routed netlist (a matched gate, or a placement buffer behind it
nearer the register). The two scan outputs that the chains rewired are the
only points left out.

3.2 ECO stage
-------------

``build/eco/mcc_top/eco_func.rpt`` (the stage's own list; rerouted nets
abridged):

::

    cells_added              5
    cells_removed            2
    fillers_removed          18
    fillers_added            10
    cells_resized            0
    cells_moved              0
    nets_rerouted            18
    nets_removed             2
    router_violations        0
    placed eco12_cell_0 at (167.130, 44.550), 0.14 um from its pins' centre
    placed eco12_cell_1 at (140.130, 43.470), 0.22 um from its pins' centre
    placed eco12_cell_2 at (114.858, 35.370), 0.00 um from its pins' centre
    placed eco12_cell_3 at (148.932, 44.010), 0.22 um from its pins' centre
    placed eco12_cell_4 at (124.362, 43.740), 0.11 um from its pins' centre
    run_seconds              1153

The removed gates are ``_21821_``, ``_21820_``; the 18 touched nets are the five new ones, the
nets that gain a load (the patch's inputs, among them ``cfg_margin\[1\]``,
the register's own output) and those that lose one (the removed gates'
inputs). The detailed router took 1,162 s on 8 threads and ended with no
violation (154, then 31 and 0 after its passes); no start cell moved or
changed size.

3.3 Final stage and comparison with the start
---------------------------------------------

The final stage (``flow/finish_top.tcl``, as for the release) reports for
the changed top:

::

    worst_setup_slack_ns 0.0032
    setup_tns_ns 0.0000
    worst_hold_slack_ns 0.0149
    hold_tns_ns 0.0000

the figures of release 1.1's final stage. The change needed no timing
repair, and none was made.

``scripts/eco_diff.py`` on the final DEF against release 1.1's
(``build/eco/mcc_top/eco_diff.rpt``):

::

    fillers removed and added again under their names: FILLER_157_2574, FILLER_161_3074
    cells_added              5
            eco12_cell_0 AO21x1_ASAP7_75t_R, eco12_cell_1 NAND2x1_ASAP7_75t_R,
            eco12_cell_2 AND5x1_ASAP7_75t_R, eco12_cell_3 AO21x1_ASAP7_75t_R,
            eco12_cell_4 AND2x2_ASAP7_75t_R
    cells_removed            2  (_21820_ NAND2x1_ASAP7_75t_R, _21821_ OA211x2_ASAP7_75t_R)
    fillers_added            10
    fillers_removed          18
            FILLER_127_2107, FILLER_127_2109, FILLER_127_2111, FILLER_127_2113, FILLER_157_2574,
            FILLER_157_2576, FILLER_157_2578, FILLER_157_2580, FILLER_158_2283, FILLER_158_2285,
            FILLER_158_2287, FILLER_159_2738, FILLER_159_2740, FILLER_159_2742, FILLER_161_3074,
            FILLER_161_3076, FILLER_161_3078, FILLER_161_3080
    cells_resized            0
    cells_moved              0
    nets_added               5  (eco12_net_0, eco12_net_1, eco12_net_2, eco12_net_3, eco12_net_4)
    nets_removed             2  (_09788_, _09789_)
    nets_rerouted            37
            _01713_, _02279_, _02478_, _09682_, _09779_, _09780_, _09782_, _09783_, _09784_, _09792_,
            cfg_margin\[1\], clknet_0_clock_tap_east_net13081, clknet_0_clock_tap_north_0_net13073,
            clknet_0_clock_tap_north_1_net13076, clknet_0_clock_tap_north_3_net13078,
            clknet_0_clock_tap_south_centre_net13075, clknet_0_clock_tap_south_east_net13079,
            clknet_0_clock_tap_south_west_net13074, clknet_0_clock_tap_west_net13080, clknet_0_pclk,
            clock_tap_channel_0_net13082, clock_tap_east_net13081, clock_tap_north_0_net13073,
            clock_tap_north_1_net13076, clock_tap_north_2_net13077, clock_tap_north_3_net13078,
            clock_tap_south_centre_net13075, clock_tap_south_east_net13079,
            clock_tap_south_west_net13074, clock_tap_west_net13080, net7665, net7732, net7771, net7804,
            net7908, net8702, net8707
      touched by the ECO     18
      wiring moved by the router alone, connections unchanged  24
            _02279_, _02478_, _09792_, clknet_0_clock_tap_east_net13081,
            clknet_0_clock_tap_north_0_net13073, clknet_0_clock_tap_north_1_net13076,
            clknet_0_clock_tap_north_3_net13078, clknet_0_clock_tap_south_centre_net13075,
            clknet_0_clock_tap_south_east_net13079, clknet_0_clock_tap_south_west_net13074,
            clknet_0_clock_tap_west_net13080, clknet_0_pclk, clock_tap_channel_0_net13082,
            clock_tap_east_net13081, clock_tap_north_0_net13073, clock_tap_north_1_net13076,
            clock_tap_north_2_net13077, clock_tap_north_3_net13078, clock_tap_south_centre_net13075,
            clock_tap_south_east_net13079, clock_tap_south_west_net13074, clock_tap_west_net13080,
            net7771, net7804
    ECO DIFF PASS

The router moved the wiring of 24 nets that the ECO did not touch, with
their connections unchanged: five signal nets (``_02279_``, ``_02478_``,
``_09792_``, ``net7771``, ``net7804``) and 19 root and trunk nets of the
top's clock taps and of ``pclk`` (``clknet_0_*``, ``clock_tap_*``). The
stage lists them and does not fail on them (``--allow-router-moves``):
its detailed router runs its passes over the whole die, and holding every
other net as fixed wiring was not tried (run R19, section 5). The clock
tree's cells, places and sinks are unchanged (the sign-off's ``frozen``
check), and the flat clock check of section 5 reads the same insertion and
skew at SS as R18.

4 Sign-off
==========

The verdicts of the three ``signoff run --release`` runs inside the make::

    SIGNOFF PASS mcc_arb: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mcc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mcc_top: 31 passed; not applicable: antenna, rebuilt, faults

Each report says ``release`` with nothing unrun, and each run's ``lock``
check compared the locked limits and passed. The top's run reads release
1.2's configuration (``signoff/mcc_top_eco.toml``):

* ``frozen`` (start: release 1.1's final database as this run rebuilt it;
  kept: ports, pins, pin order, outline, clock tree, placement; exceptions
  ``_21820_`` and ``_21821_``): pass, 0 changes in each kept item;
  ``cells_added`` 5, ``cells_removed`` 2, ``cells_resized`` 0,
  ``cells_moved`` 0, ``nets_rerouted`` 43 (the check's count; the 18
  touched nets, the 24 that the router moved, and the ones that it counts
  among the removed gates' nets);
* ``equiv`` against the changed synthesis: pass, 1,178 of 1,178 outputs
  and 3,669 of 3,669 registers' next states proved equal (scan held off;
  the 12 scan outputs not compared);
* ``rtl`` against the patched RTL: pass, 3,676 registers proved;
* ``levels``: the partitions' own runs of this make say PASS;
* ``record``: 19 figures within their bounds of ``runs/signoff.csv``.

The top's figures: setup +0.002798 ns (R18: +0.002189), hold +0.014949 ns
(R18: +0.01494), power 129.7 mW on the workload, static IR drop 1.13%,
bank 0.71%, arbiter 0.24% (estimates on Liberty power and the typical-only
SRAM models), wire length 378,905 um (R18: 378,718), 105,285 cells over all
levels by the command's count of synthesis logic cells (R18: 105,315; the
changed top's synthesis has 30 fewer). Mutants: top 29 of 30 (the known
slot-base survivor), control mutants 20 of 20; arbiter and bank 30 of 30
and 20 of 20. The partitions' setup and hold equal R18's: bank +0.000464
and +0.006863 ns, arbiter +0.007807 and +0.009893 ns. The top's ``drc``
read 190 of the die's 946 windows in 2,202 s, with no violation.

5 The project's checks
======================

Beside the top's sign-off run, on the ECO's folder (``CHECK_INPUT=build/eco``,
which links the partitions):

* ``check-scan`` (``SCAN_STAGE=final``): every chain of every level traced
  and shifted (``SCAN mcc_bank PASS``, ``SCAN mcc_arb PASS``, ``SCAN
  mcc_top PASS``, the top's 12 chains in 3,676 cycles);
* ``check-reset-xprop`` on the patched RTL: ``RESET XPROP PASS``;
* ``check-clock-levels`` on the changed top: ``FLAT CLOCK slow PASS``
  (``clk`` at most 505.4 ps, skew 69.7 ps; ``pclk`` 93.8 ps, 4.2 ps) and
  ``FLAT CLOCK fast PASS`` (``clk`` 308.9 ps, 61.5 ps; ``pclk`` 56.1 ps,
  3.8 ps). Against R18 only the latest ``pclk`` sink at FF moved, from
  56.2 to 56.1 ps, with the router's new wiring of ``clknet_0_pclk``;
* ``check-bad``: the scan, reset, clock and flat timing checks each
  rejected its bad inputs, and ``drc-draws-bad`` rejected the wrong die;
* ``check-floorplan``: 0 failures at each of the three levels (the top's
  on release 1.1's placement, which the ECO keeps);
* ``make cell-counts`` (section 6);
* ``make handoff HANDOFF_SOURCE=build/eco/mcc_top``: every hand-off view of
  the changed top and of the partitions.

After it, ``check-flat-timing`` on the sign-off command's netlists and
extraction of the changed top and the partitions passed in modes ``func``
and ``shift`` at SS and FF: whole design +0.0028 ns setup and +0.0370 ns
hold at SS, +0.2458 ns and +0.0069 ns at FF in ``func``; +0.7439 ns of
setup at SS and +0.8966 ns at FF in ``shift``. Compared line by line with
the table of the bus plan, section 9.1 (release 1.1, runs R15, R17 and
R18), 8 of the 33 ``func`` lines were equal and 24 differed by at most
0.6 ps in a slack or a slew, with the router's new wiring beside the
touched nets and of the clock trunks (section 3.3). The line of the
ECO's own bus, configuration and release, moved further: setup at SS
0.1004 to 0.1196 ns, at FF 0.5770 to 0.5867 ns, pin slews 0.1378 / 0.0859
to 0.1352 / 0.0791 ns and top slews 0.2265 / 0.1024 to 0.1891 / 0.0887 ns.
The line-by-line comparison was kept only on the machine of the run,
which was replaced before it was committed; run R21 repeats the check on
the same commit and records the table.

6 Cell counts and SLVT share
============================

``make cell-counts`` (standard cells; taps, fillers and decaps are counted
apart and left out):

==========  ==========  ==========  ==========  ==========  ==========  ======  ==========  =============
Level       Synthesis   Placement   Final       Flip-flops  Buffers,    Taps    Fillers     SLVT at final
                                                            inverters
==========  ==========  ==========  ==========  ==========  ==========  ======  ==========  =============
mcc_bank    19,059      22,325      23,307      3,676       6,883       2,406   123,840     14.42%
mcc_arb     21,168      20,782      21,254      2,867       3,469       548     57,708      1.52%
mcc_top     16,834      20,972      25,326      3,669       12,212      7,846   1,240,653   0.06%
all         114,238     131,054     139,808     \-          \-          \-      \-          9.86%
==========  ==========  ==========  ==========  ==========  ==========  ======  ==========  =============

The row "all" counts the bank four times. Standard cells are every
standard cell but taps, fillers and decaps: logic gates, flip-flops, clock
gates, tie cells, and buffers and inverters of every origin (synthesis,
repair, clock tree, hold). The top's synthesis is the changed RTL's; its
placement count is release 1.1's, which the ECO keeps, and its final
count holds the ECO's net three cells more (5 added, 2 removed) than
release 1.1's final database (25,323, run R19). Placement adds the buffers
of its slew, capacitance, fanout and timing repair (bank 3,266 cells over
synthesis); the final databases add the clock trees and the hold buffers
of the timing ECOs. The sign-off command's ``all_levels_cells`` figure
counts the synthesis' logic cells without buffers and ties (bank 17,677,
arbiter 19,329 in their own runs). The SLVT share over all levels is
13,784 of 139,808 standard cells.

7 Layout rules check: further draws
===================================

After ``make``, ``signoff run --only drc --seed N`` ran for seeds 1, 2 and
3 at each level, each with its own ``--out`` (``build/signoff-drc/``),
and ``scripts/drc_windows.py`` counted the windows that the sign-off run
and the draws had read:

* ``mcc_arb``: every draw PASS with no violation; with the three draws 50
  of the die's 52 windows have been read at least once (the draws added
  8, 6 and 0 windows not read before);
* ``mcc_bank``: every draw PASS with no violation; 82 of 130 windows read
  at least once (the draws added 23, 12 and 11) by the script's first
  form, which named two windows of the draws one column off; by its
  corrected form, on R21's draws of the same seeds, 83 (23, 13 and 11;
  run R21, section 7);
* ``mcc_top``: the three draws were started at about 19:31 UTC, beside
  the top's sign-off run, and had not been read out when the machine of
  the run was replaced; their verdicts and windows are lost. Run R21
  repeats every draw on a new clean build of this commit.

8 What was not run
==================

* ``signoff run --release`` after ``make`` ended, at each level with its
  own ``--out``: not run in R20. The make passed ``--release`` to each
  sign-off run instead, so the release bars were applied once, inside
  the make. Run R21 runs them as separate runs after its make.
* The top's three further ``drc`` draws were run but not read out
  (section 7).
* Release 1.1's top, rebuilt as the ECO's start, was not signed off again;
  its stage reports equal R18's.
* The flow's ``make lvs`` (it fails as installed); the sign-off's own
  ``lvs`` check ran at every level.
