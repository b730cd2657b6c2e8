=====================================================================
R21 Release 1.2: second clean build, release runs and layout draws
=====================================================================

1 The run
=========

Run R20 built and signed off release 1.2 (commit ``8317580``) in one
``make -j3 signoff SIGNOFF_FLAGS=--release``; the machine of that run was
replaced before the top's further layout rules draws had been read out.
This run builds the same commit again and adds what R20 left out: the
``signoff run --release`` runs after the make, each in its own folder,
and the three further ``drc`` draws of every level with the windows that
they read.

A clean clone of commit ``8317580`` with an empty build folder (a link to
a new folder under ``/var/cache``), with the locked limits beside it,
ran::

    make -j3 signoff

from 20:29:46 UTC on 2026-12-22. A side script started the drc draws of each level once
its layout was final: the partitions' at 21:09, after their sign-off runs
in the make, and the top's at 22:33, after the ECO's final stage, beside
the make's sign-off run of the top.

The make ended at 22:59:16 with exit status 2: the kernel's out-of-memory
killer stopped the top's sign-off run (its process held 18.6 GB) while the
three draws of the top ran beside it, with 58 KLayout processes
between them. Everything else that the make runs had ended before, and
passed: release 1.1's levels, the ECO and its final stage, the partitions'
sign-off runs, the project's checks, the cell counts and the hand-off
views. The top's sign-off inside the make and the flat timing check that
follows it did not run to the end. The make was not started again:
after the draws, ``make signoff-release`` gave the top's full sign-off
with the release bars (section 5), and the flat timing check then ran on
those runs' outputs (section 6). Starting draws beside a sign-off run of
the top was the cause. The partitions' sign-off runs and draws, beside the
top's placement, slowed it (790 s, against 449 s in R20) and changed none
of its figures.

2 Stages
========

Setup slack at SS and hold slack at FF in ns from each stage's report (the
timing ECO rows: the top's extracted check of its round at SS and FF
alone), the stage's time in seconds from its log, and the time its log was
last written. Every slack equals R20's.

============  ==================  ==========  ==========  ========  ==========
Level         Stage               Setup       Hold        Time      Ended
============  ==================  ==========  ==========  ========  ==========
``mcc_arb``   placement           +0.0024     \-          55        20:31:08
``mcc_arb``   clock tree          +0.0196     +0.0098     64        20:32:12
``mcc_arb``   global route        +0.0101     +0.0099     249       20:36:21
``mcc_arb``   detailed route      \-          \-          753       20:48:54
``mcc_arb``   timing ECO          \-          \-          30        20:49:24
``mcc_arb``   final               +0.0072     +0.0101     33        20:49:57
``mcc_bank``  placement           -0.0030     \-          84        20:31:47
``mcc_bank``  clock tree          +0.0023     +0.0092     84        20:33:11
``mcc_bank``  global route        +0.0018     +0.0082     255       20:37:26
``mcc_bank``  detailed route      \-          \-          810       20:50:56
``mcc_bank``  timing ECO          \-          \-          652       21:01:48
``mcc_bank``  final               +0.0005     +0.0069     40        21:02:28
``mcc_top``   power grid          \-          \-          144       21:05:29
``mcc_top``   placement           +0.0194     \-          790       21:18:39
``mcc_top``   clock tree          +0.0344     +0.0083     174       21:21:33
``mcc_top``   global route        +0.0208     +0.0080     130       21:23:43
``mcc_top``   detailed route      \-          \-          1,679     21:51:42
``mcc_top``   timing ECO          +0.0032     +0.0042     1,200     22:11:42
``mcc_top``   final               +0.0032     +0.0149     58        22:12:40
``mcc_top``   functional ECO      \-          \-          1,087     22:31:09
``mcc_top``   final, ECO          +0.0032     +0.0149     61        22:32:11
============  ==================  ==========  ==========  ========  ==========

The functional ECO's reports equal R20's line for line: the logic patch
(``eco_patch.rpt``: 10,739 points compared, one differing register,
``cfg_margin[1]_reg``, the same five cells), the stage's list
(``eco_func.rpt``: 5 cells added, 2 removed, 18 fillers removed and 10
added, none resized or moved, 18 nets rerouted, no router violation; the
stage took 1,078 s by its own count) and the comparison with the start
(``eco_diff.rpt``: the same 37 rerouted nets, 24 of them moved by the
router alone, ``ECO DIFF PASS``). Run R20, section 3, gives them in full.

3 Sign-off runs inside the make
===============================

::

    SIGNOFF PASS mcc_arb: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mcc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with R20's figures: bank setup +0.000464 ns, hold +0.006863 ns, cell
area 3,313.1 um2, power 28.845 mW; arbiter +0.007807 ns, +0.009893 ns,
2,784.1 um2, 5.4545 mW. The top's run was stopped (section 1).

4 The project's checks
======================

On the ECO's folder, as in R20, each with R20's figures:

