==========================================================================
R24 to R28 Release 3.0: the arbiter at 58%, every level laid out again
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
  UTC, and R24's top was started again from its routed database on
  ``02ff78a`` beside it. R27 was stopped at about 12:26 UTC, when every
  run on the machine was stopped, in the top's placement and after the
  arbiter's sign-off (SIGNOFF PASS, as in R26); no figure of R27 is used.
- Trial T5 ran the ECO stage of commit ``5143fb8`` on R24's routed top
  (section 4.1). Commit ``284198f`` corrects that commit's comment and
  the specification's derivation of the ECO's setup guard; the stage's
  behaviour is the same.
- R28, a clean clone of ``284198f`` with an empty build folder and the
  locked limits beside it, ran ``make -j3 signoff SIGNOFF_FLAGS=--release``
  on 2026-12-23 from 13:04:18 to 15:17:52 UTC, exit status 0
  (section 7). A first start of ``5143fb8`` a minute earlier was stopped
  in the bank's placement for that comment, and its folder emptied.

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
second round must repair setup at the slow corner, where R26 stopped (its
second round's slow session, run on this top too, stopped on the same
segmentation fault). The comment that ``02ff78a`` puts above the passes
in ``flow/eco_top.tcl`` says that the fast corner alone read +7.8 ps:
that figure was read after the two-corner pass, and the comment is wrong;
commit ``5143fb8`` corrects it.

4.1 The cause, and the setup guard
----------------------------------

The slow corner's worst path after that round, read with the round's
database and extraction in OpenSTA (one corner loaded, as in the ECO's
check session), runs from the input ``axi_arready`` to
``u_axi_master.skid_address_q[4]_reg/D``: -35.3 ps, where the routed top
before the ECO read +60.1 ps on the same path. The ECO had put three
``BUFx2`` on its first nets, one on ``axi_arready`` ahead of the input
buffer, one after the buffer and one after the ``NOR2`` behind it (29.7,
47.9 and 43.9 ps at SS). Those nets feed the skid buffer's 40 address and
ID registers, the 40 endpoints that failed, and also the ``axi_araddr``
output registers, which were short of the 16 ps hold target at FF and at
TT (``axi_araddr[38]_reg/D`` -11.0 ps at TT). A session with one corner
loaded weighs a hold buffer only against that corner's setup slack (the
skid path had +278.6 ps at FF), and ``repair_timing`` buffers a path at
its first net with a load that misses hold, so the buffers landed on the
shared input nets.

Of the 156 endpoints below the 16 ps target at FF and the 243 at TT
before repair, every one had a net on its path whose driver kept at least
100 ps of setup slack at SS, and all but one (``axi_araddr[38]_reg``,
117 ps) had one with 120 ps or more. At SS, 287 nets of the top had less than
100 ps. Commit ``5143fb8`` (and ``284198f``, which corrects the comment's
derivation) has the slow session of each round list the nets whose
driver has less than 100 ps of setup slack at SS, and the fast and
typical sessions hold them ``dont_touch`` while they repair hold, so
that no hold buffer goes on them; the 100 ps are the SS delay of the
largest repair the top needs (16 ps target and 21.5 ps miss, 37.5 ps at
FF; the ``BUFx2`` is 1.9 to 2.3 times slower at SS than at FF in its
Liberty tables, and the derates add 10%).

Trial T5 ran the ECO stage of ``5143fb8`` on R24's routed top (in R24's
clone, the two ECO files copied in; 12:43 to 13:01 UTC). The fast session
changed 195 cells (77 hold buffers) and the typical session 347, as
before, but none on a listed net but one (``hold14332``, on ``_00013_``,
whose buffer the installed ``repair_timing`` placed although the net was
listed; section 8). After routing, one round met: setup +0.0203 ns at SS
(unchanged from before the ECO), hold +0.0076 ns at FF and +0.0145 ns at
TT, no slew or capacitance miss, 542 changed cells.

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
``mcc_top``    190 (190)     190 (92)      190 (71)      190 (58)      411 of 946
=============  ============  ============  ============  ============  ==============

The arbiter's die now counts 48 windows (12 columns by 4 rows), 52 before.
The top's row is R28's (section 7): its sign-off run in the release make
and three draws after its record run; in release 2.0's layout 283 of its
946 windows had been read, with one draw. R28's partitions equal R26's,
so the partitions' rows stand for release 3.0.

7 R28, the release run
======================

R28 built commit ``284198f`` from a clean clone with an empty build folder
(a link to a new folder under ``/var/cache``) and the locked limits beside
it: ``make -j3 signoff SIGNOFF_FLAGS=--release``, 2026-12-23, 13:04:18 to
15:17:52 UTC, exit status 0. The stage reports give setup slack at SS and
hold slack at FF in ns (the flow's own figures; the top's final report
loads both corners in one session, see below), the stage's time in
seconds and the time its log was last written.

