=====================================
R06 Clock tree and routing of the top
=====================================

1 Run
=====

The top was taken from placement through the clock tree and global routing
with ``make place-top``, ``make cts-top`` and ``make grt-top`` in a build
folder of its own, with six threads pinned. Trials of the tree ran the
same script in scratch sessions, followed by global routing without
repair. The partitions were not yet routed, so their timing views were
written by ``flow/abstract.tcl`` from the partitions' clock-tree databases
(source ``4_cts``) and copied into the build folder's ``mcc_bank`` and
``mcc_arb`` before the top was placed. The LEF views stayed those of the
placed partitions, whose pins and obstructions the routed ones keep. Every
figure below therefore rests on partition views without routed parasitics
and is an estimate.

The internal latency of the views used was as follows.

==========  =================  =================
Partition   Slow (ps)          Fast (ps)
==========  =================  =================
mcc_bank    163.2 to 196.6     101.6 to 121.4
mcc_arb     131.0 to 144.7     79.2 to 88.9
==========  =================  =================

2 Clock tree
============

The partitions' clock pins are taken off ``clk`` while the tree builder
builds the tree of the top's registers, and ``pclk`` gets its own tree in
the same call. Each partition then gets a trunk of its own: a driver just
south of its clock pin, ``BUFx12`` repeaters every 100 um along the row
below the arbiter, a head buffer beside the ``clk`` pin, and ``BUFx2``
stages until the centre of its sinks (the arrival at its pin plus the
midpoint of its internal latency) is within half a stage of the centre of
the top's registers.

The first trunk used ``BUFx4`` repeaters every 60 um. Each stage took about
60 ps at the slow corner, so the end banks reached their pins at 282 ps
before any delay stage was added and their sinks sat 80 ps behind the
others (log of the first run):

::

    u_bank0_clock_repeater_1/Y (BUFx4_ASAP7_75t_L)   59.3   786.8
    u_bank0_clock_driver/Y (BUFx4_ASAP7_75t_L)       62.6   849.4
    slow     u_bank0   -   282.1   445.3   456.0   478.7

Stronger repeaters at longer spans brought every partition to within 15 ps
of the target. The tree builder's own tree, however, reaches the registers
at the west and east die edges and in the north-east corner about 150 ps
after those near its root in the south strip, because its branches go
around the partitions. That spread alone breaks the specification's skew
limit of 100 ps.

Three attempts to close that spread were made and taken out again.
Register groups by region, each with a tap and its own tree
(``clock_tree_synthesis -clk_nets``), left the north strip groups at 590 to
630 ps before any delay was added, because each group's tree took about
250 ps on top of a 250 um trunk. Groups of about 70 um (21 groups of 2 to
715 registers) did no better, with the north strip at 515 to 660 ps
against 225 to 450 ps in the south strip, so balancing them would have
broken the 600 ps cap. Delay stages at the input of every early leaf
buffer, counted from one measured stage, overshot to a register centre of
574 to 614 ps with 2,000 to 2,600 stages, because a stage in a chain is
slower than the first one measured.

The tree as committed also has the tree builder buffer its wires every
60 um (section 3). Its figures after repair, with placement estimates, are
listed below.

=========  ============  ==============  ========  ========  ========
Corner     Sinks         Pin (ps)        Min (ps)  Max (ps)  Skew (ps)
=========  ============  ==============  ========  ========  ========
slow       top, clk      \-              344.2     507.1     162.9
slow       top, pclk     \-              109.9     119.8     9.9
slow       ``u_arb``     289.5           420.5     434.2     13.7
slow       ``u_bank0``   249.1           412.3     445.7     33.4
slow       ``u_bank1``   251.1           414.3     447.7     33.4
slow       ``u_bank2``   250.8           414.0     447.4     33.4
slow       ``u_bank3``   247.3           410.5     443.9     33.4
slow       clk, both     \-              344.2     507.1     162.9
fast       top, clk      \-              202.4     327.9     125.5
fast       ``u_arb``     149.1           228.3     238.0     9.7
fast       ``u_bank0``   140.1           241.7     261.5     19.8
fast       ``u_bank3``   138.2           239.8     259.6     19.8
fast       clk, both     \-              202.4     327.9     125.5
=========  ============  ==============  ========  ========  ========

Every sink is within the 600 ps cap at both corners with these estimates.
The skew across both levels is 163 ps at the slow corner, against the
specification's 100 ps, and the top's registers span 344 to 507 ps instead
of 350 to 410 ps. The arbiter's pin is reached at 290 ps, beyond the
200 ps trunk budget, since its own tree is 60 ps shorter than the bank's
and the sinks are balanced.

3 Global routing
================

Global routing on M2 to M7 with a 25% adjustment ended without overflow
after 11 extra iterations:

::

    Total          6270550        641822           10.24%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 409884 um

