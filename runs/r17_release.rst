=======================================================
R17 Release run: one make signoff from a clean checkout
=======================================================

1 Run
=====

A clean clone of commit ``79af537`` with an empty build folder (a link to
a new folder under ``/var/cache``) and the locked limits beside it ran::

    make -j3 signoff

It started at 19:47:39 UTC on 2026-12-21 and ended at 00:39:47 UTC on 2026-12-22 (17,528 s, 4 h 52 min)
with an error in its last step (section 4). Under ``-j3``
the partitions were built side by side, their sign-off runs went on while
the top was built, and the checks on the flow's views and the hand-off
views were made beside the top's sign-off run; flat timing on the sign-off
command's outputs and the SRAM marker check followed it. The router and
ECO ran on 8 threads for the bank and the top and 6 for the arbiter, the
other tools on 4, as in every run of record.

Two earlier starts of the same command were stopped within two minutes:
the first, on ``a484617``, because the top's floorplan began before the
bank's LEF existed (the top's floorplan and placement did not wait for the
partitions' views under ``make -j``; fixed in ``636d7c2``), the second, on
``b9b84bf``, to let the checks and the hand-off views run beside the top's
sign-off (``79af537``). Nothing of either start was kept.

2 Stages
========

Every report of every stage (placement to final, partitions and top) and
every partition view (LEF and Liberty at three corners) is identical to
R15's but for its run time; the figures below are therefore those of R15
(the partitions' also R11's). Setup at SS and hold at FF in ns, from the
stage reports; times in seconds.

============  ==================  ==========  ==========  ========  ==========
Level         Stage               Setup       Hold        Time      Ended
============  ==================  ==========  ==========  ========  ==========
``mcc_arb``   placement           \-          \-          137       19:50:49
``mcc_arb``   clock tree          \-          \-          135       19:53:04
``mcc_arb``   global route        \-          \-          502       20:01:26
``mcc_arb``   detailed route      \-          \-          1,948     20:33:55
``mcc_arb``   ECO, final          +0.0072     +0.0101     147       20:36:22
``mcc_bank``  placement           \-          \-          204       19:52:18
``mcc_bank``  clock tree          \-          \-          171       19:55:09
``mcc_bank``  global route        +0.0018     +0.0082     577       20:04:46
``mcc_bank``  detailed route      \-          \-          2,239     20:42:05
``mcc_bank``  ECO, one round      +0.0005     +0.0069     1,417     21:05:42
``mcc_bank``  final               \-          \-          57        21:06:39
``mcc_top``   power grid          \-          \-          235       21:11:29
``mcc_top``   placement           +0.0194     \-          1,110     21:29:59
``mcc_top``   clock tree          +0.0344     +0.0083     411       21:36:50
``mcc_top``   global route        +0.0208     +0.0080     221       21:40:32
``mcc_top``   detailed route      +0.0471     -0.0137     4,180     22:50:13
``mcc_top``   ECO, one round      +0.0032     +0.0042     2,888     23:38:22
``mcc_top``   final               +0.0032     +0.0149     88        23:39:50
============  ==================  ==========  ==========  ========  ==========

Synthesis of the three levels ran side by side and ended by 19:48:10. The
partitions' abstracts took about a minute a corner, each corner in a
session of its own. The top's detailed router ended with no violation; its
ECO met every limit in its first round with the midway slew buffer of R14,
as in R15. The routed top's picture drawn from this run's final database
by ``make doc/images/mcc_top_routed.png`` is byte for byte the committed
one.

3 Sign-off
==========