============  ==================  ==========  ==========  ========  ==========
Level         Stage               Setup       Hold        Time      Ended
============  ==================  ==========  ==========  ========  ==========
``mcc_arb``   placement           +0.0014     \-          84        13:06:06
``mcc_arb``   clock tree          +0.0216     +0.0085     68        13:07:14
``mcc_arb``   global route        +0.0101     +0.0092     225       13:10:59
``mcc_arb``   detailed route      \-          \-          1,370     13:33:49
``mcc_arb``   timing ECO          \-          \-          518       13:42:27
``mcc_arb``   final               +0.0061     +0.0094     35        13:43:02
``mcc_bank``  placement           -0.0036     \-          129       13:07:07
``mcc_bank``  clock tree          +0.0017     +0.0091     75        13:08:22
``mcc_bank``  global route        -0.0059     +0.0091     235       13:12:17
``mcc_bank``  detailed route      \-          \-          1,419     13:35:56
``mcc_bank``  timing ECO          \-          \-          725       13:48:01
``mcc_bank``  final               +0.0018     +0.0079     37        13:48:38
``mcc_top``   power grid          \-          \-          131       13:51:21
``mcc_top``   placement           +0.0137     \-          360       13:57:21
``mcc_top``   clock tree          +0.0295     +0.0066     161       14:00:02
``mcc_top``   global route        +0.0208     +0.0080     137       14:02:19
``mcc_top``   detailed route      \-          \-          1,772     14:31:52
``mcc_top``   timing ECO          \-          \-          1,090     14:50:02
``mcc_top``   final               +0.0203     -0.0065     60        14:51:02
============  ==================  ==========  ==========  ========  ==========

The partitions' stage reports (23 files each, run times aside) and final
DEFs equal R26's, so R26's partition sign-offs and drc draws (section 6)
read the same layout. The top's ECO gave the same report as trial T5
(section 4.1): one round, 542 changed cells, after routing setup +0.0203
ns at SS, hold +0.0076 ns at FF and +0.0145 ns at TT. The top's final
DEF, netlist and spare list equal T5's.

The sign-off runs inside the make applied the release bars, compared the
lock and compared ``record`` against ``284198f``'s ``runs/signoff.csv``,
whose top figures were still release 2.0's; every figure was within 2%::

    SIGNOFF PASS mcc_arb: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mcc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mcc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

===============================  ================  ================  ================
Figure                           ``mcc_bank``      ``mcc_arb``       ``mcc_top``
===============================  ================  ================  ================
setup slack (ns), release 2.0    +0.000567         +0.009748         +0.013843
setup slack (ns), R28            +0.001821         +0.009028         +0.020312
hold slack (ns), release 2.0     +0.007378         +0.009063         +0.001693
hold slack (ns), R28             +0.007932         +0.008262         +0.007571
cell area (um2), R28             3,381.3           2,826.7           3,302.8
power (mW), R28                  28.85             5.44              129.57
static IR drop, VDD / VSS        0.710 / 0.521%    0.242 / 0.208%    0.822 / 1.062%
spare groups, spares, ties       37, 444, 148      26, 312, 104      50, 600, 200
farthest logic cell (x plus y)   19.120 um         13.657 um         38.381 um
===============================  ================  ================  ================

The top's hold slack at sign-off is +0.0076 ns, on the scan stitch from
``gen_port[1].u_port_station.station_data[28]_reg`` to
``pipe1_rsp_data[0]_reg/SI`` at FF, 2.6 ps above the ECO's 5 ps margin;
its setup slack is that of the routed top before the ECO. The arbiter's
slacks below release 2.0's are explained in section 4. The top's final
report (``final.rpt``), which loads the slow and fast corners in one
session, reads hold -0.0065 ns at FF on the AXI inputs (``axi_rresp[1]``
to ``fill_err_reg``), because with two corners loaded the port budgets
refer to a register at 239.2 ps at FF instead of the register at the mean
(283.2 ps); the ECO and sign-off time each corner alone, and the report
is not a check.