* ``check-scan`` (``SCAN_STAGE=final``): ``SCAN mcc_bank PASS`` (2
  chains, 1,934 cycles), ``SCAN mcc_arb PASS`` (2, 1,530), ``SCAN mcc_top
  PASS`` (12, 3,676);
* ``check-reset-xprop`` on the patched RTL: ``RESET XPROP PASS``;
* ``check-clock-levels``: ``FLAT CLOCK slow PASS`` (``clk`` at most 505.4
  ps, skew 69.7 ps; ``pclk`` 93.8 ps, 4.2 ps) and ``FLAT CLOCK fast
  PASS`` (``clk`` 308.9 ps, 61.5 ps; ``pclk`` 56.1 ps, 3.8 ps);
* ``check-bad``: the scan, reset, clock and flat timing checks each
  rejected its bad inputs, and ``drc-draws-bad`` rejected the wrong die;
* ``check-floorplan``: 0 failures at each level;
* ``make cell-counts``: every count of R20, section 6 (bank 22,325 cells
  at placement and 23,307 final, arbiter 20,782 and 21,254, top 20,972
  and 25,326; SLVT 14.42%, 1.52% and 0.06% at final);
* ``make handoff HANDOFF_SOURCE=build/eco/mcc_top``: every hand-off view.

5 Release runs
==============

After the draws of section 7 had ended, ``make signoff-release`` ran
``signoff run --release`` at each level, one after the other, each with
its own folder (``build/signoff-release/mcc_bank``, ``mcc_arb``,
``mcc_top``), from 23:30:48 UTC on 2026-12-22 to 00:06:46 UTC on 2026-12-23 (bank to 23:36:12, arbiter to 23:40:50, top
from then on). Each report marks its run as a release run with nothing
unrun, and each run's ``lock`` check compared the locked limits and
passed::

    SIGNOFF PASS mcc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mcc_arb: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mcc_top: 31 passed; not applicable: antenna, rebuilt, faults

The top's run, on release 1.2's configuration (``signoff/mcc_top_eco.toml``):

* ``frozen`` (start: release 1.1's final database as this run rebuilt
  it; kept: ports, pins, pin order, outline, clock tree, placement;
  exceptions ``_21820_`` and ``_21821_``): pass; ``cells_added`` 5,
  ``cells_removed`` 2, ``cells_resized`` 0, ``cells_moved`` 0,
  ``nets_rerouted`` 43;
* ``equiv`` against the changed synthesis: 1,178 of 1,178 outputs, 3,669
  of 3,669 registers' next states, clocks and resets, and 5,890 of 5,890
  macro inputs proved equal (scan held off; the 12 scan outputs not
  compared);
* ``rtl`` against the patched RTL: 1,178 outputs and 3,676 registers'
  next states proved;
* ``levels``: the partitions' runs inside the make
  (``build/signoff/mcc_bank``, ``mcc_arb``) say PASS;
* ``mutants``: 29 of 30 (the known slot-base survivor), control 20 of 20;
* ``drc``: 190 of the die's 946 windows, no violation, 1,542 s.

The top's figures equal R20's: setup +0.002798 ns, hold +0.014949 ns,
power 129.7 mW on the workload, static IR drop 1.13% (an estimate on
Liberty power and the typical-only SRAM models), wire length 378,905 um,
cell area 3,286.8 um2, ``all_levels_cells`` 105,285. The partitions'
release runs gave the figures of section 3.

6 Flat timing
=============

``make check-flat-timing SIGNOFF_OUT=build/signoff-release`` on the
release runs' netlists and extraction (00:06:59 to 00:08:44) passed in
modes ``func`` and ``shift`` at SS and FF::

    FLAT TIMING func slow PASS     all paths  setup 0.0028  hold 0.0370
    FLAT TIMING func fast PASS     all paths  setup 0.2458  hold 0.0069
    FLAT TIMING shift slow PASS    all paths  setup 0.7439  hold 0.0370
    FLAT TIMING shift fast PASS    all paths  setup 0.8966  hold 0.0069

Every bus passes setup, hold and both slew limits, with no violation. The
``func`` tables at SS and FF were compared by script, line by line, with
release 1.1's table of the bus plan, section 9.1 (runs R15, R17, R18). Of
its 33 lines, 8 are equal and 25 differ; in 24 of them no figure moved by
more than 0.6 ps (ns below):

==============================  =========================================  =========================================
Line                            Release 1.1                                Release 1.2 (R21)
==============================  =========================================  =========================================
requests                        setup 0.4167 / 0.6921, pin slew SS 0.0881  0.4168 / 0.6923, 0.0882
credits                         setup 0.3949 / 0.7407                      0.3948 / 0.7406
initialization and release end  setup 0.6331 / 0.8645, hold 0.1481 /       0.6328 / 0.8644, 0.1480 / 0.0648,
                                0.0649, top slew 0.0539 / 0.0409           0.0534 / 0.0405
