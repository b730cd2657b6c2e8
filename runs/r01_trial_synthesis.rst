=========================================
R01 Trial synthesis and the queue depth
=========================================

1 Purpose
=========

The first synthesis of every level at full size sets ``REQ_QUEUE_DEPTH``,
which moves the size of the arbiter most. The requirements accept 8 to 24
entries per pipe once trial synthesis gives the area, and plan 20,000 cells
for the arbiter and 113,000 for the design.

2 Run
=====

Each level was synthesized alone by ``make synth-bank``, ``synth-arb`` and
``synth-top`` (flow/synth.tcl, Yosys 0.69 with read_slang, ABC mapping for
delay at 1,111 ps against the SS Liberty, LVT and RVT cells, no adder
cells). The top was synthesized with the partitions as black boxes. Counts
include buffers and tie cells and exclude scan, which is inserted during
layout. The depth-8 and depth-24 figures came from an earlier snapshot of
the arbiter RTL that gave 23,828 cells at depth 16, so they show the slope
rather than exact counts.

The counts per level are listed below.

==================================  ========  =======  ============
Level                               Cells     Flops    Area (um2)
==================================  ========  =======  ============
``mcc_bank``                        18,631    3,602    2,413.0
``mcc_arb``, depth 8 (snapshot)     19,265    2,242    2,206
``mcc_arb``, depth 16               24,496    3,539    2,919.8
``mcc_arb``, depth 24 (snapshot)    32,636    4,835    3,931
``mcc_arb``, depth 12               21,728    2,899    2,531.9
``mcc_top``, own logic              17,311    3,673    2,208.2
==================================  ========  =======  ============

3 Decision
==========

Each entry adds about 160 flops and 700 cells to the arbiter. At depth 16
the design came to 115,800 cells. At depth 12 it comes to 113,563 (four
banks at 18,631, the arbiter at 21,728 and the top at 17,311), within 0.5%
of the plan, and the arbiter lies 9% above its own estimate. Depth 8 would
meet the arbiter's estimate but leave the design 2,500 cells short of the
plan and cut the credit loop's margin. The credit loop (grant, credit pulse,
station counter, ``req_ready``) takes about 6 cycles, so 12 entries keep a
steady stream going. At depth 12 the bench's workload run still prints
``FIGURE hit_gbps 115.2`` and ``FIGURE hit_latency_max 9``.

``REQ_QUEUE_DEPTH`` was set to 12.

4 Not checked
=============

Timing was not judged at this stage. The SLVT share is 0% after synthesis,
because SLVT cells are left for timing repair.
