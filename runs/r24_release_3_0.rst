==========================================================================
R24 to R27 Release 3.0: the arbiter at 58%, every level laid out again
==========================================================================

1 The runs
==========

Release 3.0 narrows the arbiter's core from 119.448 to 116.100 um, so that
the synthesis of the frozen RTL fills 58.0% of it at floorplan, and lays
out every level again from release 2.0's RTL and bench (Tarnow-MCC
specification, sections 10.2 and 13.3). Four trial placements of the top
came first (section 2), then these runs:

- R24, a clean clone of commit ``44ed3e3`` with an empty build folder (a
  link to a new folder under ``/var/cache``) and the locked limits beside
  it, ran ``make -j3 signoff SIGNOFF_FLAGS=--release`` on 2026-12-23 from
  07:53:59 to 08:31:11 UTC and ended with exit status 2. The arbiter's
  release run failed the sign-off's ``record`` check, because that
  commit's ``runs/signoff.csv`` held release 2.0's figures and the new
  outline's areas are 2.8% smaller (section 3). The make then stopped
  with the bank's timing ECO; the bank's last stages and the abstracts
  were finished in the same clone by ``make -j2 final-bank abstract-bank
  abstract-arb``.
- ``--record`` runs of both partitions on R24's build (section 3) gave the
  figures that commit ``fa494c4`` holds. That commit also takes back the
  address lookup stage's placement region of ``44ed3e3`` (section 2).
- R25, a clean clone of ``fa494c4``, began the same make at 08:44:30 UTC
  and was stopped three minutes later, in the partitions' placement: the
  arbiter's sign-off configuration still fed its drop analysis at the
  places where the top's straps had crossed it at its old place, 1.728 um
  further west. Commit ``50a8692`` gives the feed points of the new place,
  written by ``scripts/partition_feeds.py`` from the top's power grid
  (section 5). No figure of R25 is used.
- R26, a clean clone of ``50a8692`` with an empty build folder and the
  locked limits beside it, ran ``make -j3 signoff SIGNOFF_FLAGS=--release``
  on 2026-12-23 from 08:47:41 to 10:41:43 UTC and ended with exit status
  2: both partitions were signed off with the release bars (SIGNOFF PASS),
  and the top's timing ECO stopped in its second round (section 4).
- R24's clone was moved to ``fa494c4`` at 08:45 and built the top there
  (``make -j2 final-top``) on R24's partitions, whose inputs are those of
  the later commits. Its top stopped in the same ECO session as R26's, 31
  minutes earlier, with the same report.
- Commit ``02ff78a`` makes the top's timing ECO repair at each corner
  alone in its first round, as in the later ones (section 4). R27, a clean
  clone of ``02ff78a`` with an empty build folder and the locked limits
  beside it, began ``make -j3 signoff SIGNOFF_FLAGS=--release`` at 11:42:21
  UTC. It had not ended when this record was written, and R24's top was
  started again from its routed database on ``02ff78a`` beside it.

2 Trial placements
==================

Before R24, the top was placed four times on the partitions' placed views
(``ABSTRACT_SOURCE=3_place``), each in a build folder of its own under
``/var/cache``, to judge the new outline, the top's spare groups and the
two placement regions that the review of release 2.0 asked to try. The
placed views give a partition no clock tree, so the tree builder read a
partition latency near 1,380 ps and set the sinks' target to 1,398 ps; the
trials were therefore judged at placement (ideal clocks, placement
estimates) and by a global route of the placed database without a tree,
and their clock tree stages were stopped.

=====  =============================================  ===========  ==================  ==================  ============
Trial  Regions added                                  Setup        Reset register,     Lookup stage,       Global route
                                                      (placement)  worst path          to / from           wire, overflow
=====  =============================================  ===========  ==================  ==================  ============
T1     none (bank spares at 1.5%)                     +0.0689      127.1 ps to         270.8 / 235.3 ps    \-
                                                                   ``u_arb/rst_n``
T2     reset register beside the arbiter (centre      +0.0200      21.1 ps to          334.6 / 309.9 ps    \-
       foot), lookup stage in the north strip                      ``axi_rready``
T3     none (bank spares at 2%)                       +0.0133      114.7 ps to         308.5 / 241.9 ps    397,343 um, 0
                                                                   ``u_arb/rst_n``
T4     lookup stage in the north strip                +0.0030      87.0 ps to          225.5 / 277.9 ps    414,195 um, 0
                                                                   ``u_arb/rst_n``
=====  =============================================  ===========  ==================  ==================  ============

Slacks are in ns at SS for the design and in ps for the paths. The
design's worst path in T3 and T4 runs from the core reset synchronizer to
the ``axi_rready`` output; it moves by about 10 ps from placement to
placement and does not pass either register. T2 used a first version of
the top's spare groups (33, placed by straight distance).

