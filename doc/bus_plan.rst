=====================
Tarnow-MCC bus plan
=====================

1 Floorplan
===========

The top joins the port stations, the arbiter, the four banks and the AXI
read master through the buses of section 2. Every bus starts and ends at a
register, so each crossing of the floorplan takes one cycle and is timed
against the budgets that the partition constraints state. Coordinates are in
um from the south-west corner of the die, read from the top placed against
the routed partitions (run R09) and from those partitions' abstracts. The
outlines are frozen with the RTL (Tarnow-MCC specification, section 10), so
the partition positions and pins given here do not move; release 3.0
narrowed the arbiter's outline, which outlines may do after the freeze,
and placed it 1.728 um further east, so that it stays at the centre of the
south strip (Tarnow-MCC specification, section 13.3). The top's pins, the
banks and the stations did not move.

The regions of the top are listed below.

================  ===================================  ==========================================================
Region            Extent (um)                          Content
================  ===================================  ==========================================================
die               425.088 x 216.810
south strip       y 0 to 54.144                        ``u_arb``, port stations, configuration registers, APB,
                                                       clock, reset and scan pins
``u_arb``         x 153.216 to 271.476, y 4.416 to     request pins on the west and east edges, bank and centre
                  43.296 (release 2.0: x 151.488 to    pins on the north edge
                  273.096)
grant gap         y 43.296 to 54.144, 10.848 tall      grants, replays, reset and scan to the banks
middle row        y 54.144 to 176.724                  ``u_bank0`` to ``u_bank3`` at x 14.400, 116.352, 218.304
                                                       and 320.256, each 90.018 wide
channels          11.934 wide                          between neighbouring banks, the centre channel at x 206.370
                                                       to 218.304
edge margins      x 0 to 14.400, 410.274 to 425.088    edge stations of the return lanes
north strip       y 176.724 to 216.810                 AXI master, miss stations, read data register, progress
                                                       stations
================  ===================================  ==========================================================

2 Buses
=======

Every top-level bus is listed below with its launch and capture registers.
Edges are those of the hit pipeline in the Tarnow-MCC specification,
section 5.1. The budget classes are derived in section 4.

=================================  =====  =============================================  =============================================  =====
Bus                                Bits   Launch register                                Capture register                               Class
=================================  =====  =============================================  =============================================  =====
Requests                           164    port station request register (top, edge 0)    gate stage (arbiter, edge 1)                   C
Credits                            4      credit register (arbiter)                      credit counter and ``req_ready`` (top)         E
Progress, north run                68     progress station (top, north strip)            progress transport register (top)              T
Progress, to the arbiter           68     progress transport register (top)              slot progress registers (arbiter)              D
Configuration and release          10     configuration registers (top)                  gate and release control (arbiter)             D
Initialization and release end     2      ``init_done`` and ``rel_done`` (arbiter)       progress ``ready``, ``RELEASE_BUSY`` (top)     E
Address configuration              660    slot base, plane offset and pitch (top)        address lookup stage of the AXI master (top)   T
Error report                       29     read data register of the AXI master (top)     ``FILL_ERROR`` and ``ERROR_LINE`` (top)        T
Grants and release state           201    grant register (arbiter, edge 3)               grant input register (bank, edge 4)            A
Replays and ready                  32     replay pulse and ``ready`` registers (bank)    replay queues and allocator (arbiter)          B
Tag clear and release status       8      ``init_done`` and ``rel_busy`` (bank)          credit and release control (arbiter)           A
Return lanes W0, W1, E2, E3        1,076  line register (bank, edge 8)                   edge station (top, edge 9)                     L
Misses                             128    miss send register (bank)                      miss station of the AXI master (top)           E
Miss ready                         4      miss station (top)                             miss send register (bank)                      C
Fill                               264    read data register of the AXI master (top)     fill buffer (bank)                             C
Partition reset                    1      partition reset register (top)                 reset of every partition                       C, D
Scan                               26     scan ports and controls (die edge)             first and last flop of each chain              S
=================================  =====  =============================================  =============================================  =====

