=============================================================
R34 Release 4.0: the release run from an empty build folder
=============================================================

1 The run
=========

R34 is ``make -j3 signoff SIGNOFF_FLAGS=--release`` of commit
``0cb704e`` from a clean clone, with an empty build folder (a link to a
new folder under ``/var/cache``) and the locked limits beside the
checkout. It began at 05:16:57 UTC on 2026-12-25 and ended at 10:30:17
UTC with exit status 0, after 5 h 13 min. CI of ``0cb704e`` ran beside
it from 08:34 to 08:47 UTC; nothing else ran on the machine.
``0cb704e`` holds the sources and flow of ``f50b000`` (run R33); it
changes documents, the routed picture and the top's rows of
``runs/signoff.csv``, and removes ``signoff/pending``, whose last row
(the flat timing check) R33 closed.

2 The partitions
================

The stage reports give setup slack at SS and hold slack at FF in ns (the
flow's own figures), the stage's time in seconds from its own report and
the time at which the report was written.

============  ==============  ==========  ==========  ========  ==========
Level         Stage           Setup       Hold        Time      Ended
============  ==============  ==========  ==========  ========  ==========
``mcc_arb``   placement       +0.0014     \-          153       05:20:42
``mcc_arb``   clock tree      +0.0216     +0.0085     123       05:23:08
``mcc_arb``   global route    +0.0101     +0.0092     584       05:33:25
``mcc_arb``   detailed route  \-          \-          1,925     06:05:31
``mcc_arb``   timing ECO      \-          \-          886       06:20:54
``mcc_arb``   final           +0.0061     +0.0094     37        06:22:01
``mcc_bank``  placement       -0.0036     \-          227       05:22:25
``mcc_bank``  clock tree      +0.0017     +0.0091     170       05:25:44
``mcc_bank``  global route    -0.0059     +0.0091     614       05:36:38
``mcc_bank``  detailed route  \-          \-          1,865     06:07:45
``mcc_bank``  timing ECO      \-          \-          1,326     06:30:28
``mcc_bank``  final           +0.0018     +0.0079     51        06:31:57
============  ==============  ==========  ==========  ========  ==========

These are the figures of runs R28, R31 and R33. Against R33's build
(which holds R31's partitions), every stage report of both partitions is
equal but for its run time, and so are the final DEFs, netlists, spare
lists, abstracts, timing views and hold views. The final SPEFs differ only
in their date line, and the final GDS files are equal record by record
once the dates in the library and structure headers are left out. The
bank's databases are byte-equal at every stage; the arbiter's are
byte-equal up to the clock tree and differ from global routing on, with
equal reports, DEF and GDS, as in R32.

Both partitions passed sign-off with the release bars, with the lock and
``record`` compared::

  SIGNOFF PASS mcc_arb: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS mcc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

3 The top
=========

The top's synthesis (16,794 cells) equals R31's netlist. Its stages:

============  ==========  ==========  ========  ==========
Stage         Setup       Hold        Time      Ended
============  ==========  ==========  ========  ==========
placement     +0.0188     \-          1,089     06:57:19
clock tree    +0.0301     +0.0077     429       07:05:00
global route  +0.0124     +0.0078     295       07:10:23
detailed      \-          \-          3,039     08:01:04
route
timing ECO    +0.0107     +0.0144     4,845     09:21:53
final         +0.0107     +0.0144     89        09:23:55
============  ==========  ==========  ========  ==========

The timing ECO took two rounds, as in R33. In round 1 the slow session
buffered four slew misses and resized two cells, and the fast session,
reading the partitions' hold views, put 721 hold buffers; the router took
727 changed cells and 1,301 nets (08:03 to 08:32 UTC). Every corner then
met setup and the hold margin, and each found one slew miss; round 2
buffered it and routed the die again (08:36 to 09:19 UTC). After routing,
setup is +0.0107 ns at SS and hold +0.0144 ns at FF and +0.0237 ns at TT.
The ECO's report equals R33's line for line but for its run time, and the
top's final DEF, netlist and spare list equal R33's; its final GDS equals
R33's record by record once the header dates are left out. The final
stage's clock figures (extracted, flow's own) are 474.2 ps mean and
511.8 ps at most at SS, 312.2 ps at most at FF.

The top's sign-off with the release bars read the final database from
09:24 to 10:25 UTC, with the lock and ``record`` compared (the top's rows
of ``runs/signoff.csv`` hold R33's figures)::

  SIGNOFF PASS mcc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with setup +0.0107 ns at SS and hold +0.0076 ns at FF (on the
partitions' timing views), 129.69 mW, 381,629 um of wire, 3,334.8 um2 of
cell area and a static IR drop of 0.70% on VDD and 1.22% on VSS
(estimates, on Liberty power and the typical-only SRAM models). Its
``mutants`` check caught 29 of 30 (the known survivor) and 20 of 20
control mutants; its ``drc`` check read 190 of the die's 946 windows,
as R33's did. Every figure of the three sign-off reports equals
R33's but the bench's simulation time.

4 The project's checks
======================

The project's checks of the make passed, each with its bad case seen to
fail: the scan shift through every chain, the four-state reset
simulation, the flat clock check, the spare check, the floorplan and
utilization checks of every level (bank 0.5310, arbiter 0.5799 at
floorplan; the top's channels 11.93 um), the per-corner final reports and
the ``drc`` window count. The hand-off views were written
(``build/handoff``). The cell counts (``make cell-counts``) equal R33's:

==========  =======  =======  =======  =====  =======  =====  ======  ==========
Level       synth    place    final    flops  buf/inv  taps   spares  SLVT final
==========  =======  =======  =======  =====  =======  =====  ======  ==========
mcc_bank    19,059   22,322   23,311   3,676  6,887    2,406  444     14.85%
mcc_arb     21,168   20,741   21,198   2,867  3,413    548    312     1.24%
mcc_top     16,794   20,938   24,697   3,669  11,563   7,998  600     0.07%
all         114,198  130,967  139,139                         2,688
==========  =======  =======  =======  =====  =======  =====  ======  ==========

The flat clock check read 511.4 ps and skew 68.6 ps at SS, 312.0 ps and
58.3 ps at FF. The flat timing check on the sign-off's outputs (``make
check-flat-timing``, the make's last step) passed in both modes at both
corners, with no bus failing. In ``func`` the whole design reads
+0.0107 ns of setup at SS and +0.0076 ns of hold at FF; the return lanes
W0 and W1 from ``u_bank0`` read +0.0164 and +0.0171 ns of hold at FF. In
``shift`` the whole design reads +0.7174 ns of setup at SS and +0.0076 ns
of hold at FF.

5 Not run
=========

- Further ``drc`` draws of the top: only the sign-off's own draw of 190
  windows was read.
- Hold views of the top for the hand-off: the top's own timing models
  carry the longest path, and the integration notes send hold across the
  macro's boundary to flat timing.
- A ``--record`` run: the release bars forbid ``--record``, and the rows of
  ``runs/signoff.csv`` (R33's top figures, release 3.0's partition
  figures) equal R34's, as the ``record`` checks read them (the top's core
  area 90,781 against 90,782 um2 recorded, a rounding).