- The partition reset register is merged by synthesis with the AXI
  master's ``rready`` register (both load the core reset at the next
  edge), so one flip-flop drives ``axi_rready`` on the north edge, through
  one ``NOR2``, besides every partition's reset. Held beside the arbiter
  (T2), it left that output 21.1 ps; without a region its worst path has
  87 to 127 ps. It keeps no region.
- The address lookup stage held in the north strip (T4) drew the AXI
  master's selection and adder tree stages and the configuration
  registers that it reads north with it (their median height 179.6 um,
  against 31.6 um in T3). Its paths keep more than 225 ps of setup slack
  with and without the region, and the global route of the placed
  database needed 4.2% more wire, without overflow. Commit ``44ed3e3``
  held it there; ``fa494c4`` takes the region back, so it keeps none.

3 R24 and the record runs of the partitions
===========================================

R24's partitions equal R26's: every stage report of ``mcc_bank`` and
``mcc_arb`` (36 files, run times aside), their final DEFs and spare lists,
and their GDS geometry (KLayout's layout comparison; the files differ in
their time stamps only). Its release run of ``mcc_arb`` failed only
``record``::

    fail core_area_um2: 4263.2, recorded as 4386.1 (within 87.7)
    fail die_area_um2: 4597.9, recorded as 4728.1 (within 94.6)
    SIGNOFF FAIL mcc_arb (not signed off): 27 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The ``--record`` runs were made from a second clone of ``44ed3e3`` whose
build folder was a link to R24's, each in its own folder
(``build/signoff-record/mcc_arb``, ``mcc_bank``)::

    SIGNOFF PASS mcc_arb: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mcc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The arbiter's ran from 08:23 to 08:31 UTC, beside R24's own release run
of the arbiter; the bank's from 08:37 to 08:43, after the bank's GDS.

4 R26
=====