The measured slack and slew of every bus are given in section 9.

Off the hit path, the progress bus passes two top stations (the north
station and the transport register at the foot of the centre channel), and
the miss and fill buses one each (the miss station and the read data
register). The credits, the progress ``ready`` and ``miss_ready`` are
registered at their source, so no ready crosses the die combinationally.

3 Routes and layers
===================

The route of each bus across the floorplan is given below. Partition pins
are placed by the floorplan scripts of the bank and the arbiter.

=================================  ====================================================  ===========================================================================
Bus                                Partition pins                                        Route
=================================  ====================================================  ===========================================================================
Requests and credits               arbiter west edge (pipes 0, 1) and east edge          south strip, from the pipe pins below y 52.2 to the arbiter's side edges
                                   (pipes 2, 3), M4 and M6
Progress                           arbiter north edge centre, M5                         north strip from the corner pins (x 1 to 39 and 386 to 424) to the
                                                                                         centre, down the centre channel, across the grant gap
Configuration and release          arbiter north edge centre, M5                         within the south strip, beside the arbiter's north edge
Address configuration              none                                                  centre channel, and M7 over ``u_bank1`` and ``u_bank2`` for the bits
                                                                                         that the channel cannot hold, with the error report on the same way back
Grants, replays, status            arbiter north edge, one group per bank from west to   across the grant gap, horizontally for ``u_bank0`` and ``u_bank3``,
                                   east, bank south edge, M5                             whose south edges lie beyond the arbiter's ends
Return lanes                       bank west and east edges, M4 and M6                   inside the feedthrough slots, straight across the channels and the edge
                                                                                         margins at the height of each bit (section 5)
Misses and miss ready              bank north edge centre, M5                            north strip, from each bank to the AXI master at the centre
Fill                               bank north edge, M5, ``fill_data[127:0]`` over the    north strip from the centre to all four banks, so each data bit has four
                                   west half and ``[255:128]`` over the east half        partition loads, 305.856 um from the first to the last
Partition reset                    arbiter south edge centre, bank south edge west       south strip and grant gap
                                   half, M5
Scan                               arbiter south edge centre, bank south edge ends       from the scan pins east of the arbiter (x 275 to 350) through the south
                                   (chain 0 west, chain 1 east), M5                      strip and the grant gap
=================================  ====================================================  ===========================================================================

Partitions route on M2 to M6, with pins on M4 and M6 on their west and east
edges and on M5 on their north and south edges. Every partition signal pin
is a stub 0.240 um deep and as wide as the wires of its layer, 0.024 um on
M4 and M5 and 0.032 um on M6. The top routes on M2 to M7. Above a partition
the top has only M7, which is vertical, so every horizontal top run lies in
the strips, the channels or the edge margins, on M2, M4 or M6. M8 and M9
carry power only. The lanes never run over a bank, because they cross each
bank inside its feedthrough slots.

The centre channel holds 765 vertical tracks on M3, M5 and M7 together (331,
248 and 186), fewer beside the M7 supply straps and their via stacks. The
progress bus (68 bits) stays in it. The address configuration (660 bits) and
the error report (29 bits) are quasi-static but timed as single-cycle paths,
and take M7 over the two middle banks where the channel is full.

4 Timing budgets
================

The cycle leaves 1111 - 33 = 1078 ps after the setup uncertainty. A boundary
delay of 650 ps on both sides of a bus leaves 1078 - 650 = 428 ps inside
each partition and 650 - 428 = 222 ps, 20% of the period, for the top's
channel. Inputs that the arbiter uses in the same cycle (allocator, gate and
reset tree) arrive at 400 ps. Their sender keeps 1078 - 900 = 178 ps, so it
must stand at the bank's edge or beside the arbiter, and the arbiter gets
1078 - 400 = 678 ps. A top register that launches into a partition, or
captures from one, holds the whole top share, its own delay included.

