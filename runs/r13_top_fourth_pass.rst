=====================================================
R13 Top on the final partitions, stations in regions
=====================================================

1 Run
=====

The top was built again from placement on the partitions' final views of
R11, with 8 router threads, in a build folder that holds the routed
partitions and their sign-off reports. The partitions were not rebuilt.
Both were signed off again on the GDS that the top reads, now with the
die-area goals of the frozen outlines in their limits (SIGNOFF PASS,
bank 11,034 um2 against 11,034.41, arbiter 4,728 um2 against 4,728.12).

Since R12 the top has three changes, each made at its cause.

* Stations. R10 found the port stations beside the arbiter rather than at
  the ends of the south strip, and the progress transport registers spread
  over the die, because placement was driven by timing alone. The
  placement script now moves every station register into its region, holds
  it there while it places the rest again, and fails if any station ends
  outside (Tarnow-MCC specification, section 10.1). The placer's own
  region constraint was tried first and fences off the whole region from
  other cells, so it was not used.
* Fill bus. R10 measured edges of up to 0.363 ns at 76 bank pins, because
  each fill bit drove four bank pins over 306 um. Every bank drop now has
  its own repeater in the north strip above the bank's pin (1,044 in all).
* Hold at ports. R10 missed hold at 17 endpoints (-10.0 ps) because the
  flow's two-corner session chose another reference register for the port
  budgets than sign-off, which times one corner at a time. The ECO now
  repairs in a session with both corners and then in one session for each
  corner alone, routes once and times each corner alone, with a 16 ps hold
  margin for the routed wire of its new buffers.

Three attempts stopped early and are not part of the figures. The first
placement set the stations FIRM before moving them (ODB-0359), the second
read a pin shape with a wrong method, and the first global route stopped
with RSZ-3006, since the resizer cannot buffer a net whose loads are
dont_touch. The repeaters are now held from placement through the clock
tree and released before repair at global routing.

2 Results
=========

The stage figures are listed below. Insertion is the range over the top's
registers and the partitions' sinks at the slow corner, the partitions'
sinks taken as the arrival at their clock pins plus the latency that their
views state.

=================  =========  =========  =========  ==========  ====================  ========
Stage              WNS (ns)   TNS (ns)   Hold (ns)  Overflow    Insertion, skew (ps)  Time (s)
=================  =========  =========  =========  ==========  ====================  ========
placement          +0.0194    0          \-         \-          \-                    1,545
clock tree         +0.0344    0          +0.0083    \-          454 to 498, 43.4      504
global route       +0.0208    0          +0.0080    0           468 to 528, 59.6      258
detailed route     +0.0471    0          -0.0137    0           \-                    5,086
ECO, round 1       +0.0032    0          +0.0042    0           \-                    2,903
=================  =========  =========  =========  ==========  ====================  ========

Placement moved 571 of the 1,792 station registers into their regions
(every port station register, 104 of the 1,076 edge station registers, 222
of the 460 in the north strip and 57 of the 68 transport registers), and none stood outside at the end of the
stage. Before its repair, global routing read -0.0458 ns of setup and
-0.0060 ns of hold, against -0.1087 ns and -0.0097 ns in R12. At the fast
corner the sinks lie between 268 and 322 ps (54.2 ps) at global routing.
These figures rest on estimated wires, and the partitions' SRAMs on their
typical-only views.

The detailed router ended with no violation after 16 passes. The routed
top's extracted timing with both corners loaded was +0.0471 ns of setup and
-0.0137 ns of hold, and one slew miss. The ECO figures are the worst over
the three corners, each timed alone on the extraction after the ECO's
routing. Its sessions read as follows (ns).

==================================  ========  ========  ==========  =============
Session                             Setup     Hold      Electrical  Cells changed
==================================  ========  ========  ==========  =============
both corners, routed                +0.0471   -0.0137   1           409
fast alone, after the first         +0.2495   -0.0106   0           1,120
typical alone                       +0.1756   +0.0215   0           0
slow alone                          +0.0184   +0.0364   0           0
after routing, slow                 +0.0032   +0.0361   1           \-
after routing, typical              +0.1630   +0.0213   1           \-
after routing, fast                 +0.2418   +0.0042   1           \-
==================================  ========  ========  ==========  =============

The fast corner alone read -10.6 ps after the two-corner repair had brought
hold to +16.0 ps, which is the difference of the port budgets' reference
registers that R10 found, now repaired where sign-off sees it. The fast
session's repair reached +16.0 ps on estimated wires of its new buffers,
and +4.2 ps after they were routed and extracted, so the routed loss was
11.8 ps this time, inside the 16 ps margin. A second round was not run.

The ECO's first routing session ended with 229 of its 2,603 nets open.
They joined two new hold buffers, and the incremental global router had
left them without guides, so the detailed router skipped them. The session
now gives such nets guides on M1 to M3 over their pins and writes the
database before it checks for open nets. The routing session was run again
with that script on the same repaired database, and every net was routed.
The stage's driver had stopped at the failed session, so the route, the
extraction and the three corner checks were run by a copy of the driver's
last steps, and the round's database was taken as the ECO's result.

One slew miss stays: ``wire11908/A`` sees 395.6 ps at the slow corner
against 320 ps. Its driver, a ``BUFx2`` that the global-route repair placed
in the channel between ``u_bank0`` and ``u_bank1``, drives a buffer in the
centre channel around ``u_bank1``. It was there before the ECO, and the
ECO's ``repair_design`` did not change it.
