==============================================
R04 First clock tree and routing of mcc_bank
==============================================

1 Run
=====

The bank partition was taken from placement through detailed routing with
``make cts-bank grt-bank route-bank`` in a build folder of its own, with 4
threads for each OpenROAD stage. The clock tree (``flow/cts.tcl``) was built
with the clock pins of the eight SRAMs taken off the clock net. Each SRAM
then got a buffer of its own beside its clock pin, a copy of the nearest
leaf buffer fed from the same net, so that it sits at the depth of the
registers around it. Repair after the tree read the slow (SS) and fast
(FF) Liberty in one session, and hold was repaired again in the shift mode.

The figures of every stage are listed in the table below. Setup is at the
slow corner and hold at the fast corner. Insertion is the mean latency
from the ``clk`` port with its driving cell, and the skew, over registers
and SRAM clock pins together, is given in parentheses.

==============  ==========  =========  =========  ========  =====  ==============  ========
Stage           WNS (ns)    TNS (ns)   Hold (ns)  Overflow  DRC    Insertion (ps)  Time (s)
==============  ==========  =========  =========  ========  =====  ==============  ========
placement       -0.0007     -0.0096    \-         \-        \-     \-              240
clock tree      +0.0016     0          +0.0092    \-        \-     207 (33.5)      242
global route    +0.0033     0          +0.0091    0         \-     214 (36.6)      687
detailed route  \-          \-         \-         \-        67     \-              see below
==============  ==========  =========  =========  ========  =====  ==============  ========

The tree has 480 LVT buffers (53 BUFx12, 427 BUFx8) in 5 levels. Hold
repair after the tree added 372 buffers.
Standard-cell area rose from 3,162 um2 at placement to 3,290 um2 at global
route (61% of the core with the SRAMs). Global routing had no overflow,
with M4 at 52% of its capacity and M5 at 17%.

The SRAM clock pins arrive later than the registers, because of their own
buffer and its wire:

.. code-block:: text

   corner   sinks       count   min_ps  mean_ps   max_ps  skew_ps
   slow     registers    3676    196.2    206.9    214.9     18.7
   slow     srams           8    216.4    225.2    229.7     13.2
   fast     registers    3676    113.8    120.6    129.7     15.9
   fast     srams           8    125.6    131.0    133.6      8.0

These figures include the port's driving cell of the mode file. The
abstract, written from the clock-tree database without it (``make
abstract-bank ABSTRACT_SOURCE=4_cts``), gives the partition's own latency
from its ``clk`` pin, which is inside the specification's 200 ps for a
partition tree at the slow corner:

.. code-block:: text

   # mcc_bank slow clock latency from the clk pin, source 4_cts
   registers    3676    163.2    173.9    181.8     18.7
   srams           8    183.4    192.2    196.6     13.2
   # mcc_bank fast clock latency from the clk pin, source 4_cts
   registers    3676    101.6    108.4    117.4     15.9
   srams           8    113.3    118.8    121.4      8.0

The slow view states it as ``min_clock_tree_path`` 160.0 ps and
``max_clock_tree_path`` 200.1 ps (rising edge, with the 5% derate). These
rest on estimated wires. Feeding the SRAM buffers one level higher in the
tree would bring the SRAMs closer to the registers.

2 Detailed routing
==================

Detailed routing did not converge and was stopped in its 26th pass, after
130 minutes. The first pass took 26 minutes and left 9,670 markers, the
second 26 minutes and 2,042. The count reached 67 in the 15th pass and
stayed there (67, 169, 81, 68, 67, 67, 67, 66, 129, 71, 68 in the passes
that followed). Every marker lies inside the 0.24 um pin stubs of the lanes
on the west edge:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:lane_w0_out[109] net:lane_w1_out[109]
           bbox = (0.0850, 36.5040) - (0.2400, 36.5720) on Layer M4
   violation type: Metal Spacing
           srcs: net:lane_e2_in[152] net:lane_e3_in[151]
           bbox = (0.0850, 47.8800) - (0.2400, 47.9000) on Layer M4

At the tenth pass the 117 markers were metal spacing (71), shorts (11),
end-of-line keep-out (15) and cut spacing (10), on M4 (80), V4, M5, M6 and
M3. The router puts wires on the free track between two lane pins, whose
pins stand on every second M4 track and are 32 nm tall against a 24 nm
wire. The east edge has the same slots and pin shapes and is clean. The
cause of the difference between the edges is not yet found. The candidates
are the pin access at the die edge, and the slots, which could take every
third M4 track with pins as tall as the wire.

3 Not checked
=============

There is no routed database of the bank, so its final views, GDS, routed
abstract and sign-off were not made, and the bank has not been through
``signoff run``. The scan enable net has the same fault as the arbiter's in
R05 (one port buffer driving 3,677 loads), so the bank must be rebuilt from
the clock tree on in any case, with the west-edge pins settled first.

4 Diagnosis of the west lane pins
=================================

The lane pins are identical on the two edges (662 M4 and 414 M6 stubs of
0.240 x 0.032 um an edge, on the same tracks), and the router's own reports
show that the east edge is not clean either, with 32 of the 107 markers of
iteration 10 and 13 of the 68 of iteration 20 inside the east stubs. What
differs is the M5 strap pair next to each edge, which stands with its M2 to
M5 via stacks at x = 1.320 to 1.632 um on the west, 1.08 um from the stub
ends, and at x = 87.720 to 88.032 um on the east, 1.75 um from them, so 971
of the 1076 west lanes must pass the pair against 706 on the east. A route
of a 10 um slice of both edges with the lane nets alone (y = 30 to 40 um,
seven passes) gave 72 markers in the west stubs and 24 in the east after the
second pass and 9 and 2 after the last, with most pins on both edges reached
through V4 and V5 vias inside the stub. The cause is therefore taken to be
the stubs on every second M4 track, which leave 0.064 um between neighbours,
so a via pad or jog on the free track has 0.020 um of the 0.024 um spacing,
with the near strap pair making it worse on the west. This was not proven
by a full route, and the strap offset (0.300 um from the west core edge) was
not varied. The change proposed to ``flow/floorplan_bank.tcl`` for the next
route keeps only every third M4 track in the lane slots and raises
``lane_band_min`` to about 81 um to keep 1076 slots an edge, an estimate
from the slot counts that has not yet been run.