Each level's full sign-off ran inside the command, against the recorded
figures of ``runs/signoff.csv`` (no ``--record``). The verdicts read::

    SIGNOFF PASS mcc_arb: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mcc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN mcc_top (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults

The ``record`` check passed at every level (17, 17 and 19 figures within
their bounds of R15's), so the release run reproduced the recorded
figures. The top's figures: setup +0.002189 ns, hold +0.01494 ns, power
129.7 mW on the workload (of which 120.8 mW are the partitions' own runs,
four banks at 28.84 mW and the arbiter at 5.45 mW), static IR drop 1.13%
(an estimate), wire length 378,718 um, 105,315 cells over all levels. The
top's run took about 58 minutes, 55 of them in ``drc``.

The top's ``drc`` is open on one rule::

    OPEN  drc          3 of 4 items passed, 3329 s
            fail rule/M4.W.3: 706 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (100.30, 56.45) in mcc_top, (100.61, 56.45) in mcc_top, (99.89, 56.83) in mcc_top and 703 more; stock blocks have none [open: tool: run R15, ...]
            note: the deck ran on 190 of the die's 946 windows; --seed draws others

These are R15's 706 markers, on the bank's grid via pads over the tag
SRAMs (run R16). Mutants: top 29 of 30 and control 20 of 20, arbiter 30 of
30 and control 19 of 20, bank 30 of 30 and control 18 of 20; the three
control survivors are listed in the README and have no test yet.

4 The project's checks and the hand-off views
=============================================

Beside the top's sign-off run:

* ``check-scan`` (``SCAN_STAGE=final``): every chain of every level traced
  and shifted (``SCAN mcc_bank PASS``, ``SCAN mcc_arb PASS``, ``SCAN
  mcc_top PASS``);
* ``check-reset-xprop``: ``RESET XPROP PASS``;
* ``check-clock-levels``: ``FLAT CLOCK slow PASS`` (``clk`` at most 505.4
  ps, skew 69.7 ps) and ``FLAT CLOCK fast PASS`` (308.9 ps, 61.5 ps), each
  line of both tables equal to R15's;
* ``check-bad``: the scan, reset, clock, flat timing and SRAM marker checks
  each rejected its bad inputs;
* ``check-floorplan``: 0 failures at each of the three levels;
* ``make handoff``: every hand-off view of the top and the partitions,
  written from 23:40 to 23:47.

After it, ``check-flat-timing`` on the sign-off command's netlists and
extraction passed in modes ``func`` and ``shift`` at SS and FF, every bus
line equal to R15's (whole design +0.0022 ns setup and +0.0370 ns hold at
SS, +0.2458 ns and +0.0069 ns at FF in ``func``; +0.7439 ns and +0.8965 ns
of setup in ``shift``).

``check-drc-srams`` failed::

    the bank's own sign-off run passed drc and lvs
    FAIL the top's drc check is open

The script took only ``pass`` and ``fail`` for the top's drc check, and
the sign-off command writes ``open`` for a failure whose pending row is in
place. The command therefore ended with an error. Commit ``ea9d8a7``
accepts ``open`` (and a check with no failing item only when it passed),
with two more bad cases (an open check with its marker inside passes, a
check that did not run fails). Run from a checkout of ``ea9d8a7`` on the
same outputs, ``make check-drc-srams`` passed with all 706 markers inside
the tag SRAMs (124, 156, 250 and 176 in ways 0 to 3 over the four banks),
and ``make check-drc-srams-bad`` rejected its bad inputs.

5 Release runs
==============

``signoff run --release`` ran from the same checkout on the partitions'
outputs, each with an output folder of its own
(``build/signoff-release``), while the top was being built::

    SIGNOFF PASS mcc_arb: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mcc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's ``--release`` run was not made: with its pending row open it
cannot pass ("nothing may be open"), and its hour did not fit beside the
release run before this session's end. Running two sign-off runs of the top
side by side was not tried, for the memory of both.

6 Not run or not checked
========================

* the top's ``signoff run --release`` (section 5);
* ``make signoff`` did not end cleanly in one command: its last step failed
  on the project's own check and was run again on the mended check
  (section 4);
* the layout rules check reads 190 of the top's 946 windows and 36 of the
  bank's 130, as the sign-off command draws them;
* the three surviving control mutants have no test yet.
