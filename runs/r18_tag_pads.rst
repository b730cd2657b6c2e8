=====================================================================
R18 Via pads over the tag SRAMs trimmed, and release 1.1 sign-off
=====================================================================

1 Cause
=======

The top's sign-off runs of R15 and R17 failed one layout rule, M4.W.3 ("M4
vertical width may not be an even integer multiple of its minimum width"),
with 706 markers. Each marker is a vertical edge 96 nm long of an M4 via
pad of the bank's power grid, where an M5 strap of the tag SRAM grid meets
one of the 96 nm M4 supply bars of a tag SRAM (``fakeram7_64x28``). The
bank's final database holds two via definitions of this kind, read back
from the database:

========================  ======  ==========  ============  ===========
Via                       Cuts    M4 pad      Bottom        Placed
                                  (nm)        enclosure y
========================  ======  ==========  ============  ===========
``VIA45_1_5_58_58``       1 x 5   312 x 96    36 nm         352
``VIA45_1_3_58_58``       1 x 3   182 x 96    36 nm         32
========================  ======  ==========  ============  ===========

Merged with its bar, a pad is legal. The SRAM cells have no layout, so the
bar exists only where the sign-off command draws the SRAM's LEF pins, which
it does in the bank's own run and not at the top (run R16).

2 Change
========

The final stage of the partitions (``flow/finish.tcl``, commit
``35c2e57``) now trims every M4 pad of a generated via whose height is an
even multiple of the M4 width, up to 480 nm, by half a width at top and
bottom, through the via's bottom enclosure (36 to 24 nm). A pad of 72 nm is
legal alone and lies inside its 96 nm bar, so the bank with the SRAMs'
layout in place is unchanged. The stage fails if a trimmed pad lies outside
every SRAM outline. The cuts and the M5 straps are unchanged. The log of
the bank's final stage reads::

    M4 pad of VIA45_1_5_58_58 trimmed from 96 to 72
    M4 pad of VIA45_1_3_58_58 trimmed from 96 to 72
    M4 pads trimmed: 384, of 2 via definitions

The arbiter has no such pad (``M4 pads trimmed: 0``).

3 A first rebuild on R17's build folder
=======================================

R17's build folder was copied, and ``make final-bank final-arb
abstract-bank abstract-arb final-top`` ran on it at ``35c2e57``. Make
reran the partitions' final stages, their GDS and abstracts, because the
final stage's script had changed, and the top's GDS merge, because the
bank's GDS was newer. It reran nothing else, since every other stage's
inputs were unchanged in content. The results against R17 were as follows:

==================================  ===============================================
Output                              Against R17
==================================  ===============================================
bank final DEF                      only the two via definitions differ
bank SPEF                           identical but for its date line
bank LEF, Liberty at three corners  identical
bank final netlist and report       identical but for the stage's run time
arbiter database                    identical
arbiter GDS                         same geometry (compared by KLayout)
top database, netlist, SPEF, views  not rerun
top GDS                             merged again with the new bank GDS (52 s)
==================================  ===============================================

Two of the top's drc windows that held markers in R17, windows 112 and 155
of the sign-off command's draw, were cut by a drc-only sign-off run of the
new top GDS and read by the same deck with the command's own settings:

=========  ============  ============  ==========================
Window     M4.W.3, R17   M4.W.3, new   Other rules
=========  ============  ============  ==========================
112        96            0             the same markers
155        48            0             the same markers
=========  ============  ============  ==========================

On this the top's pending row (``mcc_top:drc:rule/M4.W.3``, a ``tool:``
row) and the project's SRAM marker check that stood in for it were removed
(commit ``ca36066``). The drc-only run was stopped once both windows had
been read. On that folder the partitions' full sign-off runs gave SIGNOFF
PASS at ``8d6c494`` and again at ``ca36066``; the top's run and its
``--release`` run were still going when the machine was replaced, and that
build folder and its reports were lost with it. Nothing of this rebuild is
a figure of this record but the two tables above; the release run of
section 4 built every level again from nothing.

4 Release run: one make signoff from a clean checkout
=====================================================

A clean clone of commit ``ca36066`` with an empty build folder (a link to
a new folder under ``/var/cache``) ran::

    make -j3 signoff