The budget classes of section 2 are listed below.

=====  ===========================================  ============  ============  =============
Class  Kind of bus                                  Sender (ps)   Top (ps)      Receiver (ps)
=====  ===========================================  ============  ============  =============
A      partition to partition                       428           222           428
B      bank to arbiter, used in the same cycle      178           222           678
C      top register to a partition                  \-            650           428
D      top register to the arbiter, same cycle      \-            400           678
E      partition to a top register                  428           650           \-
T      top register to top register                 \-            1078          \-
L      return lanes                                 section 5
S      scan chain ends                              see below
=====  ===========================================  ============  ============  =============

Scan ports take 40% of their chain's clock period at the die edge. In mode
``func`` that is 444 ps for chains 0 to 10 and 4,000 ps for chain 11, and in
mode ``shift`` 4,000 ps for every port. The partitions' scan ports have
650 ps in ``func`` and 4,000 ps in ``shift``. The chain ends are wired
straight from the die pins to the partition pins, so these budgets overlap
and the top's run relies on the short scan paths inside the partitions.

The reset pins are asynchronous. ``rst_n`` is bounded to one ``clk`` period
and ``presetn`` to one ``pclk`` period on their way to the synchronizers and
the gates of the handshake outputs, without hold checks.

Every bus has a minimum delay of 0 ps at both ends. Hold is therefore closed
at each boundary against the clock balance of section 8, with 8 ps of hold
uncertainty at the fast corner.

5 Return lanes and feedthrough slots
====================================

Each bank has four feedthrough slots of 269 bits (``{valid, tag[11:0],
data[255:0]}``). W0 and W1 enter on the east edge and leave on the west edge,
E2 and E3 the reverse, and each slot ORs the bank's line register into its
lane. Bit ``k`` of a lane stands at the same height and on the same layer on
both edges, so a lane crosses every channel as a straight wire on one track.
The top places ``pipeN_rsp`` bit ``k`` at the height of that bit on
``u_bank0`` (west) or ``u_bank3`` (east) and ties the unused lane inputs of
``u_bank3`` (W0, W1) and ``u_bank0`` (E2, E3) to zero.

The slot geometry of the bank floorplan is given below. Heights are from the
bank's south edge. The bank stands at y 54.144 in the top, so the lane pins
lie between y 62.412 and 132.492 there.

=========================  ==========================================================================
Item                       Value
=========================  ==========================================================================
Lane band                  70.224 um, from 8.184 to 78.408 um, between the halos of the tag SRAM row
                           and the data SRAM row
Pin tracks                 every second M4 track (0.096 um) and every second M6 track (0.128 um)
Pin shapes                 stubs 0.240 um deep, 0.024 um wide on M4 and 0.032 um wide on M6
Reserved strap positions   the bank's M6 strap pairs (0.288 um straps 0.096 um apart, pitch 5.400 um,
                           first pair 0.513 um above the core edge), with one track pitch and one wire
                           width of clearance on either side
Slots per edge             1,191 (731 on M4, 460 on M6)
Pins per edge              1,076, of which 662 on M4 and 414 on M6, spread evenly over the slots
Spare slots per edge       115
Bit order                  ``{valid, tag, data}`` from the top down
=========================  ==========================================================================

A lane is one cycle from any line register to its edge station. The worst
case is the far bank, whose line crosses three slots and three channels
before the last run to the edge station. The lane budgets are listed below.

===================================  ===========  =====================================================
Segment                              Budget (ps)  Where it is stated
===================================  ===========  =====================================================
line register to lane output         300          bank output delay 778 ps (1078 - 300)
slot, lane input to lane output      150          bank input delay 150 ps (1078 - 778 - 150)
channel                              30           top
last run, end bank to edge station   90           top
setup at the edge station            20           top
unallocated                          128
===================================  ===========  =====================================================

The far bank takes 300 + 3 x (150 + 30) + 90 + 20 = 950 ps of the 1078 ps.
The own segment gets 300 ps because its select fans out to 269 bits. These
budgets replaced the first ones (180 ps and 120 ps per slot), which the
first bank placement missed (run R02).