The stage reports give setup slack at SS and hold slack at FF in ns (the
flow's own figures), the stage's time in seconds from its own log, and
the time its log was last written. R24's partitions and its top up to
detailed routing gave the same reports.

============  ==================  ==========  ==========  ========  ==========
Level         Stage               Setup       Hold        Time      Ended
============  ==================  ==========  ==========  ========  ==========
``mcc_arb``   placement           +0.0014     \-          69        08:49:16
``mcc_arb``   clock tree          +0.0216     +0.0085     58        08:50:14
``mcc_arb``   global route        +0.0101     +0.0092     224       08:53:58
``mcc_arb``   detailed route      \-          \-          961       09:09:59
``mcc_arb``   timing ECO          \-          \-          486       09:18:05
``mcc_arb``   final               +0.0061     +0.0094     35        09:18:40
``mcc_bank``  placement           -0.0036     \-          93        08:49:54
``mcc_bank``  clock tree          +0.0017     +0.0091     71        08:51:05
``mcc_bank``  global route        -0.0059     +0.0091     243       08:55:08
``mcc_bank``  detailed route      \-          \-          962       09:11:10
``mcc_bank``  timing ECO          \-          \-          840       09:25:10
``mcc_bank``  final               +0.0018     +0.0079     40        09:25:50
``mcc_top``   power grid          \-          \-          175       09:29:20
``mcc_top``   placement           +0.0137     \-          411       09:36:11
``mcc_top``   clock tree          +0.0295     +0.0066     243       09:40:14
``mcc_top``   global route        +0.0208     +0.0080     212       09:43:46
``mcc_top``   detailed route      \-          \-          2,316     10:22:22
``mcc_top``   timing ECO          \-          \-          1,161     10:41:43
============  ==================  ==========  ==========  ========  ==========

The partitions' sign-off runs inside the make applied the release bars and
compared the lock, and ``record`` passed against ``50a8692``'s figures::

    SIGNOFF PASS mcc_arb: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mcc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

===============================  ================  ================
Figure                           ``mcc_bank``      ``mcc_arb``
===============================  ================  ================
setup slack (ns), release 2.0    +0.000567         +0.009748
setup slack (ns), R26            +0.001821         +0.009028
hold slack (ns), release 2.0     +0.007378         +0.009063
hold slack (ns), R26             +0.007932         +0.008262
utilization at floorplan         53.1%             58.0% (56.4%)
spare groups, spares, ties       37, 444, 148      26, 312, 104
farthest logic cell (x plus y)   19.120 um         13.657 um
===============================  ================  ================

The arbiter's two slacks fell below release 2.0's, on the same kinds of
path. Its worst setup path runs from the input ``bank_ready[0]`` to the
grant request register (``gnt_req[20]_reg/D``, +0.0090 ns; release 2.0
``gnt_req[40]_reg/D``, +0.0097 ns), and its worst hold path from the
input ``rpl_index[15]`` through its input buffer and one ``AO21x1`` to a
replay queue register (``g_bank[3].u_replay_queue.buffer[13][3]_reg/D``,
+0.0083 ns; release 2.0 ``rpl_index[3]``, +0.0091 ns). Both are port
paths, whose pins the narrower north edge spreads over 116.1 um instead of
119.4 um. The ECO repairs hold to 8 ps on its own estimate, and this path
ends 0.3 ps above that margin at sign-off, where release 2.0's ended
1.1 ps above it. The spare check's figures are from ``scripts/check_spares.py``
on R24's final DEFs, which equal R26's, against the specification's 22 um.

The top's timing ECO (``flow/eco_top.tcl`` of ``50a8692``) began its
first round with both corners loaded, and read the routed top's hold at
-0.0272 ns over 620 endpoints (``prog_station_data_q[15]_reg/D`` worst).
It added 1,092 hold buffers (release 2.0: 133 changed cells); the fast,
typical and slow sessions after it, each alone, read hold at +0.0078,
+0.0116 and +0.0360 ns and changed 3 cells. After routing, the extracted
slow corner read setup -0.0166 ns at
``u_axi_master.skid_address_q[4]_reg/D``, with hold +0.0079 ns at the fast
corner. The second round's slow session began setup repair by sizing (38
violating endpoints) and stopped on a segmentation fault in
``repair_timing``; the stage failed, and the make with it. With several
corners loaded, a view takes the other corner's latencies, which sign-off,
one corner at a time, does not see. Commit ``02ff78a`` therefore repairs
at each corner alone in every round, the slow corner first. On the same
routed top (R24's second top run, from ``02ff78a``), the slow session
alone read setup +0.0203 ns and hold +0.0242 ns and changed nothing, and
the fast session alone read hold -0.0215 ns and changed 195 cells, to an
estimated +0.0160 ns, and the typical session read -0.0208 ns and changed
348. Once those 543 cells were routed, the extracted corners read setup
-0.0353 ns at SS, hold +0.0076 ns at FF and +0.0145 ns at TT, so the
second round must repair setup at the slow corner, where R26 stopped. The
cause of the setup loss after routing (the path was not yet read) is
open, and R27, on the same commit, is expected to reach the same state. The comment that ``02ff78a`` puts above the passes
in ``flow/eco_top.tcl`` says that the fast corner alone read +7.8 ps:
that figure was read after the two-corner pass, and the comment is wrong.

5 Partition feed points
=======================

``signoff/mcc_arb.toml`` gives the sign-off's drop analysis the places
where the top feeds the arbiter: the via arrays of the top's M7 straps on
the arbiter's M6 supply pins. They had been written for the arbiter at
x = 151.488 um; at its new place (153.216 um) the straps cross it 1.728 um
further west. ``scripts/partition_feeds.py`` now reads them from the
top's power grid: 77 for each rail, at x = 1.832 + 10.8 k um for ``VDD``,
and 1.208 and 11.864 + 10.8 k um for ``VSS``, the first ``VSS`` array off
its strap's centre, where the strap overlaps the arbiter's by 0.256 um.
The arbiter's drop read 0.242% with them (R26), 0.255% with the old
places (R24's record run). The bank did not move, and its feed points
stay.

6 Layout rules draws
====================

Three further ``--seed`` draws of the sign-off's layout rules check ran at
each partition after R26's sign-off runs, from 09:35 to 09:58 UTC, each in
its own folder (``make drc-draws-mcc_arb drc-draws-mcc_bank`` in R26's
clone). Every draw passed with no violation. The table gives the windows
read and, in brackets, those not read before.

=============  ============  ============  ============  ============  ==============
Level          Sign-off      Seed 1        Seed 2        Seed 3        Read at least
                                                                       once
=============  ============  ============  ============  ============  ==============
``mcc_arb``    36 (36)       36 (7)        36 (3)        36 (0)        46 of 48
``mcc_bank``   36 (36)       36 (23)       36 (13)       36 (11)       83 of 130
=============  ============  ============  ============  ============  ==============

The arbiter's die now counts 48 windows (12 columns by 4 rows), 52 before.
The top was not signed off, so its draws have not run.

7 What was not run or is open
=============================

- Release 3.0 is not declared: R27, the release run of ``02ff78a``, had
  not ended when this record was written, and the top has not been signed
  off on the new layout. The top's timing ECO loses setup once its hold
  buffers are routed, in both versions of the stage (section 4), and that
  is the next thing to mend. The top's ``runs/signoff.csv`` figures are still
  release 2.0's; the partitions' are R24's (equal to R26's).
- The top's three further drc draws, its ``--record`` run, the flat clock
  and flat timing checks, the project's checks on the final views, the
  cell counts, the hand-off views and ``make spare-reach`` on release
  3.0's final layout have not run.
- The top's spare reach on the final layout is not yet measured; on R24's
  placement the farthest free point lay 36.0 um (x plus y) from a group
  centre, against 52 um.
- ``repair_timing``'s segmentation fault in setup repair by sizing was not
  traced; a round that needs that repair may meet it again.
- ``flow/eco_top.tcl`` of ``02ff78a`` carries the wrong figure of section
  4 in a comment; it is left as it is until the release run of that
  commit has ended, since the comment is part of the ECO stage's inputs.