It started at 08:30:19 UTC on 2026-12-22 and ended at 10:36:45 UTC (7,586 s, 2 h 06
min) with exit status 0, on a new machine of the same kind (R17 took 4 h
52 min for the same work on the machine of its session). As in R17, under ``-j3`` the
partitions were built side by side, their sign-off runs went on while the
top was built, and the checks on the flow's views and the hand-off views
were made beside the top's sign-off run; flat timing on the sign-off
command's outputs followed it. The router and ECO ran on 8 threads for the
bank and the top and 6 for the arbiter, the other tools on 4.

Setup at SS and hold at FF in ns from the stage reports, each equal to
R17's; the time of a stage is from the end of the one before it to its
own log's last write, in seconds.

============  ==================  ==========  ==========  ========  ==========
Level         Stage               Setup       Hold        Time      Ended
============  ==================  ==========  ==========  ========  ==========
``mcc_arb``   placement           +0.0024     \-          62        08:31:46
``mcc_arb``   clock tree          +0.0196     +0.0098     67        08:32:53
``mcc_arb``   global route        +0.0101     +0.0099     239       08:36:52
``mcc_arb``   detailed route      \-          \-          879       08:51:31
``mcc_arb``   ECO, final          +0.0072     +0.0101     72        08:52:43
``mcc_bank``  placement           -0.0030     \-          90        08:32:24
``mcc_bank``  clock tree          +0.0023     +0.0092     91        08:33:55
``mcc_bank``  global route        +0.0018     +0.0082     294       08:38:49
``mcc_bank``  detailed route      \-          \-          938       08:54:27
``mcc_bank``  ECO, one round      +0.0005     +0.0069     583       09:04:10
``mcc_bank``  final               \-          \-          35        09:04:45
``mcc_top``   power grid          \-          \-          126       09:07:19
``mcc_top``   placement           +0.0194     \-          403       09:14:02
``mcc_top``   clock tree          +0.0344     +0.0083     173       09:16:55
``mcc_top``   global route        +0.0208     +0.0080     135       09:19:10
``mcc_top``   detailed route      +0.0471     -0.0137     1,706     09:47:36
``mcc_top``   ECO, one round      +0.0032     +0.0042     1,276     10:08:52
``mcc_top``   final               +0.0032     +0.0149     71        10:10:03
============  ==================  ==========  ==========  ========  ==========

Synthesis of the three levels ran side by side and ended by 08:30:42. The
bank's final stage logged its 384 trimmed pads as in section 2. The
routed top's picture drawn from this run's final database by ``make
doc/images/mcc_top_routed.png`` is byte for byte the committed one, which
R17 drew.

The partitions' sign-off runs began before the locked limits were put
beside the clone, so their ``lock`` check is not applicable in these two
runs; their ``--release`` runs (section 6) and the top's run compared the
lock. The verdicts read::

    SIGNOFF PASS mcc_arb: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mcc_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mcc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ``record`` check passed at every level (17, 17 and 19 figures within
their bounds of the recorded figures of ``runs/signoff.csv``). The top's
figures: setup +0.002189 ns, hold +0.01494 ns, power 129.7 mW on the
workload (of which 120.8 mW are the partitions' own runs, four banks at
28.84 mW and the arbiter at 5.45 mW), static IR drop 1.13%, bank 0.71%,
arbiter 0.24% (estimates on Liberty power and the typical-only SRAM
models), wire length 378,718 um, 105,315 cells over all levels. The top's
run took 24.5 minutes, from 10:10:27 to 10:34:57, 24.4 of them in
``drc``, which read 190 of the die's 946 windows::

    PASS  drc          3 of 3 items passed, 1464 s
            note: the deck ran on 190 of the die's 946 windows; --seed draws others
            note: 265863 markers lie in 18 rules that stock blocks break too, and are not judged

5 The project's checks and the hand-off views
=============================================

Beside the top's sign-off run:

* ``check-scan`` (``SCAN_STAGE=final``): every chain of every level traced
  and shifted (``SCAN mcc_bank PASS``, ``SCAN mcc_arb PASS``, ``SCAN
  mcc_top PASS``, the top's 12 chains in 3,676 cycles);
* ``check-reset-xprop``: ``RESET XPROP PASS``;
* ``check-clock-levels``: ``FLAT CLOCK slow PASS`` (``clk`` at most 505.4
  ps, skew 69.7 ps; ``pclk`` 93.8 ps, 4.2 ps) and ``FLAT CLOCK fast PASS``
  (``clk`` 308.9 ps, 61.5 ps; ``pclk`` 56.2 ps, 3.8 ps);
* ``check-bad``: the scan, reset, clock and flat timing checks each
  rejected its bad inputs (a cut chain, an unreset credit counter, a late
  clock leaf, a missing SPEF, a cut period, a hold margin, constraints
  without a port reference and a slow lane pin);
* ``check-floorplan``: 0 failures at each of the three levels;
* ``make handoff``: every hand-off view of the top and the partitions,
  written from 10:10:32 to 10:14:43.

After it, ``check-flat-timing`` on the sign-off command's netlists and
extraction passed in modes ``func`` and ``shift`` at SS and FF (whole
design +0.0022 ns setup and +0.0370 ns hold at SS, +0.2458 ns and +0.0069
ns at FF in ``func``; +0.7439 ns and +0.8965 ns of setup in ``shift``).
Every line of the ``func`` tables at SS and FF (33 buses and the whole
design: setup, hold, both slews and the violation count) was compared by
script with the table of the bus plan, section 9.1, made in R15 and
confirmed in R17, and each is equal.

6 Release runs
==============

The locked limits were put beside the clone at 10:00, after the
partitions' sign-off runs inside ``make`` had ended, and ``signoff run
--release`` then ran from the same checkout at every level, each with an
output folder of its own (``build/signoff-release``): the partitions'
one after the other from 10:00:59 to 10:18:09, while the top's ECO, final
stage and sign-off ran, and the top's from 11:52:57 to 12:20:46, after ``make`` had ended. Each
report marks its run as a release run, with no check left unrun::

    SIGNOFF PASS mcc_arb: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mcc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mcc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

With the locked limits in place, the partitions' ``lock`` check passed in
their ``--release`` runs, and the top's in both of its runs.

7 Tests
=======

The bench of this release catches the three control mutants that survived
in R17:

* bank 93 (``u_queue.older[222]`` stuck at 0 in the reservation pick,
  which is the age bit of miss-queue slot 2 over slot 14): a sequence at
  the end of the ``miss`` test leaves slots 2 and 14 waiting without a
  fill-buffer entry while every entry is busy, then frees one. The mutant
  reserves it for both, and the bench fails on a seventh outstanding read
  of the bank;
* bank 108 (the reset value of ``data_enable_q`` stuck at 1): the SRAM
  models fail a run when a chip enable is high at an edge after ``rst_n``
  was low at the three edges before it. No port sequence shows this
  mutant, because every core reset clears the tags before a data word can
  be read again;
* arbiter 107 (``rank_a < rank_b`` stuck at 1 in the replay grant, the
  instance that holds bank 0's replay head behind bank 2's): the
  ``starve`` test fills one line of one pipe in each pair of banks
  together, and the twelve replays must be answered in consecutive cycles.
  On the mutant they took 18 cycles.

The sign-off mutants of this run: top 29 of 30 and control 20 of 20 (the
survivor is the top's slot-base write enable of the README), arbiter 30 of
30 and control 20 of 20, bank 30 of 30 and control 20 of 20. Coverage of
the top's bench: 99.3% of lines (876 of 882) and 98.3% of branches (357 of
363).

8 Not run or not checked
========================

* The layout rules check samples windows (190 of the top's 946), as in
  every run; the trimmed pads lie in every tag SRAM, and windows elsewhere
  were not read.
* The partitions' sign-off runs inside ``make`` ran without the locked
  limits beside the clone, so their ``lock`` check was not applicable;
  their ``--release`` runs compared the lock and passed (section 6).
* The first rebuild of section 3 left no report: its build folder was
  lost with its machine.
* The reservation test reaches slots 2 and 14 by the bank's ready timing;
  the bench does not check the slot layout, which was read once from the
  RTL simulation.