address configuration           setup FF 0.6280, hold FF 0.0157            0.6278, 0.0159
error report                    setup 0.1920 / 0.5519                      0.1924 / 0.5521
grants and release state        pin slew FF 0.1300                         0.1302
replays and ready               hold SS 0.1079                             0.1076
lanes W0, four positions        setup 0.2880 / 0.6137                      0.2881 / 0.6138, and hold 0.1 ps lower
lanes W1, four positions        hold                                       0.1 ps lower
lanes E2 (``u_bank1``,          hold                                       0.1 ps higher
``u_bank3``), E3 (``u_bank1``
to ``u_bank3``)
misses                          hold FF 0.0525, top slew SS 0.2745         0.0526, 0.2744
partition reset                 setup FF 0.4763                            0.4764
scan                            setup SS 0.1433, hold SS 0.0868            0.1427, 0.0874
all paths                       setup SS 0.0022                            0.0028
configuration and release       setup 0.1004 / 0.5770, pin slew 0.1378 /   0.1196 / 0.5867, 0.1352 / 0.0791,
                                0.0859, top slew 0.2265 / 0.1024           0.1891 / 0.0887
==============================  =========================================  =========================================

The bus plan's table now gives release 1.2's figures of this run. R20's
flat timing check, inside its make on the same commit, gave the same
whole-design figures and the same line for configuration and release;
its other lines were compared then but not kept.

7 Layout rules check: further draws
===================================

``signoff run <level> --only drc --seed N --out build/signoff-drc/<level>-seedN``
for N = 1, 2, 3 at each level, and ``scripts/drc_windows.py`` over the
sign-off run's windows and the draws' (``build/signoff-drc/<level>-windows.txt``).
The windows are the check's own tiles of the die (columns ``c``, rows
``r``); "new" counts those that no earlier run of the list had read.

Each draw read as many windows as the sign-off run (36 of the arbiter's
52, 36 of the bank's 130, 190 of the top's 946), and each passed with no
violation; no marker was found. The top's sign-off windows are those of
its release run (section 5), the partitions' those of their runs inside
the make.

==========  ==========  ============  ==============  ==============  ==========  =====================
Level       Run         Verdict       Windows read    Not read        Time (s)    Read at least once
                                                      before
==========  ==========  ============  ==============  ==============  ==========  =====================
mcc_arb     sign-off    PASS, 0       36              36              \-          \-
mcc_arb     seed 1      PASS, 0       36              8               303         \-
mcc_arb     seed 2      PASS, 0       36              6               308         \-
mcc_arb     seed 3      PASS, 0       36              0               306         50 of 52
mcc_bank    sign-off    PASS, 0       36              36              \-          \-
mcc_bank    seed 1      PASS, 0       36              23              232         \-
mcc_bank    seed 2      PASS, 0       36              13              238         \-
mcc_bank    seed 3      PASS, 0       36              11              238         83 of 130
mcc_top     sign-off    PASS, 0       190             190             1,542       \-
mcc_top     seed 1      PASS, 0       190             93              3,424       \-
mcc_top     seed 2      PASS, 0       190             72              3,404       \-
mcc_top     seed 3      PASS, 0       190             55              3,418       410 of 946
==========  ==========  ============  ==============  ==============  ==========  =====================

The arbiter's two windows never read are ``c0r1`` and ``c1r2``. The
top's draws ran side by side (hence their times) and overlap the sign-off
run's windows more than uniform draws would; the check's note says only
that ``--seed`` draws others. Of the top's 946 windows, 536 have not been
read by any run; of the bank's, 47.

``scripts/drc_windows.py`` failed first on the top's runs: two window
files of the release run fell in one grid cell. It named a window by the
centres of its layers' bounding boxes, and a window over an SRAM, an
empty cell in the GDS, holds cell rows only in its halo, so two such
windows were taken for their northern neighbours. It now names a window
by the grid cell that holds the largest area of its shapes. On the same
files the partitions' names are unchanged but for two windows of the
bank's draws (seed 1: ``c6r12`` for ``c5r12``; seed 2: ``c4r11`` for
``c5r11``): in each file a wide vertical stripe of shapes (read as
shape area per um of x) lies inside the new cell and outside the old
one and its halo. The bank's count rose from
82 to 83 with it; R20's record states the first count.

8 What was not run
==================

* The top's sign-off run inside the make, stopped for lack of memory
  (section 1), and so the make's own flat timing step; the release run of
  the top and the flat timing check on the release runs' outputs stand in
  for them in this run. The make was not started again.
* A ``--record`` run: ``runs/signoff.csv`` keeps release 1.1's figures
  (R18), against which the ``record`` check of each run judged its own.
* Release 1.1's top, rebuilt as the ECO's start, was not signed off again.
* The flow's ``make lvs`` (it fails as installed); the sign-off's ``lvs``
  check ran at every level.
