=====================================
Tarnow-MCC specification
=====================================

1 Design
========

Tarnow-MCC is the motion-compensation reference cache and fetch arbiter of an
8K frame-parallel HEVC/AV1 decoder. Four reconstruction pipes, each decoding a
different picture, fetch reference lines. A line is a 4x4 block of 10-bit
samples held in 16-bit containers, 256 bits in all. The cache holds 1,024
lines (32 KiB) in four banks and fetches misses over one AXI4 read master
with a 256-bit data bus. On hits without bank conflicts it returns four lines
per cycle, 115.2 GB/s at 900 MHz.

The design is built in ASAP7 at 900 MHz as a top level with two hardened
partitions. The bank partition is placed four times and the arbiter partition
once. The ports and registers seen by the pipes, the loop filters, the memory
fabric and firmware are specified in the Tarnow-MCC interface specification.
This document specifies the partitions, the pipeline, the floorplan and the
clocking.

2 Levels and parameters
=======================

The design has three levels. The requirements count cells as placed, so
the planned size of each level is its count at placement in the release
run R22: standard cells of every kind, flip-flops, buffers and inverters of
every origin, clock gates and tie cells, but no tap, filler, decap or spare
cell (section 10.3).
The planning estimates of the requirements stand beside it.

=========================  ============  =================================  ==========  ==========  ===============================================
Level                      Module        Instances                          Planned     Estimate    Macros
                                                                            (placed)
=========================  ============  =================================  ==========  ==========  ===============================================
Top                        ``mcc_top``   1                                  20,931      13,000      the partitions
Bank partition             ``mcc_bank``  ``u_bank0`` to ``u_bank3``         22,322      20,000      4 ``fakeram_256x64``, 4 ``fakeram7_64x28``
Arbiter partition          ``mcc_arb``   ``u_arb``                          20,782      20,000      none
=========================  ============  =================================  ==========  ==========  ===============================================

Over all levels, with the bank four times, that is 131,001 cells at
placement, against the requirements' estimate of about 113,000. Synthesis
gives fewer (114,238 in R22): placement adds the buffers and inverters of
its repair of slew, capacitance, fanout and timing. The final databases
hold more again (138,798): the clock trees and
the hold buffers of the timing ECOs. The 2,052 spare cells and their 684
tie cells come on top. Every count is in the run record of R22 (``make
cell-counts``).

The sizes that shape the design are listed below.

=======================  =======  ===========================================================
Parameter                Value    Meaning
=======================  =======  ===========================================================
``REQ_QUEUE_DEPTH``      12       request entries per pipe in the arbiter (range 8 to 24)
``MISS_QUEUE_DEPTH``     16       missed requests held per bank
``FILL_ENTRIES``         6        fill-buffer lines per bank
``REPLAY_QUEUE_DEPTH``   16       replay entries per bank in the arbiter (equal to the miss queue)
Banks                    4        interleaved on line address
Sets per bank            64       four ways each
Line                     256 bit  16 samples of 16 bits
=======================  =======  ===========================================================

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The clocks below enter at the top. Partitions receive ``clk`` only.

=========  ==========================  ==================================================
Clock      Frequency                   Domain
=========  ==========================  ==================================================
``clk``    900 MHz (1.111 ns)          the cache, the arbiter, AXI, pipe and progress ports
``pclk``   100 MHz, asynchronous       the APB slave
=========  ==========================  ==================================================

In mode ``shift`` both clocks run at 100 MHz.

3.2 Resets
----------

``rst_n`` resets the ``clk`` domain and the AXI interface. ``presetn`` resets
the ``pclk`` domain. Each enters a reset synchronizer (``mcc_reset_sync``)
that asserts asynchronously and releases on the second rising edge of its
clock. Its output is used for one purpose only: to force the handshake
outputs (``req_ready``, ``rsp_valid``, the progress ``ready``,
``axi_arvalid``, ``axi_rready``, ``apb_pready`` and ``apb_pslverr``) low in
the cycle in which the reset pin falls.

Every other flip-flop has a synchronous reset, because no ASAP7 scan flop has
an asynchronous reset. The synchronous reset is the synchronizer output taken
through one more flip-flop, so it is asserted and released on a clock edge.
This avoids a reset that falls inside the setup window of some flip-flops of
a register and not others, which would let a request flip-flop and its
payload disagree for a cycle. For the same reason the payload registers of
the APB bridge have no reset, and are loaded only while the request and the
synchronized acknowledge are both low. The bridge's acknowledge follows its
request during a core reset, with an error, unless the core had
acknowledged the request before the reset, which keeps that answer. A
request that is high when the reset ends is not taken as new. The APB side refuses an access at once
while its synchronized copy of the core's reset status is low, and ends an
access that it has passed to the core only on the core's answer, so both
sides agree on the outcome at any clock ratio. The partitions receive this registered reset
as their ``rst_n`` input, through one more register stage at the top. The
synchronizer flip-flops are kept off the scan chains, and in mode ``shift``
``scan_mode`` bypasses the synchronizers so that the reset pins control the
resets directly.

3.3 Modes
---------

Two modes are timed and signed off.

=========  ================================  ==================================
Mode       Case analysis                     Clocks
=========  ================================  ==================================
``func``   ``scan_en`` 0, ``scan_mode`` 0    ``clk`` 900 MHz, ``pclk`` 100 MHz
``shift``  ``scan_en`` 1, ``scan_mode`` 1    both 100 MHz
=========  ================================  ==================================

4 Data flow
===========

A request enters the port station of its pipe at the west or east end of the
south strip. The station forwards it to the arbiter, which holds one queue
per pipe. The queue head passes the watermark gate when its slot's progress
covers the line, interpolation margin included. The bank allocator then
grants it to the bank that holds the line. The bank looks up its tags, reads
the line from its data SRAMs or its fill buffer, and places the line on the
return lane of the pipe. The lane runs through the feedthrough slots of the
other banks to the edge station of the pipe at the die edge.

A lookup that misses waits in the bank's miss queue. It takes a fill-buffer
entry, or merges with the entry of its line, and the entry's line address
goes to the AXI read master at the top. The read data returns on the fill
bus and is written into the fill buffer. The bank then sends one replay pulse
for each waiting request to its replay queue in the arbiter, and each replay
is granted once through the normal pipeline.