Note that the top's power grid joins its M7 straps to the M2 rails inside
every channel and edge margin. At lane height each of these holds 260 via
stacks, in two columns (one per supply net, 130 each) with one stack per
rail, and each stack has landing pads on M4 and M6. Lane bits whose track
meets a pad will have to jog around it. The top has been routed globally but
not yet in detail, so it is still open whether the jogs fit the channel and
last-run budgets.

6 Fill bus
==========

Each fill bit leaves the read data register of the AXI master in the north
strip for all four banks. The bank pins of one bit stand at the same
offset on every bank's north edge, 305.856 um from ``u_bank0`` to
``u_bank3``. Left to generic repair, the net of R09 reached the far pins
with edges of up to 0.363 ns at the slow corner, and 1,083 bank pins broke
the cells' limit.

The placement script therefore gives every bank drop its own repeater
(``BUFx4_ASAP7_75t_L``), placed by query 1.5 um above the bank's pin in the
north strip and kept from later sizing. The register drives only the four
repeater inputs over the north strip, which repair may buffer further, and
each bank pin is driven over a stub of about 1.5 um. This applies to every
bank input named ``fill_*``, 261 per bank and 1,044 in all.

7 Latency
=========

Three buses lie on the hit path: the requests (edge 0 to 1), the grants
(edge 3 to 4) and the return lanes (edge 8 to 9). The hit latency is 9
cycles against the specification's limit of 14, so 5 stations are spare.
None has been added. A station added on one of these buses costs one cycle
of hit latency and must be entered in the specification, section 5.1, and
in section 2 here. A station on the progress bus lengthens the 12-cycle bound
from a progress write to a response (Tarnow-MCC interface specification,
section 4.1). One on the miss or fill bus lengthens only the miss latency.

The testbench's workload run (``+test=workload``) measures 9 cycles
(``FIGURE hit_latency_max 9``) on the RTL.

8 Clock
=======

``clk`` is distributed as a bus with fixed arrival targets at the slow
corner (Tarnow-MCC specification, section 11). Every sink lies near 500 ps,
because every branch is delayed beside the clock pin to match the latest
region tree. The targets are listed below.

=================================  ==========================================================================  ===========
Segment                            Path                                                                        Target
=================================  ==========================================================================  ===========
die pin to partition clock pins    ``clk`` pin at the south edge centre (x 212.460, M5) under the arbiter's    sink target
                                   clock pin (x 212.268; 212.076 in release 2.0), trunks along the row below   less the
                                   the arbiter and up to the clock pin at the centre of each bank's south      partition's
                                   edge (x 59.340, 161.292, 263.244 and 365.196), for ``u_bank1`` and          latency
                                   ``u_bank2`` up a side of the arbiter and along the grant gap
partition tree                     every flop and SRAM clock pin of the partition, SRAMs balanced with the     at most
                                   register tree                                                               200 ps
top registers                      a tap and a tree in each region that no partition divides (the south        about
                                   strip west of, above, below and east of the arbiter, the two edge           500 ps
                                   margins, the three channels and four pieces of the north strip), each
                                   trunk running along the row below the arbiter, up one of its sides,
                                   along the row above it, up a channel or margin and along the north
                                   strip, with a buffer at each corner and at least every 100 um
every sink at both levels          insertion delay cap and skew                                                600 ps,
                                                                                                               100 ps
=================================  ==========================================================================  ===========

Each partition abstract states its internal latency at the slow and fast
corners, and the top balances against it. At the slow corner the routed
bank adds 119 to 144 ps and the routed arbiter 98 to 106 ps. ``pclk``
enters beside ``clk`` (x 211.500) and clocks only the APB slave, its side of
the bridge and chain 11. After the top's global route against the routed
partitions, every ``clk`` sink at both levels lies between 456 and 516 ps at
the slow corner, with 60 ps of skew (262 to 310 ps and 48 ps at the fast
corner), and the partition clock pins are reached at 347 to 372 ps. These
figures rest on the global router's wire estimate, so they are estimates.

