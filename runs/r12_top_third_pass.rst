==============================
R12 Top on the R11 partitions
==============================

1 Run
=====

The top is being rebuilt from synthesis on the partitions' views of R11,
from a checkout of commit ``168d6d1``, with 10 router threads. Since R09 it
has the synthesis change of R11, the partitions' views with their wire
parasitics and input transition limits, the top's M7 straps every 5.4 um
over the banks, and an ECO hold margin of 20 ps. This record gives the
stages reached when it was written. The bank's views that it reads are
those of the bank's first ECO. The bank's second ECO (R11) changed them, so
the top will be built again from placement on the final ones, and the
figures below serve to judge the top's flow changes.

=============  =========  =========  =========  ==========  ====================  ========
Stage          WNS (ns)   TNS (ns)   Hold (ns)  Overflow    Insertion, skew (ps)  Time (s)
=============  =========  =========  =========  ==========  ====================  ========
placement      +0.0290    0          \-         \-          \-                    488
clock tree     +0.0275    0          +0.0092    \-          449 to 496, 46.2      411
global route   +0.0104    0          +0.0080    0           461 to 522, 61.1      870
=============  =========  =========  =========  ==========  ====================  ========

Insertion is the range over the top's registers and the partitions' sinks
at the slow corner, the partitions' sinks taken as the arrival at their
clock pins plus the latency that their corrected views state. Before the
tree the branches were centred within 23 ps of one another, against 28 ps
in R09, and the partitions' clock pins are now reached at 290 to 340 ps.
At the fast corner the sinks lie between 259 and 298 ps (38.3 ps). Global
routing found 61.1 ps at the slow corner. The top's own registers spread
over 51.1 ps, and ``u_bank1``, whose clock pin is reached 13 to 18 ps
before the other banks', holds the earliest sinks. Before its
repair, global routing read -0.1087 ns of setup and -0.0097 ns of hold.

Placement repaired 237 slew misses and 313 long wires with 460 buffers,
then 38 more misses with 111 buffers. These figures rest on estimated
wires, and the partitions' SRAMs on their typical-only views.

2 Not run
=========

Detailed routing was stopped 45 minutes in, in its second pass (9,030
markers after the first), once the bank's final views existed, and the top
was started again from placement on them, in a build folder that holds the
final views of both partitions and their sign-off reports. That run was
in placement when this record was written. The ECO, the final stage, flat
timing, the flat clock check and the top's sign-off have not been run on
either.