The project's checks in the make passed on R28's final views, and their
bad inputs failed as they must: the scan shift and four-state reset
checks, the flat clock check (``clk`` at most 513.8 ps with 81.2 ps of skew
at SS, 311.5 ps and 63.1 ps at FF; ``check-clock-spares-bad`` rejected the
unlisted tied flop and the spare flop on a logic net), the spare check
(table above, against 22, 22 and 52 um), the floorplan and utilization
checks (bank 0.5310, arbiter 0.5799; release 2.0's arbiter core failed at
0.5636), the cell counts, the hand-off views and the flat timing check of
every bus in both modes. The flat timing check read the whole design at
+0.0202 ns of setup at SS and +0.0030 ns of hold at FF in ``func``, the
hold on the return lanes W1 and W0 from ``u_bank0``'s line register to
the top's ``pipe1_rsp_data``/``pipe0_rsp_data`` registers, where the top's
sign-off, on the bank's timing view, reads +0.0076 ns (Tarnow-MCC bus
plan, section 9.1).

The top's ``--record`` run was made from a second clone of ``284198f``
whose build folder was a link to R28's, in its own folder
(``build/signoff-record/mcc_top``), from 15:30:20 to 15:59:46 UTC, after
the make had ended::

    SIGNOFF PASS mcc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It changed five of the top's figures in ``runs/signoff.csv``: cell area
3,262.07 to 3,302.76 um2 (+1.2%, the ECO's 424 hold buffers and the larger
spare share), wire 375,472 to 373,679 um, power 129.581 to 129.568 mW,
setup slack +0.013843 to +0.020312 ns and hold slack +0.001693 to
+0.007571 ns. The partitions' figures are R24's, whose layout equals
R28's. On R24's build, whose bank had no sign-off report, the same
record run of the top (trial T5's layout) had failed ``power``, ``ir``
and ``levels`` for that missing report, and its figures are not used.

``make spare-reach`` ran on R28's final layout after the make, from 16:19
to 16:21 UTC (it prices the wire of a metal-only ECO behind the weakest
X1 spare at SS against the lower quartile of each level's endpoint
slack):

=============  ===============  ===============  ================  ==============
Level          Paying slack     Reach, R28       Reach, release    Farthest logic
                                                 2.0 (limit)       cell, R28
=============  ===============  ===============  ================  ==============
``mcc_bank``   57.7 ps          19.4 um          22.0 um (22)      19.120 um
``mcc_arb``    62.4 ps          21.1 um          22.9 um (22)      13.657 um
``mcc_top``    380.5 ps         52.5 um (slew)   52.5 um (52)      38.381 um
=============  ===============  ===============  ================  ==============

Every level's final layout lies within the reach that its own slack
pays for. The bank's lower quartile of endpoint slack fell (57.7 ps), so
its reach on this layout, 19.4 um, is under the specification's 22 um,
which was set from release 2.0's layout; its farthest logic cell, 19.1
um, is within both, by 0.3 um of the new figure. The limits were not
changed.

The top's three further draws of the sign-off's layout rules check ran
after the record run, on R28's final layout, each in its own folder
(``build/signoff-drc/mcc_top-seed1`` to ``-seed3``, with the commands of
``make drc-draws-mcc_top``): seed 1 from 15:59:47 to 16:21 UTC, seeds 2 and
3 beside it from 16:19 to 16:54 UTC, since one after the other they would
have taken an hour and a half; the make's loop was stopped after it had
started seed 1. ``scripts/drc_windows.py`` then counted the windows. Every
draw passed with no violation (section 6).

8 What was not run or is open
=============================

- Release 3.0 is signed off (R28). Nothing of the requirements is open.
- The top's three further drc draws ran beside each other, not one after
  the other, after R28 and its record run (section 7); no sign-off ran
  beside them.
- The top's hold margin of 5 ps carries to the top's sign-off (+7.6 ps),
  which times the partitions by their timing views; the flat timing
  check across both levels reads +3.0 ps at FF on the return lanes from
  ``u_bank0``, below that margin. The ECO does not read the flat view.
- The ECO's setup guard holds the listed nets ``dont_touch`` during hold
  repair, and the installed ``repair_timing`` still put one of its 424
  hold buffers (``hold14332``) on a listed net, ``_00013_``, whose
  driver had 20.3 ps of setup slack at SS; the buffered loads lie off
  that net's critical path, and setup after routing was unchanged. Why the
  tool passed the ``dont_touch`` was not traced; the ECO's check after
  routing is what judges a round.
- ``repair_timing``'s segmentation fault in setup repair by sizing (R26,
  and the second round on R24's top) was not traced; R28's ECO met in one
  round and did not reach that repair.
- The top's final report times the slow and fast corners in one session,
  and its hold figure (-0.0065 ns) is not the sign-off's (section 7).
- The arbiter's setup and hold fell below release 2.0's on the same port
  paths (section 4).
- On R28's layout the bank's spare reach that its slack pays for is
  19.4 um, under the specification's 22 um (set from release 2.0's
  layout); the bank's farthest logic cell lies 19.1 um from a group.