9 Status
========

The figures measured so far are listed below. Placement figures use ideal
clocks and estimated wires, and global-route figures the router's wire
estimate, so they are estimates. The top's figures rest on the abstracts and
timing views of the routed partitions.

=============================================  ========================  ==============================================
Item                                           Figure                    Source
=============================================  ========================  ==============================================
hit latency                                    9 cycles                  testbench ``+test=workload`` on the RTL
channel width                                  11.934 um                 top floorplan
lane slots per bank edge                       1,191, 115 spare          bank floorplan
worst slot feedthrough                         150.7 ps against 150 ps   bank placement, run R02b
top worst setup slack, placement               +0.0194 ns                top placement, runs R13 and R15
top worst setup and hold slack, global route   +0.0208 ns, +0.0080 ns    top global route, runs R13 and R15
top setup and hold slack after the ECO         +0.0032 ns, +0.0042 ns    each corner alone, extracted, run R15
top setup and hold slack, sign-off             +0.0022 ns, +0.0149 ns    full sign-off, release runs R17, R18
top setup and hold slack, release 1.2          +0.0028 ns, +0.0149 ns    full sign-off, release runs R20, R21
flat clock insertion and skew, SS              505.4 ps, 69.7 ps         ``check-clock-levels``, runs R15, R17, R18, R20, R21
flat clock insertion and skew, FF              308.9 ps, 61.5 ps         ``check-clock-levels``, runs R15, R17, R18, R20, R21
flat timing, whole design, SS                  +0.0022 ns, +0.0370 ns    ``check-flat-timing``, runs R15, R17, R18
flat timing, whole design, SS, release 1.2     +0.0028 ns, +0.0370 ns    ``check-flat-timing``, runs R20, R21
flat timing, whole design, FF                  +0.2458 ns, +0.0069 ns    ``check-flat-timing``, runs R15, R17, R18, R20, R21
top setup and hold slack, release 2.0          +0.0138 ns, +0.0017 ns    full sign-off, release run R22
flat clock insertion and skew, SS, 2.0         504.4 ps, 60.8 ps         ``check-clock-levels``, run R22
flat clock insertion and skew, FF, 2.0         306.7 ps, 51.9 ps         ``check-clock-levels``, run R22
flat timing, whole design, SS, release 2.0     +0.0138 ns, +0.0292 ns    ``check-flat-timing``, run R22
flat timing, whole design, FF, release 2.0     +0.2652 ns, +0.0017 ns    ``check-flat-timing``, run R22
top setup and hold slack, release 3.0          +0.0203 ns, +0.0076 ns    full sign-off, release run R28
flat clock insertion and skew, SS, 3.0         513.8 ps, 81.2 ps         ``check-clock-levels``, run R28
flat clock insertion and skew, FF, 3.0         311.5 ps, 63.1 ps         ``check-clock-levels``, run R28
flat timing, whole design, SS, release 3.0     +0.0202 ns, +0.0364 ns    ``check-flat-timing``, run R28
flat timing, whole design, FF, release 3.0     +0.2911 ns, +0.0030 ns    ``check-flat-timing``, run R28
=============================================  ========================  ==============================================

The top's placement holds the stations in the regions of the Tarnow-MCC
specification, section 10.1, and fails if one stands outside. The places
read from the top of run R13 after global routing are listed below.

=================================  ===============================  ==============================================
Station                            Planned                          Placed in R13
=================================  ===============================  ==============================================
port stations                      ends of the south strip          x 2.1 to 22.6 (pipes 0, 1) and 401.0 to 421.5
                                                                    (pipes 2, 3), y 4.3 to 51.6
edge stations                      edge margins                     x 2.1 to 10.9 and 412.3 to 421.6, y 62.1 to
                                                                    140.4, each beside its pin