M7 carried no wire, since every net found room in the strips and channels.
The top's M2-to-M7 via stacks stand at the M7 straps in every channel, 263
of them in the lane band of the channel between ``u_bank0`` and
``u_bank1`` alone. They caused no overflow, but whether the lane bits must
jog around them is only seen in detailed routing, which was not reached.

With global-route parasitics the top lost setup and hold that it had met
after the tree:

::

    setup_before_repair_ns -0.1481
    hold_before_repair_ns -0.3244
    [INFO RSZ-0046] Found 1927 endpoints with hold violations.
        0 | ... | -386.793 | -190713.781 | pipe0_rsp_data[222]_reg/D

The worst endpoints are edge stations of the return lanes at the west die
edge. Their clock path shows the cause. The tree builder estimated its
branches as straight wires over the partitions, where the top has no
horizontal layer, and the global router took them around:

::

    clkbuf_5_8_0_clk/Y (BUFx12_ASAP7_75t_L)       59.8   11.3   20.0  360.7
    clkbuf_leaf_49_clk/A (BUFx8_ASAP7_75t_L)            846.6  281.0  641.8
    ...
                                                         -324.4   slack (VIOLATED)

The insertion delay of the first tree at global routing, before any
repair, is listed below. The partitions' trunks, which follow routes clear
of the partitions, moved by less than 40 ps. The register tree moved by up to 355 ps and broke the
600 ps cap.

=========  ============  ==============  ========  ========  ========
Corner     Sinks         Pin (ps)        Min (ps)  Max (ps)  Skew (ps)
=========  ============  ==============  ========  ========  ========
slow       top, clk      \-              472.1     866.8     394.8
slow       ``u_arb``     334.3           465.3     479.0     13.7
slow       ``u_bank0``   282.2           445.4     478.8     33.4
slow       ``u_bank3``   277.3           440.5     473.9     33.4
slow       clk, both     \-              435.2     866.8     431.7
fast       top, clk      \-              298.3     651.4     353.1
fast       clk, both     \-              246.4     651.4     404.9
=========  ============  ==============  ========  ========  ========

Buffers every 60 um along the tree's wires (``-distance_between_buffers
60``) shortened those detours. At global routing, before repair, the
register tree then spans 490 to 712 ps at the slow corner (skew 221 ps,
290 ps across both levels, in a trial session), and the stage reports
setup at -0.1210 ns and hold at -0.1778 ns. That is better, but still over
the cap.

The register tree therefore has to be built along legal routes as the
trunks are, with taps in the strips, margins and channels. The attempts of
section 2 showed that such taps, each with a tree of the tree builder
below it, reach the north strip too late for the cap, so the taps there
need shallower trees or a faster trunk up the centre channel. Repair at
global routing of the buffered tree left setup at -15 ps (``prog3_ready``)
after 11 buffers and 33 resized cells. Hold repair found 1,733 endpoints
(worst -241 ps at ``rsp_valid_q[1]_reg/D``), showed no progress in ten
minutes, and was stopped, because it would pad against a clock tree that
has to change. No database of the global-route stage was written.

4 Results
=========

The stages are listed below. Hold is at the fast corner and skew across
both levels at the slow corner. The global-route time is that of the
router alone.

===============================  =========  =========  =========  ========  =========  =======
Stage                            WNS (ns)   TNS (ns)   Hold (ns)  Overflow  Skew (ps)  Run (s)
===============================  =========  =========  =========  ========  =========  =======
placement                        -0.0000    -0.0000    \-         \-        \-         533
clock tree, 60 um ``BUFx4``      +0.0213    0          +0.0076    \-        148        149
clock tree, 100 um ``BUFx12``    +0.0215    0          +0.0076    \-        148        203
global route, before repair      -0.1481    \-         -0.3244    0         432        177
tree buffered every 60 um        +0.0243    0          +0.0094    \-        163        248
global route, before repair      -0.1210    \-         -0.1778    0         290        197
===============================  =========  =========  =========  ========  =========  =======

5 Not checked
=============

Detailed routing was not run. ``pin_access`` in the global-route stage
stopped with no access point for two partition pins, so it was taken out
of that stage, and the detailed router will meet the same pins:

::

    [ERROR DRT-0073] No access point for u_arb/bank_init_done[0] (mcc_arb).
    [ERROR DRT-0073] No access point for u_bank0/clk (mcc_bank).

Moving the clock driver below ``u_bank0/clk`` by 3 um changed nothing, and
no supply shape of the top lies within 1.5 um of either pin. The router
computes access once for all instances that stand alike on the tracks, so
the four banks' clock pins most likely share the fault, which then lies in
the abstract (its M1 to M6 obstruction covers the whole outline, pins
included) rather than in the top. The cause was not found.

No DRC count, fill, GDS, SPEF or final timing exists for the top, and the
partitions' GDS were not merged. The partition views were not those of
the routed partitions. The project's latency script across both levels and
flat timing were not run. The top's ``scan_en`` net reaches 3,673 pins
without a buffer, which shift-mode slew and capacitance will judge.