The line address maps onto banks and sets as follows.

====================  =======================================================
Field                 Bits
====================  =======================================================
bank                  ``line_x[1:0] ^ line_y[1:0]``
set                   ``{line_y[2:0], line_x[4:2]}``
stored tag (28 bit)   ``{7'b0, valid, slot[3:0], plane[1:0], line_y[10:3], line_x[10:5]}``
data SRAM address     ``{set[5:0], way[1:0]}``
====================  =======================================================

Consecutive lines in a row and in a column fall in different banks.

5 Hit pipeline
==============

5.1 Stations
------------

The hit path has a fixed latency for every bank and pipe. Edges are counted
from the clock edge at which the port accepts the request (``req_valid`` and
``req_ready`` both high).

====  ========  ==========================================================================
Edge  Level     Station
====  ========  ==========================================================================
0     top       request register in the port station
1     arbiter   gate stage of the pipe loaded (queue write, or bypass of an empty queue)
2     arbiter   watermark result registered with the gate stage
3     arbiter   grant register
4     bank      grant input register
5     bank      tag SRAMs sample the set (or write it, for an install or a walk write)
6     bank      way select and fill-buffer match, data SRAM address register
7     bank      data SRAMs sample the address (or write it, for an install)
8     bank      line register, from the data SRAMs or the fill buffer
9     top       edge station, ``rsp_valid`` at the pin
====  ========  ==========================================================================

The latency is 9 cycles against the budget of 14. No station has been added,
so the bus plan has 5 spare stations. The testbench ``+test=workload`` on the RTL
at commit ``23f0fbd`` measured a largest hit latency of 9 cycles on each of
the four pipes (600 conflict-free hits per pipe) and 115.2 GB/s.

5.2 Throughput
--------------

Every station accepts a new access each cycle. The gate stage of a pipe is
refilled from its queue in the cycle in which its entry is granted, with the
watermark result of the new entry computed from the queue head. A pipe whose
requests are gated and granted every cycle therefore issues one line per
cycle, and four pipes whose lines fall in four different banks issue four.
The credit loop (grant, credit pulse, station counter, ``req_ready``) is
shorter than ``REQ_QUEUE_DEPTH``, so credits never stop a steady stream.

6 Arbiter partition
===================

6.1 Request queues and credits
------------------------------

Each pipe has a queue of ``REQ_QUEUE_DEPTH`` entries, counting its gate stage.
An entry is freed when it is granted. The arbiter pulses ``credit[p]`` once
for each freed entry of pipe ``p``. After a reset the port stations hold no
credits. When every bank has ended its tag clear (``bank_init_done`` all
high), the arbiter pulses each ``credit[p]`` ``REQ_QUEUE_DEPTH`` times, one
per cycle, and raises ``init_done``.

6.2 Watermark gate
------------------

The gate holds the progress of the 16 slots, 12 bits each, reset to 0. A
write on progress port ``p`` stores ``rows`` in the slot that it names. When
two ports write one slot in the same cycle, the higher-numbered port's value
is stored.

An entry needs luma line row ``need = row + margin``, where ``margin`` is
``cfg_margin`` and ``row`` is ``line_y`` for plane 0, or for planes 1 to 3
``2 * line_y + 1`` when ``cfg_chroma_vsub`` is 1 and ``line_y`` when it is 0.
The entry passes when its slot's progress is ``0xFFF``, or when the progress
is greater than ``need`` (13-bit compare). While a release of a slot is in
progress the gate treats that slot's progress as zero, and progress writes
to that slot are dropped. A progress write to the slot taken at the edge
that takes ``rel_start`` is dropped as well. A stored write could only come
from the old picture, and it would let queued requests pass on the old
progress once the release ends.

6.3 Bank allocator
------------------

Each cycle the allocator grants at most one access to each bank and at most
one access carrying each pipe. Candidates come in this order of priority:

1. the invalidation walk steps (section 8), which take their bank's cycle
   unconditionally;
2. the head of the bank's replay queue, whatever the bank's ``ready`` says;
3. the gate stages that have passed the gate and whose bank's registered
   ``ready`` is high, oldest first.

A replay whose pipe has been given to another bank waits, and its bank
grants no lookup in that cycle. Among gate stages,
the oldest is the one that has held its entry longest; gate stages that were
loaded in the same cycle are ordered round-robin, with the pointer advancing
past each granted pipe. A gate stage that waits is never overtaken by a
younger one for the same bank, so no pipe starves.

6.4 Replay queues
-----------------

Each bank has a replay queue of ``REPLAY_QUEUE_DEPTH`` entries in the arbiter,
written by the bank's ``rpl_valid`` pulses. An entry holds the pipe and the
bank's miss-queue index, and comes back to the bank with the grant. A bank
has at most ``MISS_QUEUE_DEPTH`` replays outstanding, so the queue cannot
overflow.

6.5 Ports
---------

The arbiter's ports are listed below. Vectors indexed by pipe or bank hold
element ``i`` at bits ``[W*i+W-1:W*i]``.

=======================  ===  =====  =======================================================================
Port                     Dir  Width  Function
=======================  ===  =====  =======================================================================
``clk``                  in   1      core clock
``rst_n``                in   1      synchronous reset from the top, active low
``scan_en``              in   1      scan shift enable
``scan_mode``            in   1      scan mode
``scan_in``              in   2      chain inputs
``scan_out``             out  2      chain outputs
``req_valid``            in   4      request from the port station of each pipe
``req_data``             in   160    request words, 40 bits per pipe
``credit``               out  4      one pulse per freed queue entry
``init_done``            out  1      every bank has cleared its tags and the credits are given
``prog_valid``           in   4      progress write, per progress port
``prog_data``            in   64     ``{slot[3:0], rows[11:0]}`` per port
``cfg_margin``           in   4      interpolation margin in luma line rows
``cfg_chroma_vsub``      in   1      chroma planes are vertically subsampled
``rel_start``            in   1      pulse: release the slot ``rel_start_slot``
``rel_start_slot``       in   4      slot to release
``rel_done``             out  1      pulse: the release has ended
``gnt_valid``            out  4      grant per bank
``gnt_kind``             out  8      per bank: 0 lookup, 1 replay, 2 walk read, 3 walk write
``gnt_pipe``             out  8      per bank: pipe of the access
``gnt_index``            out  16     per bank: miss-queue index of a replay
``gnt_req``              out  160    per bank: request word of a lookup; the set and slot of a walk step
``rel_active``           out  1      a release is in progress
``rel_slot``             out  4      the slot being released
``rpl_valid``            in   4      replay pulse per bank
``rpl_pipe``             in   8      per bank
``rpl_index``            in   16     per bank
``bank_ready``           in   4      registered ``ready`` of each bank
``bank_init_done``       in   4      each bank has cleared its tags
``bank_rel_busy``        in   4      each bank holds an entry of ``rel_slot``
=======================  ===  =====  =======================================================================

A walk step carries its set in the set bits of ``gnt_req`` (``line_y[2:0]``
and ``line_x[4:2]``) and the released slot in its slot field.

7 Bank partition
================

7.1 Tags and data
-----------------

The tag array is four ``fakeram7_64x28`` SRAMs, one per way, each behind the
wrapper ``mcc_sram_tag``. The data array is four ``fakeram_256x64`` SRAMs side
by side, each holding 64 bits of every line, behind ``mcc_sram_data``. Both
macros have a registered read port. A read returns the word in the cycle after
the edge that sampled the address, and the design samples ``rd_out`` only in
that cycle.

Pseudo-LRU state is held in flip-flops, three bits per set. Bit 0 selects
the half that holds the victim (0 for ways 0 and 1), bit 1 the way within
ways 0 and 1, and bit 2 the way within ways 2 and 3, where 0 selects the
lower way. A tag hit or an install points the bits on its path away from
its way. The reset value 000 names way 0.

A fill-buffer entry claims its victim way from the lookup that takes it until
it installs. The victim of a new miss is the lowest-numbered way that is
invalid and unclaimed, else the way that the bits name if it is unclaimed,
else the lowest-numbered unclaimed way. Misses to one set a few cycles apart
therefore fill different ways. Only when all four ways are claimed does a
miss take the way that the bits name, which can lose a line but never
returns wrong data.

After every reset the bank writes zero into all 64 sets of every way, one set
per cycle, and then raises ``init_done``. It accepts no grant before that.
SRAM contents survive a reset, so without the clear a line cached before the
reset could hit afterwards.

7.2 Lookup
----------

A lookup reads the four ways of its set at edge 5. At edge 6 the bank
compares the ways with the line and searches the fill buffer. The outcome is
taken in this order:

1. a tag hit reads the data SRAMs at edge 7 and returns the line at edge 8;
2. a fill-buffer entry of the line whose data has arrived returns its data at
   edge 8, unless its read returned an error: such an entry serves only its
   own waiters, and a later lookup misses and reads the line again;
3. a fill-buffer entry of the line whose data has not arrived takes the
   request as a waiter in the miss queue;
4. otherwise the request is a miss. It enters the miss queue and takes a
   free fill-buffer entry, choosing the victim way now: an invalid way if the
   set has one, else the pseudo-LRU way. The entry's line goes to the AXI
   master. The lowest-numbered free entry is taken. With no free entry, the
   request waits in the miss queue without one.

7.3 Fill, replay and install
----------------------------

The fill bus writes the line into its entry and marks it filled. The bank then
pulses ``rpl_valid`` once for each waiter of the entry, one per cycle, oldest
first. A replay grant names the miss-queue index. The first replay of an
entry installs the line, unless the entry is marked not to install: it writes
the tag of the victim way at edge 5 in place of the tag read, writes the data
SRAMs at edge 7, and returns the line from the fill buffer at edge 8. Later
replays of the entry return the line from the fill buffer. The entry is freed
when its last waiter has replayed.

Because the tag write takes the edge-5 slot and the data write the edge-7
slot of the same access, every access sees the tags and the data in the same
order. A lookup that read the old tag at edge 5 reads the old data at edge 7,
before the install overwrites it, and a lookup one cycle later misses on the
new tag.

An entry is marked not to install when its fill returned an error
(``fill_err``), or when its slot is being released (section 8).

7.4 Waiters without an entry
----------------------------

When an entry is freed and a request waits in the miss queue without an
entry, the entry is reserved for the oldest such request and its replay is
pulsed. The replay is a lookup. If it misses it takes the reserved entry; if
it hits, or merges with another entry, the reservation passes to the next
waiter without an entry, or the entry becomes free. A lookup that is not a
replay never takes a reserved entry, so a waiter cannot be overtaken
indefinitely by new misses.

7.5 Ready
---------

``ready`` is registered. It is high when the miss queue can absorb every
lookup that the arbiter may have granted before it sees ``ready`` fall. It
stops new lookups only. Replays and walk steps need no new miss-queue space
and are granted whatever ``ready`` says.

7.6 Lanes
---------

The bank has four return lanes of 269 bits, ``{valid, tag[11:0], data[255:0]}``.
Lanes W0 and W1 (pipes 0 and 1) enter on the east side and leave on the west
side. Lanes E2 and E3 (pipes 2 and 3) enter on the west side and leave on the
east side. Each slot drives its output with the OR of its input and the
bank's line register when that line is for the slot's pipe. The OR is safe
because the allocator grants at most one access carrying each pipe per cycle,
so at most one bank drives a lane in a cycle.

7.7 Ports
---------

The bank's ports are listed below, grouped by the edge on which they stand.

=======================  ===  =====  ======  ===============================================================
Port                     Dir  Width  Edge    Function
=======================  ===  =====  ======  ===============================================================
``clk``                  in   1      south   core clock
``rst_n``                in   1      south   synchronous reset from the top, active low
``scan_en``              in   1      south   scan shift enable
``scan_mode``            in   1      south   scan mode
``scan_in``              in   2      south   chain inputs
``scan_out``             out  2      south   chain outputs
``gnt_valid``            in   1      south   grant
``gnt_kind``             in   2      south   0 lookup, 1 replay, 2 walk read, 3 walk write
``gnt_pipe``             in   2      south   pipe of the access
``gnt_index``            in   4      south   miss-queue index of a replay
``gnt_req``              in   40     south   request word, or the set and slot of a walk step
``rel_active``           in   1      south   a release is in progress
``rel_slot``             in   4      south   the slot being released
``rpl_valid``            out  1      south   replay pulse
``rpl_pipe``             out  2      south   pipe of the replay
``rpl_index``            out  4      south   miss-queue index of the replay
``ready``                out  1      south   new lookups may be granted
``init_done``            out  1      south   tag clear has ended
``rel_busy``             out  1      south   a miss-queue or fill-buffer entry of ``rel_slot`` exists
``miss_valid``           out  1      north   a fill-buffer entry needs its line
``miss_ready``           in   1      north   the AXI master takes it
``miss_entry``           out  3      north   fill-buffer entry
``miss_line``            out  28     north   ``{slot, plane, line_y, line_x}``
``fill_valid``           in   1      north   read data for this bank
``fill_entry``           in   3      north   fill-buffer entry
``fill_err``             in   1      north   the read returned an error response
``fill_data``            in   256    north   the line
``lane_w0_in``           in   269    east    lane W0 from the east neighbour
``lane_w1_in``           in   269    east    lane W1
``lane_e2_out``          out  269    east    lane E2 to the east neighbour
``lane_e3_out``          out  269    east    lane E3
``lane_w0_out``          out  269    west    lane W0 to the west neighbour
``lane_w1_out``          out  269    west    lane W1
``lane_e2_in``           in   269    west    lane E2 from the west neighbour
``lane_e3_in``           in   269    west    lane E3
=======================  ===  =====  ======  ===============================================================

8 Slot release
==============

A slot release is started by firmware through the release register. It runs
in the arbiter and in every bank as follows.

1. The arbiter clears the slot's progress and raises ``rel_active`` with
   ``rel_slot``. From then on the gate holds the slot's requests.
2. It waits, so that every lookup of the slot granted before step 1 has
   reached its bank's miss queue. Counting the edge that takes
   ``rel_start`` as edge 0, the walk read of set 0 (walk cycle 0) is
   granted at edge 8.
3. It issues the walk: in every bank, a walk read of set ``k`` in cycle
   ``2k`` and a walk write of set ``k`` in cycle ``2k+3`` of the walk, for
   ``k`` from 0 to 63. A walk read finds the ways whose tag is valid and
   holds the slot. The walk write of the same set writes zero into those ways.
   Walk cycles 1 and 128 carry no step, and nothing else is granted in them.
4. While ``rel_active`` is high, every fill-buffer entry of the slot is
   marked not to install, including entries taken during the release.
5. When the walk has ended and no bank reports ``rel_busy``, the arbiter
   pulses ``rel_done`` and drops ``rel_active``.

The walk takes every bank cycle for 130 cycles, so requests of other slots
wait for it as for a bank conflict. Accesses keep their fixed latency once
granted. A walk write can clear a way of another slot that was installed
between the set's walk read and walk write, which loses that line but
never returns wrong data.

Because no entry of the slot remains when the release ends, no fill that was
in flight can install a line of the old picture afterwards. Requests that
were granted before the release return the old picture's line. Queued
requests of the slot wait until new progress covers them.

9 Top level
===========

The top holds the units below.

===================  ================================================================================
Unit                 Function
===================  ================================================================================
port stations        request register and credit counter per pipe, ``req_ready`` registered
edge stations        response register per pipe at the die edge, fed by the lanes
progress stations    register per progress port at the north edge, forwarded to the arbiter
transport stations   registers on the miss and fill buses where the bus plan places them
AXI read master      round-robin over the banks' miss ports, address generation, AR issue, R to fill bus
APB slave            APB4 slave in ``pclk``
configuration        core-domain registers behind a request/acknowledge bridge
reset                synchronizers and the registered partition resets
===================  ================================================================================

The AXI master issues one single-beat read per miss (``arlen`` 0, ``arsize``
5, ``arburst`` INCR) with ``arid = {bank[1:0], entry[2:0]}``. The byte
address is ``base[slot] + plane_offset[plane] + line_y * pitch + 32 *
line_x``. It keeps the line address of every outstanding read, so that an
error response can be reported with its line. From release 3.1 it passes a
beat with ``rlast`` low to its bank as an error (``fill_err``), whatever
the beat's ``rresp``.

10 Floorplan
============

The floorplan follows the data flow from south to north. Requests and grants
are in the south strip, line storage and the return lanes in the middle row,
and memory traffic in the north strip.

===========  ==========================================================================  =================
Region       Content                                                                     First estimate
===========  ==========================================================================  =================
die          rectangle, width twice the height                                           432 x 216 um
south strip  ``u_arb`` at the centre, request stations at both ends, APB, clock, reset   54 um tall
middle row   ``u_bank0`` to ``u_bank3``, 12 um channels, edge stations in 14 um margins  banks 92 x 122 um
north strip  AXI master and configuration registers at the centre, progress stations     40 um tall
===========  ==========================================================================  =================

Inside a bank the data SRAMs stand in one row along the north edge next to the
fill pins, the tag SRAMs near the south edge where grants enter, and the lane
band, at least 70 um of M4 and M6 pin tracks, lies between them. SRAMs are
placed R0 or MY only. Progress and configuration cross between the strips in
the channel between ``u_bank1`` and ``u_bank2``.

The RTL was frozen at commit ``23f0fbd`` for releases 1.0 and 1.1, and the
outlines below are frozen with it in the floorplan scripts
(``frozen_outline``). They do not grow. After the freeze an RTL change
needs a reason from a report, a review or a failing test, given in its
commit message. Release 1.2 changes the RTL once: the reset value of
``CONTROL`` (section 13.1), in the top's own logic, made as a functional
ECO on the routed top of release 1.1. Release 2.0 takes that change into
the RTL and lays out every level again with spare cells (section 13.2),
inside the same outlines. An outline may shrink: release 3.0 narrows the
arbiter's core to the requirements' 58% (section 10.2) and lays out every
level again on the same RTL (section 13.3).

=============  ======================  ======================
Level          Core (um)               Outline (um)
=============  ======================  ======================
``mcc_bank``   87.858 x 120.420        90.018 x 122.580
``mcc_arb``    116.100 x 36.720        118.260 x 38.880
``mcc_top``    \-                      425.088 x 216.810
=============  ======================  ======================

10.1 Station regions
--------------------

The top's stations are held in regions of the floorplan, so that the port
budgets of section 5 and the partition budgets hold at every rebuild and
not only where timing-driven placement happens to leave them. The regions
are found by query from the die outline and the placed partitions. The
placement script places once, moves every station register that lies
outside its region into it, holds the stations while it places the rest of
the logic again, and then legalizes them. The stage fails if a station
register stands outside its region, and writes ``3_place_stations.rpt``.

The placer's own region constraint was not used, because it fences a
region's whole area off from every other cell. That would keep the AXI
master out of the north strip and the ports' buffers out of the edge
margins. The regions are listed below (um, from the die's south-west
corner).

=============  ==========================================  ============================  =========
Region         Stations                                    Extent                        Registers
=============  ==========================================  ============================  =========
port, west     port stations of pipes 0 and 1              x 1.080 to 25.080,            94
                                                           y 1.080 to 53.064
port, east     port stations of pipes 2 and 3              x 400.008 to 424.008,         94
                                                           y 1.080 to 53.064
edge, west     edge stations of pipes 0 and 1              x 1.080 to 13.320,            538
                                                           y 54.144 to 176.724
edge, east     edge stations of pipes 2 and 3              x 411.354 to 424.008,         538
                                                           y 54.144 to 176.724
north          progress stations, miss stations of the     x 1.080 to 424.008,           460
               AXI master, fill registers                  y 177.804 to 215.730
centre foot    progress transport registers                x 194.370 to 230.304,         68
                                                           y 44.376 to 53.064
=============  ==========================================  ============================  =========

Each bank drop of the fill bus has its own repeater, placed in the north
strip 1.5 um above the bank's pin. A fill bit therefore loads the read data
register with four repeater inputs, and every bank pin is driven over a
short stub (Tarnow-MCC bus plan, section 6).

10.2 Sizes
----------

The outlines are derived from the trial synthesis and the macros. The bank's
core height is the SRAM column: a data SRAM (42.0 um), the lane band of at
least 70 um, a tag SRAM (6.0 um) and two halos of 1.08 um, rounded to the
row grid, which gives 120.42 um. Its width follows from 53% utilization of
2,447 um2 of cells and 3,160 um2 of SRAMs over that height, 87.86 um, and
a 1.08 um margin on each side brings the outline to 90.02 x 122.58 um. The
arbiter's core was sized for the trial synthesis's 2,544 um2 of cells at
58% in about the plan's 130 to 40 proportion, 119.45 x 36.72 um, which the
synthesis of the frozen RTL (2,472.2 um2) fills to 56.4%. Release 3.0
narrows it to 116.10 x 36.72 um, 57.99%, and keeps its 136 rows. The
width steps by one placement site of 0.054 um, 0.03 points of
utilization, where a row of 0.27 um steps by 0.44 points (132 rows would
give 58.07%). The edges' pin density binds neither way: the north edge,
which faces the bank row, holds 321 pins in 1,105 of the M5 slots that the
partition's straps leave (1,135 before), and the west and east edges, which
face the port stations of the south strip, keep 84 pins each in 622 M4 and
M6 slots, which four rows fewer would cut to 602. The partition's grid lays
its M5 and M6 straps at a 5.4 um pitch from the core's corner, so the
narrower core has one pair of vertical M5 straps fewer (22 for 23) and the
same seven pairs of M6, with no other change, and the channel between the arbiter and the bank row stays 10.8 um
tall. The outline goes from 121.608 x 38.880 um (4,728.1 um2) to 118.260 x
38.880 um (4,597.9 um2). The top is four banks and three
channels wide between 14.4 um edge margins, with channels of the largest width under 12 um that keeps the
banks on the top's track grid (11.934 um), and 54 um, 122.58 um and 40 um
tall for the south strip, the bank row and the north strip. That gives a
die of 425.09 x 216.81 um, 1.96 times as wide as tall.

10.3 Spare cells
----------------

Every level carries spare cells, so that a later fix can be made by a
metal-only ECO. They are placed after global placement and before the
clock tree, in groups of 12 cells. Each group has the kinds that the
level's own synthesized logic uses most, two scan flip-flops and an
``AO22x1``, which serves as a 2:1 multiplexer because the library has no
multiplexer cell. Every cell is the RVT flavour at its smallest drive.

=========  ===========================================================================  ========  ==========
Level      Cells of one group                                                           Groups    Spares
=========  ===========================================================================  ========  ==========
Bank       ``AO21x1`` x2, ``NOR2x1`` x2, ``SDFHx1`` x2, ``INVx1``, ``BUFx2``,           37        444
           ``NAND2x1``, ``OAI22x1``, ``OAI21x1``, ``AO22x1``
Arbiter    ``AO21x1`` x2, ``NOR2x1`` x2, ``SDFHx1`` x2, ``OA21x2``, ``INVx1``,          26        312
           ``BUFx2``, ``NAND2x1``, ``AOI21x1``, ``AO22x1``
Top        ``SDFHx1`` x2, ``INVx1`` x2, ``AO21x1`` x2, ``BUFx2``, ``NOR2x1``,           50        600
           ``OA21x2``, ``NAND2x1``, ``AO32x1``, ``AO22x1``
=========  ===========================================================================  ========  ==========

In the synthesized bank, ``AO21``, the flip-flops, ``NOR2``, buffers,
inverters, ``NAND2``, ``OAI22`` and ``OAI21`` are the most frequent
functions, in that order. The arbiter uses ``OA21`` and ``AOI21`` in their
place, and the top ``AO32``.

The groups' reach and places follow from what a metal-only ECO needs.

*Reach.* An ECO that takes a spare into a path adds a wire from the path
out to the spare's group and back. ``make spare-reach``
(``scripts/spare_reach.tcl``) prices that wire at SS: a X1 spare of the
group drives twice the reach of signal wire, on the flow's wire estimate,
into one inverter input. It sets the price against the setup slack of the
path that the ECO changes: a metal-only ECO is taken on a path with at
least the slack of the level's lower quartile of endpoints, and a path
with less is mended by sizing or in a new layout. On release 2.0's final
layout (run R23's build) the lower quartiles were 65.1 ps in the bank,
67.8 ps in the arbiter and 378.0 ps at the top. The weakest spare
(``INVx1``) adds about 1.5 ps for each um of wire, so the partitions'
slack pays for 44.0 um (bank) and 45.8 um (arbiter) of wire. At the top
the 320 ps slew limit at the sink binds first, at 105 um (``NAND2x1``).
Half of each, rounded down, is the reach: 22 um in the bank and the
arbiter and 52 um at the top. It is counted in x plus y, as the wire is
routed, from a logic cell's origin to the centre of its nearest group, and
the spare check holds every level's final DEF to it.

*Places.* The number of groups is the level's share of its logic cells at
placement, divided by 12: 2% in the bank, 1.5% in the arbiter and 3% at
the top. In a partition the logic fills the core, and the groups are
centred by k-means over the logic cells' places, started farthest-first so
that sparse corners get a group. Each centre is then moved onto the
nearest logic cell, so that a group always lies in rows that the logic
uses. In release 2.0's final layouts 1.5% left the bank's farthest logic
cell 20.6 um from a group and the arbiter's 14.4 um (x plus y), so the
bank takes 2% for a margin under its 22 um (17.1 um on the same
placement). The top's logic lies along the strips, channels and edge
margins, and the clock tree, the timing ECO and the repair of long wires
add buffers there after the spares are placed, where the placement had no
logic. In release 2.0 a repair buffer in the centre channel ended 72.7 um
from a group (x plus y). The top's groups therefore cover its free area,
not its logic (``flow/spares_top.tcl``). A grid of points 4 um apart
covers the core outside the partitions and their halos. The centres are
drawn farthest-first over it, and in twelve rounds each centre moves onto
the point of its share that lies nearest the share's farthest point. The
best round is kept. Every later cell stands in the free area, so the
farthest free point bounds the reach of the final layout, to within the
grid's pitch and the spread of a group's cells round its centre. With 3%
that point lies 36 um from a centre on release 2.0's placement, and 44 um
with 2%.

Each spare's inputs, the flip-flops' clock, scan enable and scan input
included, are tied low by a ``TIELOx1`` of its group, one for every three
spares, so that reconnecting one spare frees a short tie net that reaches
two others at most. No output is connected. The spares, their tie cells
and tie nets are ``dont_touch``, so that no repair, the router and the
fill leave them as placed, and their names begin with ``spare_``. The spare
flip-flops are not ``dont_touch``, because the tree builder stops on a
``dont_touch`` flip-flop. They are on no clock tree and in no scan chain.
A tied clock keeps them out of the tree builder's balancing and out of
every clock check, and a spare in a chain would need its scan input and
enable wired, so it could not be reconnected by its tie net alone. A
flip-flop that an ECO takes into use is clocked from the nearest leaf net
of the register tree and stays outside the chains. The spares add about
2% to the cells and less than that to the cell area. They are placed after
the floorplan, so the utilization at floorplan that the requirements give
does not count them.

11 Clock, power and scan
========================

``clk`` enters at the centre of the south edge. Every sink, flip-flop or SRAM
clock pin, at either level, must stay within the cap of 600 ps of insertion
delay at the slow corner, with skew within 100 ps. Each partition tree adds
at most 200 ps from its clock pin, and SRAM clock pins are balanced with the
register tree.

The top has no horizontal signal layer over the partitions, so no clock
wire of the top crosses one. Its registers are grouped into regions that no
partition divides: the south strip west of, above, below and east of the
arbiter, the two edge margins, the three channels and four pieces of the
north strip. Each region has a tap buffer and a tree of its own. Every
trunk, to a tap or to a partition clock pin, runs along the row below the
arbiter, up one of its sides, along the row above it, up a channel or
margin and along the north strip, with a buffer at each corner and at
least every 100 um. Delay buffers beside the clock pin then centre every
branch on the latest one. The region trees of the north strip are the
latest, at about 500 ps, so the partition clock pins are reached at about
350 ps, above the 200 ps first planned for the trunk, and every sink lies
near 500 ps.

Partitions have M1 and M2 rails and M5 and M6 straps, with supply pins on M6.
Each tag SRAM has wide M5 straps of its own at half the core pitch. The M4
pads of their vias onto the SRAM's 96 nm supply pins are trimmed to 72 nm,
inside the pin, because the layout rules forbid an M4 shape 96 nm high on its
own, and the GDS holds no SRAM layout to merge it with. The top adds M7
straps, every 5.4 um over the banks, and an M8 and M9 mesh. The static
IR-drop budget of 3% is split into 1% inside a partition and 2% in the top grid, with 2.0 mW per
``fakeram_256x64`` and 0.4 mW per ``fakeram7_64x28``.

Cells come from the RVT, LVT and SLVT libraries, with SLVT at most 28% of the
cells. There are 12 scan chains.

==========  ===================  ==========================
Chain       Domain               Scan ports at the top
==========  ===================  ==========================
0, 1        ``u_bank0``          ``scan_in[1:0]``
2, 3        ``u_bank1``          ``scan_in[3:2]``
4, 5        ``u_bank2``          ``scan_in[5:4]``
6, 7        ``u_bank3``          ``scan_in[7:6]``
8, 9        ``u_arb``            ``scan_in[9:8]``
10          top, ``clk``         ``scan_in[10]``
11          top, ``pclk``        ``scan_in[11]``
==========  ===================  ==========================

``scan_out`` follows the same numbering.

12 Test plan
============

The top-level testbench runs the tests below under Verilator. A run names
one test or several, separated by commas, with ``+test=``. Tests of one run
follow each other, and each starts from both resets. The plusargs column gives
the run of the sign-off bench that holds the test. Release 3.1 adds
``rlast_error`` and ``id_revision``. The bench of release 3.0 stays as it
is, so these two are in the ECO's copy of the bench (``make eco-source``)
and run in the ECO's sign-off.

======================  ============================================================  ========================================================
Test                    What it shows                                                 Plusargs
======================  ============================================================  ========================================================
``workload``            four lines a cycle from conflict-free hits at 9 cycles        ``+test=workload``
``miss``                misses, merges, a full miss queue, hits at every distance     ``+test=miss +seed=1``
                        from a fill, and a freed fill-buffer entry reserved for the
                        older of two misses waiting without one, in miss-queue
                        slots 2 and 14, and for it alone
``fill_retire``         a lookup timed at each cycle from the read of a lone miss     ``+test=miss +seed=1``, after ``miss``
                        until its install, with the miss in every fill-buffer entry
                        and in several miss-queue slots, so that an entry that
                        retired before its last waiter would cause a second read
``watermark``           every progress bit at the gate boundary, the last rows and    ``+test=watermark``
                        head-of-line holding
``release``             a release under full hit traffic, reuse of a slot and fills   ``+test=release``
                        across a release
``axi_error``           error reads, ``FILL_ERROR`` and ``ERROR_LINE``                ``+test=axi_error``
``rlast_error``         a miss's beat with ``rlast`` 0 and ``rresp`` OKAY, and        ``+test=axi_error,rlast_error``, after ``axi_error``
                        another's with ``rlast`` 0 and SLVERR: ``STATUS``,
                        ``ERROR_LINE``, ``ERROR_CLEAR`` and what the waiting
                        pipes receive; a beat with ``rlast`` 1 and OKAY in the
                        same run, installed and hit afterwards
``core_reset``          ``rst_n`` alone with misses outstanding and a read waiting    ``+test=core_reset,core_reset_traffic,core_reset_first,core_reset_cut``
                        for ``arready``, APB accesses during it, registers back at
                        their reset values and writes cut by it
``core_reset_traffic``  ``rst_n`` alone four times while every pipe goes on offering  ``+test=core_reset,core_reset_traffic,core_reset_first,core_reset_cut``
                        requests through the reset and the tag clear
``core_reset_first``    a request, a progress write and an APB write first offered    ``+test=core_reset,core_reset_traffic,core_reset_first,core_reset_cut``
                        in the cycle in which ``rst_n`` rises, with the first two
                        held off and then taken at the first edge with ready high,
                        and the APB write refused or landed whole
``core_reset_cut``      APB writes of ``CONTROL``, ``RELEASE`` and an address         ``+test=core_reset,core_reset_traffic,core_reset_first,core_reset_cut``
                        register cut by ``rst_n`` pulses of 0.1 to 5 ns that start
                        in the setup phase, at 27 points about a third of a ``clk``
                        period apart and at the point that makes them rise as it
                        ends, each ended within 8 access cycles with ``pslverr`` and
                        no effect or with the write done, and a reset longer than
                        the access, which ends it with ``pslverr`` while ``rst_n``
                        is low
``apb_reset``           ``presetn`` alone under pipe traffic, cutting APB writes at   ``+test=apb_reset``
                        each of eight edges, and an APB access in the first cycle
                        after it rises
``registers``           reset values, read and write of every register and address    ``+test=registers,control_reset``
                        generation
``control_reset``       ``CONTROL`` back at its reset value after both resets and     ``+test=registers,control_reset``, after ``registers``
                        after ``rst_n`` alone, and kept through ``presetn`` alone;
                        before any ``CONTROL`` write, a fetch of plane 0 and one of
                        a chroma plane held at progress equal to the row that they
                        need with ``MARGIN`` 2, and let through by one row more,
                        first as a miss and then as a hit within 12 cycles
``id_revision``         ``ID`` read after reset, 0x4D43_4303                          ``+test=registers,control_reset,id_revision``
``victim``              victim choice and pseudo-LRU order in every set               ``+test=victim``
``starve``              allocator order, one pipe's replays in each pair of banks,    ``+test=starve``
                        filled together and answered in consecutive cycles
                        (sections 6.3 and 7.3), a miss among other pipes' misses
                        and replay order
``random``              random traffic, progress, releases, error reads and           ``+test=random +seed=2`` and ``+seed=3``
                        ``arready`` stalls
======================  ============================================================  ========================================================

Every test also runs the scoreboard, which fails on a wrong line, a missing,
second or unrequested response and a response before the gate opens, and
checks the handshake rules around each reset. It holds every response to the
hit latency bound of 14 cycles when the testbench can show that the request was
a hit that met no contention and no watermark wait: the request passed the
gate on arrival, no release ran and no memory traffic was in flight, no
request of its pipe was queued ahead of it, and no other access held its bank
in the cycle in which it would be granted. Each run notes the largest such
latency of every pipe.

The models of both SRAMs fail a run in which a chip enable is high at an edge
while ``rst_n`` was low at the three edges before it. By then every register
of the partitions has taken the reset, and the SRAMs must stay idle so that
their contents survive it.

13 List of changes
==================

13.1 Release 1.2
----------------

Release 1.2 changes the reset value of one register, as listed below.

===========  ============  ============  ==============================================
Register     Release 1.1   Release 1.2   Fields at reset
===========  ============  ============  ==============================================
``CONTROL``  0x0000_0100   0x0000_0102   ``MARGIN`` 2 line rows, ``CHROMA_VSUB`` 1
===========  ============  ============  ==============================================

With ``MARGIN`` at 0, a fetch that a pipe issued before firmware had written
``CONTROL`` passed the watermark gate with no interpolation margin, although a
fetch must wait until the rows that it needs, margin included, are final. Two
line rows (eight luma rows) cover what an 8-tap interpolation filter reads
below a line. Firmware can still write any value. The test ``control_reset``
(section 12) covers the change, and fails on the RTL of release 1.1.
Release 1.2 made the change as a functional ECO on the routed top of
release 1.1.

13.2 Release 2.0
----------------

Release 2.0 is a new layout of every level from the RTL of release 1.2.
The change of ``CONTROL`` is part of the RTL and the testbench, and no
other line of the RTL changed. Every level carries spare cells for
metal-only ECOs (section 10.3), so every level was synthesized, placed,
routed and signed off again within the outlines, pin order, stations and
feedthrough slots of release 1.2. The ``watermark`` test holds the answer
to a gated hit to the 12 cycles after the opening progress write that the
interface specification gives (it allowed 14 before).

13.3 Release 3.0
----------------

Release 3.0 is a new layout of every level from the RTL and the bench of
release 2.0, unchanged. The arbiter's core is narrowed from 119.448 to
116.100 um, which brings its utilization at floorplan from 56.4% to the
requirements' 58% (section 10.2); its 136 rows and its pin order stay,
and its pins are spread again over the new edges. At the top the
arbiter stays at the centre of the south strip, now at x 153.216 um (its
west edge 1.728 um further east, its east edge 1.620 um further west),
and the south strip's own logic takes the freed room. The clock regions
west of, above, below and east of the arbiter, the trunks that run round
its sides and the station regions follow its new edges; the top's outline,
pin positions, channels (11.934 um), stations and feedthrough slots are
release 2.0's, and the south pins are still spread by the arbiter's edges
of release 2.0 (``frozen_south_pin_span``), so that no top pin moves.

Three flow changes come with it. The spare groups' reach is set from
what a metal-only ECO needs and counted in x plus y, the bank takes 2% of
its logic cells as spares and the top 3%, and the top's groups cover its
free area (section 10.3). The top's timing ECO repairs hold to a margin
of 5 ps that a round must reach at every corner after routing, where it
accepted any hold slack of 0 or more before. It repairs each corner in a
session of its own, as sign-off times them, and its fast and typical
sessions put no hold buffer on a net whose setup slack at SS is below
100 ps: those sessions see only their own corner's setup slack, and the
repair buffers a path at its first net with a missing load, which can be
an input shared by many setup-critical paths. The 100 ps are the SS delay
of the largest repair that the top needs (a 16 ps target less the worst
miss, 21.5 ps at FF, is 37.5 ps at FF; the hold buffer is 1.9 to 2.3
times slower at SS in its Liberty tables, and the derates add 10%). The partition reset register and the AXI master's address lookup stage
were tried in regions on trial placements (run record R24) and keep none.
Held in the north strip, where the plan puts it, the lookup stage drew the
configuration registers north with it; its paths kept more than 225 ps of
setup slack with and without the region, and global routing needed 4.2%
more wire. Synthesis merges the partition reset register with the AXI
master's ``rready`` register, which has the same input, so it drives
``axi_rready`` on the north edge besides every partition's reset; held
beside the arbiter, it left that output 21.1 ps of setup slack, where it
has 114.7 ps or more without a region.

13.4 Release 3.1
----------------

Release 3.1 changes two things that are seen at the ports, as listed below.

=========================  ======================================  ======================================
Item                       Release 3.0                             Release 3.1
=========================  ======================================  ======================================
AXI beat with ``rlast`` 0  ``rlast`` ignored, judged by ``rresp``  error response, whatever its ``rresp``
``ID`` reset value         0x4D43_4301                             0x4D43_4302
=========================  ======================================  ======================================

Every read is a single beat (``arlen`` 0), so a beat with ``rlast`` low
comes from a memory that has broken the protocol, and its data cannot be
trusted. Such a beat now sets ``FILL_ERROR`` and ``ERROR_LINE`` as an
error response does, and its line is returned to the requests that waited
for it but is not installed (interface specification, section 2.4). The
low byte of ``ID`` becomes the layout revision, 0x01 for the layouts up to
release 3.0 and 0x02 for release 3.1, so that firmware can tell the two
apart. The tests ``rlast_error`` and ``id_revision`` (section 12) cover the
changes.

Both changes lie in the top's own logic, in the AXI master's error flag
for the fill bus and in the ``ID`` constant of the APB slave. The
``axi_rlast`` port was present and unused before, so no port is added.
Release 3.1 is a metal-only ECO on the routed top of release 3.0. The
changed logic uses the top's spare cells (section 10.3), and only the
wiring changes. The base layers, the placement of every cell and both
partitions are those of release 3.0. At its commit the RTL, bench, layout
scripts and constraints of release 3.0 stay as they are, so that make
rebuilds its database, and the source changes are patches in ``eco/``,
which make applies to a copy of the sources.

The patch takes 16 spares: five gates of group 10 for the two ``ID`` bits,
a NAND2 and a NOR2 of group 35 for the error flag's new input
(``!rlast | rresp[0] | rresp[1]``), and nine gates of groups 35 and 12 used
as buffers, their inputs joined and the others tied low, as delay for the
error register's hold: ``axi_rlast`` had no hold buffer while it was
unread, and the response bits are taken before their last one. The
changed nets are routed on M2 to M5, the fewest layers that reach the M5
pin of ``axi_rlast``; the masks of M1 to M5 and V1 to V4 change, and V5,
M6 to M9 and the base layers stay release 3.0's (run record E1 to E5, R29
and R30).

13.5 Release 4.0
----------------

Release 4.0 changes how an APB access that meets a core reset ends, as
listed below. It is a new layout of the top from the RTL and the bench,
which now hold release 3.1's changes. The partitions keep the layout of
release 3.0, built again by the same stages.

===================================  =====================================================================  ====================
Item                                 Release 3.1                                                            Release 4.0
===================================  =====================================================================  ====================
An access launched to the core ends  on the core's answer, or with ``pslverr`` when the reset status falls  on the core's answer
``ID`` reset value                   0x4D43_4302                                                            0x4D43_4303
===================================  =====================================================================  ====================

The APB slave sees the core's reset status through a two-stage
synchronizer in ``pclk``, which lags the core by up to two ``pclk``
periods. After a pulse on ``rst_n`` shorter than that lag, the slave could
launch a request that the core, already out of reset, performed, and then
end the access with ``pslverr`` on the late status. Now the core answers
every request, during its reset too (section 3.2), and the slave ends a
launched access only on that answer. An access that the slave refuses
before launch still ends at once. The test ``core_reset_cut`` (section 12)
covers the change and fails on the RTL of release 3.1. The layout
revision in ``ID`` becomes 0x03.