progress stations, miss stations,  north strip                      y 178.7 to 214.4
fill registers
progress transport registers       foot of the centre channel       x 195.4 to 227.8, y 45.4 to 51.8
partition reset register           beside the arbiter (no region)   north strip, x 103.3, y 207.9
address lookup stage of the AXI    north strip (no region)          south strip and the channel between
master                                                              ``u_bank0`` and ``u_bank1``
=================================  ===============================  ==============================================

The partition reset register and the address lookup stage have no region.
The reset register's paths are timed at classes C and D, and the address
configuration (660 bits) stays inside the top, so their places change only
the top's own timing, which sign-off judges at every rebuild.

9.1 Flat timing
---------------

Every bus was timed across both levels by ``make check-flat-timing`` on
the sign-off command's netlists and extraction of release 3.0 (release run
R28, every level laid out again with the arbiter's narrower outline), each
corner in a session of its own, in mode ``func``. Every line moved against
release 2.0, since every level was placed and routed again. The whole
design's setup slack at SS rose from +0.0138 to +0.0202 ns and its hold
slack at FF from +0.0017 to +0.0030 ns, now on the return lanes W0 and W1
from ``u_bank0``'s line register to the top's ``pipe1_rsp_data`` and
``pipe0_rsp_data`` registers; the top's own sign-off, on the partitions'
timing views, reads +0.0076 ns there. The partition reset bus still has
the least setup slack of the buses, +0.0202 ns at SS (+0.0189 ns in
release 2.0), and the progress north run's top slew is the nearest its
limit, 0.2900 ns at SS against 0.320 ns; the scan bus's fell from 0.3121 to
0.2159 ns at FF. Release 2.0's figures are in the repository's history
(run record R22). The table gives setup and hold slack in ns at the slow (SS) and
fast (FF) corners, the worst slew at the first gates behind the bus's
partition input pins (limit 0.250 ns) and at the top's cells on the bus's
nets (limit 0.320 ns), and the count of slew, capacitance and fanout
violations at SS and FF. A lane row is the lane through that bank
position: the end positions take the tied inputs (``u_bank3`` for W0 and
W1, ``u_bank0`` for E2 and E3) and the own line, the middle positions the
lane from the far banks as well. Figures inside the banks rest on the
typical-only SRAM models, so they are estimates.

==============================  ========  ========  ========  ========  ===============  ===============  ======
Bus                             Setup SS  Setup FF  Hold SS   Hold FF   Pin slew SS/FF   Top slew SS/FF   Viol.
==============================  ========  ========  ========  ========  ===============  ===============  ======
requests                        0.3780    0.6478    0.1354    0.0650    0.0563 / 0.0316  0.1811 / 0.1534  0/0
credits                         0.3469    0.7072    0.2864    0.1302    \-               0.1410 / 0.1218  0/0
progress north run              0.4420    0.7043    0.0913    0.0496    \-               0.2900 / 0.2365  0/0
progress to the arbiter         0.3195    0.7048    0.1274    0.0615    0.0844 / 0.0372  0.0844 / 0.0394  0/0
configuration and release       0.1579    0.6004    0.1929    0.0871    0.1583 / 0.1063  0.1444 / 0.1165  0/0
initialization and release end  0.7047    0.8913    0.1359    0.0536    \-               0.0600 / 0.0480  0/0
address configuration           0.2517    0.6620    0.0524    0.0157    \-               0.0603 / 0.0464  0/0
error report                    0.2239    0.6103    0.0687    0.0239    \-               0.0529 / 0.0274  0/0
grants and release state        0.4844    0.7690    0.1556    0.0584    0.1493 / 0.1203  0.1526 / 0.1241  0/0
replays and ready               0.1434    0.5119    0.0875    0.0448    0.0959 / 0.0720  0.0434 / 0.0310  0/0
tag clear and release status    0.3282    0.6763    0.1565    0.0781    0.1021 / 0.0717  0.0336 / 0.0209  0/0
lane W0 u_bank0                 0.2859    0.6084    0.0432    0.0031    0.0254 / 0.0159  0.0215 / 0.0120  0/0
lane W0 u_bank1                 0.2859    0.6084    0.1573    0.0700    0.0245 / 0.0153  \-               0/0
lane W0 u_bank2                 0.2859    0.6084    0.2544    0.1328    0.0255 / 0.0156  \-               0/0
lane W0 u_bank3                 0.2859    0.6084    0.3660    0.2108    0.0018 / 0.0021  \-               0/0
lane W1 u_bank0                 0.2880    0.6034    0.0435    0.0030    0.0252 / 0.0148  0.0217 / 0.0118  0/0
lane W1 u_bank1                 0.2880    0.6034    0.1550    0.0664    0.0253 / 0.0150  \-               0/0
lane W1 u_bank2                 0.2880    0.6034    0.2540    0.1291    0.0248 / 0.0154  \-               0/0
lane W1 u_bank3                 0.2880    0.6034    0.3684    0.2094    0.0015 / 0.0018  \-               0/0
lane E2 u_bank0                 0.3050    0.6170    0.3460    0.1944    0.0056 / 0.0064  \-               0/0
lane E2 u_bank1                 0.3050    0.6170    0.2585    0.1403    0.0304 / 0.0201  \-               0/0
lane E2 u_bank2                 0.3050    0.6170    0.1633    0.0862    0.0294 / 0.0202  \-               0/0
lane E2 u_bank3                 0.3050    0.6170    0.0948    0.0465    0.0305 / 0.0199  0.0185 / 0.0105  0/0
lane E3 u_bank0                 0.3085    0.6204    0.3629    0.1869    0.0039 / 0.0043  \-               0/0
lane E3 u_bank1                 0.3085    0.6204    0.2692    0.1341    0.0314 / 0.0191  \-               0/0
lane E3 u_bank2                 0.3085    0.6204    0.1695    0.0811    0.0302 / 0.0187  \-               0/0
lane E3 u_bank3                 0.3085    0.6204    0.0864    0.0424    0.0301 / 0.0188  0.0185 / 0.0102  0/0
misses                          0.0961    0.5138    0.0925    0.0237    \-               0.2225 / 0.2079  0/0
miss ready                      0.2482    0.6135    0.2685    0.1423    0.1095 / 0.0706  0.1658 / 0.1305  0/0
fill                            0.0736    0.4582    0.1204    0.0468    0.0336 / 0.0199  0.2883 / 0.2558  0/0
partition reset                 0.0202    0.4446    0.3547    0.2015    0.1190 / 0.0990  0.1247 / 0.1133  0/0
scan                            0.1502    0.3605    0.0676    0.0209    0.1246 / 0.1011  0.2094 / 0.2159  0/0
all paths                       0.0202    0.2911    0.0364    0.0030    \-               \-               0/0
==============================  ========  ========  ========  ========  ===============  ===============  ======

Every bus meets setup, hold and both slew limits at both corners, and so
does the whole design, with no slew, capacitance or fanout violation. The
fill bus, which reached 0.755 ns at the bank pins of R09, shows 0.033 ns
behind its repeaters. Mode ``shift`` gives the same hold and slew, with
setup at its 10 ns period (whole design +0.6941 ns at SS, +0.8774 ns at
FF; +0.7439 and +0.8966 ns in release 1.2), and passes.

In run R13 the whole design missed 1.9 ps of setup at SS on
``axi_arready``, because the flat session then referred the port budgets to
the mean arrival of every register of both levels rather than of the top's
own, and it held one slew miss (``wire11908/A``, 395.6 ps at SS). The check
now refers the port budgets to the top's own registers, as the top's
sign-off does (Tarnow-MCC project checks, section 5), and the top's ECO
buffers that miss midway along its net (runs R14 and R15).

Not yet measured: the routing of
the lanes through the channels against the bank's slot budgets segment by
segment, since the flat check gives each lane's worst path from the far
bank.
