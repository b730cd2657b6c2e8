=====================================
Tarnow-MCC interface specification
=====================================

1 Overview
==========

Tarnow-MCC serves reference lines to four reconstruction pipes. Each pipe
sends line requests on a credit-based valid/ready port and receives every
line on a response port without backpressure. Four progress ports tell the
cache how far each reference picture has been written. Misses are read
over an AXI4 read master, and firmware configures the cache over an APB4
slave on its own clock.

All ports of the ``clk`` domain are sampled and driven on the rising edge of
``clk``. APB ports belong to ``pclk``.

2 Ports
=======

2.1 Clocks, resets and test
---------------------------

The clock, reset and scan ports stand on the south edge.

===============  ===  =====  ==========================================================
Port             Dir  Width  Function
===============  ===  =====  ==========================================================
``clk``          in   1      core clock, 900 MHz
``rst_n``        in   1      core reset, active low, asynchronous assertion; also resets the AXI interface
``pclk``         in   1      APB clock, 100 MHz, asynchronous to ``clk``
``presetn``      in   1      APB reset, active low, asynchronous assertion
``scan_en``      in   1      scan shift enable, 0 in functional mode
``scan_mode``    in   1      scan mode, 0 in functional mode
``scan_in``      in   12     scan chain inputs
``scan_out``     out  12     scan chain outputs
===============  ===  =====  ==========================================================

2.2 Pipe ports
--------------

Each pipe ``N`` (0 to 3) has the ports below, with the prefix ``pipeN_``.
Pipes 0 and 1 stand on the west edge and pipes 2 and 3 on the east edge.

===============  ===  =====  ==========================================================
Port             Dir  Width  Function
===============  ===  =====  ==========================================================
``req_valid``    in   1      a request is offered
``req_ready``    out  1      registered; the port takes a request in this cycle
``req_data``     in   40     request word
``rsp_valid``    out  1      a line is returned in this cycle
``rsp_data``     out  256    the line
``rsp_tag``      out  12     the tag of the request that the line answers
===============  ===  =====  ==========================================================

The request word is laid out as follows.

===========  =======  ====================================================
Field        Bits     Meaning
===========  =======  ====================================================
``line_x``   10:0     horizontal line position, in units of 4 samples
``line_y``   21:11    vertical line position, in units of 4 sample rows
``plane``    23:22    0 luma, 1 to 3 chroma
``slot``     27:24    reference picture slot
``tag``      39:28    returned with the line, not interpreted
===========  =======  ====================================================

A request is accepted on a rising edge at which ``req_valid`` and
``req_ready`` are both high. ``req_ready`` is a register driven from a credit
counter, so it reflects every acceptance and every freed queue entry one
cycle later. The pipe may raise ``req_valid`` whatever ``req_ready`` says,
and may change or drop an offered request that was not accepted.

Every accepted request is answered, unless a core reset intervenes, by
exactly one cycle with ``rsp_valid`` high, carrying the request's tag and the 256 bits that memory holds at the
line's address. The pipe must accept every response. Responses of one pipe
may return in another order than their requests. The data bits are the AXI
read data bits in order (``rsp_data[i] = rdata[i]``).

A request that hits, passes the watermark gate on arrival and meets no bank
conflict is answered 9 cycles after the edge that accepted it. The latency of
such a hit is at most 14 cycles under every configuration of this design.

2.3 Progress ports
------------------

Each loop filter ``N`` (0 to 3) has a progress port with the prefix
``progN_`` on the north edge.

===============  ===  =====  ==========================================================
Port             Dir  Width  Function
===============  ===  =====  ==========================================================
``valid``        in   1      a progress write is offered
``ready``        out  1      registered; the port takes a write in this cycle
``data``         in   16     ``{slot[3:0], rows[11:0]}``
===============  ===  =====  ==========================================================

``rows`` is the number of luma line rows (4 sample rows each) of the picture in
``slot`` that are final in memory, so rows 0 to ``rows - 1`` may be fetched.
``0xFFF`` means that the whole picture is final. A loop filter must report
rows only after their writes to memory have completed, and must write
``0xFFF`` at the end of the picture, so that fetches of the bottom rows,
whose margin reaches past the picture, are released.

2.4 AXI read master
-------------------

The AXI4 read channels stand on the north edge. The write channels are not
present. Ports are prefixed ``axi_``.

===============  ===  =====  ==========================================================
Port             Dir  Width  Function
===============  ===  =====  ==========================================================
``arvalid``      out  1      read address valid
``arready``      in   1      read address ready
``araddr``       out  40     byte address, 32-byte aligned
``arid``         out  5      ``{bank[1:0], entry[2:0]}``
``arlen``        out  8      always 0
``arsize``       out  3      always 5 (32 bytes)
``arburst``      out  2      always 1 (INCR)
``rvalid``       in   1      read data valid
``rready``       out  1      high whenever the core is out of reset; rises at the fourth rising edge of ``clk`` after ``rst_n`` rises
``rdata``        in   256    read data
``rid``          in   5      read ID
``rresp``        in   2      0 OKAY; any other value is an error
``rlast``        in   1      must be 1; a beat with 0 is an error response, whatever its ``rresp``
===============  ===  =====  ==========================================================

Each read fetches one line in a single beat. The order in which the cache
issues its reads is free. The memory may return reads of different IDs in
any order. At most one read is outstanding for each ID, and the cache never
writes. The address of a line is

``araddr = base[slot] + plane_offset[plane] + line_y * PITCH + 32 * line_x``

computed modulo 2^40, with ``plane_offset[0] = 0``.

An error response, a beat with ``rresp`` other than OKAY or with ``rlast``
at 0, sets ``FILL_ERROR`` and ``ERROR_LINE`` (section 3). Its line is
returned to the requests that waited for it and is not cached (section
4.1). A beat with ``rlast`` at 0 and ``rresp`` OKAY is handled as one with
``rresp`` SLVERR. Up to release 3.0 the cache ignored ``rlast`` and judged
a beat by its ``rresp`` alone.

2.5 APB slave
-------------

The APB4 slave stands on the south edge, with the prefix ``apb_``.

===============  ===  =====  ==========================================================
Port             Dir  Width  Function
===============  ===  =====  ==========================================================
``psel``         in   1      select
``penable``      in   1      access phase
``pwrite``       in   1      write
``paddr``        in   12     byte address, bits 1:0 ignored
``pwdata``       in   32     write data
``pstrb``        in   4      ignored; every write writes the whole register
``pprot``        in   3      ignored
``prdata``       out  32     read data
``pready``       out  1      transfer ends
``pslverr``      out  1      transfer error
===============  ===  =====  ==========================================================

3 Registers
===========

The register map is given below. Addresses not listed end with ``pslverr``
and have no effect. Core-domain registers are reset by ``rst_n`` only, and
an access to them takes a few ``pclk`` cycles through the bridge.

=========  ==================  ======  ======  ============  ==========================================================
Address    Name                Access  Domain  Reset         Fields
=========  ==================  ======  ======  ============  ==========================================================
0x000      ``ID``              RO      pclk    0x4D43_4303   [31:8] 0x4D4343 (``MCC``), [7:0] layout revision
0x004      ``STATUS``          RO      core    0x0000_0000   [0] ``RELEASE_BUSY``, [1] ``FILL_ERROR``
0x008      ``CONTROL``         RW      core    0x0000_0102   [3:0] ``MARGIN``, [8] ``CHROMA_VSUB``
0x00C      ``PITCH``           RW      core    0x0000_0000   [23:5] line-row pitch in bytes, [4:0] read 0
0x010      ``PLANE1_OFFSET``   RW      core    0x0000_0000   [31:5] byte offset of plane 1, [4:0] read 0
0x014      ``PLANE2_OFFSET``   RW      core    0x0000_0000   [31:5] byte offset of plane 2
0x018      ``PLANE3_OFFSET``   RW      core    0x0000_0000   [31:5] byte offset of plane 3
0x01C      ``RELEASE``         WO      core    none          [3:0] slot to release
0x020      ``ERROR_LINE``      RO      core    0x0000_0000   [27:0] ``{slot, plane, line_y, line_x}`` of the first error
0x024      ``ERROR_CLEAR``     WO      core    none          writing 1 to [0] clears ``FILL_ERROR`` and ``ERROR_LINE``
0x100+8s   ``SLOT_BASE_LO``    RW      core    0x0000_0000   [31:5] bits 31:5 of the base address of slot ``s``
0x104+8s   ``SLOT_BASE_HI``    RW      core    0x0000_0000   [7:0] bits 39:32 of the base address of slot ``s``
=========  ==================  ======  ======  ============  ==========================================================

Reads return 0 in bits that a register does not hold. A read of a write-only
register returns 0 without error.

``MARGIN`` is the interpolation margin in luma line rows. A request of plane
0 needs luma line row ``line_y + MARGIN``. A request of planes 1 to 3 needs
``2 * line_y + 1 + MARGIN`` when ``CHROMA_VSUB`` is 1, and ``line_y +
MARGIN`` when it is 0. The request passes the watermark gate when its slot's
progress is 0xFFF or greater than the row that it needs.

``MARGIN`` resets to 2 line rows (eight luma rows), which cover what an
8-tap interpolation filter reads below a line. A fetch that a pipe issues
before firmware has written ``CONTROL`` therefore waits for that margin like
any other. Firmware can write any value.

A write of slot ``s`` to ``RELEASE`` clears the progress of ``s`` and
invalidates every line of ``s`` in every bank. ``RELEASE_BUSY`` is high from
the write until the release has ended. A write to ``RELEASE`` while
``RELEASE_BUSY`` is high ends with ``pslverr`` and has no effect.

The upper bits of ``ID`` identify the design, and its layout revision is
0x01 in releases up to 3.0, 0x02 in release 3.1 and 0x03 in release 4.0.

``FILL_ERROR`` is set by an error response, whether ``rresp`` or ``rlast``
marks it (section 2.4), and ``ERROR_LINE`` then holds that read's line,
unless ``FILL_ERROR`` was already set. Writes to read-only registers are
ignored without ``pslverr``.

``PITCH`` and the plane offsets are shared by every slot and are used when a
read is issued. Firmware must change them only while no slot holds cached
lines, for example after releasing every slot.

4 Operation
===========

4.1 Fetches and the watermark gate
----------------------------------

The requests of one pipe pass the watermark gate in their order of
acceptance. A request whose row is not yet final waits at the head of its
pipe's queue and holds the pipe's later requests behind it. Other pipes are
not held. When progress covers the row, the request continues. The delay
from the progress write to the response is not fixed, but a hit that finds
no conflict is answered within 12 cycles of the edge that accepted the
progress write.

A hit returns the cached line. A miss reads the line from memory and
answers every request waiting for it. Lines of a slot stay cached until the
slot is released or the line is replaced. A set holds four lines, and up to
four lines of one set that miss close together are all kept. A line is
replaced only by a later miss to its set, pseudo-LRU first.

A line read with an error response is returned to every request that waited
for it, with the data as the memory returned it, and is not cached. A
request for it that arrives after the error response misses again and
causes a new read.

4.2 Requests that meet
----------------------

The outcomes where requests can meet on one line, one bank or one pipe are
as follows.

===========================================================  ===========================================================================
Case                                                         Outcome
===========================================================  ===========================================================================
Two pipes request one line in the same cycle                 both receive the line; the order of their responses is free
Two pipes request one bank in the same cycle                 the request that has waited longer at its gate goes first, ties in round-robin order
A hit follows a miss to its line                             the later request merges with the read or hits the fill buffer; both receive the same line
Two misses to one line                                       one AXI read serves both
More than six distinct lines miss in one bank                the seventh and later wait for a free fill-buffer entry, oldest first, and each receives its line
A replay and a new request of one pipe in the same cycle     the replay goes first, the new request one or more cycles later
Replays of one pipe wait in several banks at once            one of them is granted in every cycle outside an invalidation walk; the order between the banks is free
Two progress writes to one slot in the same cycle            the higher-numbered port's value is stored
A progress write to a slot during its release                the write is dropped, and the slot stays closed until progress is written after the release
A release while requests of the slot are outstanding         a request granted before the release receives the old picture's line; one not yet granted waits for new progress
A fill of the slot that is in flight during its release      the waiting requests receive the line; it is not cached, and the release ends only after it
An APB access to a core register during a core reset         ends at once with ``pslverr`` and has no effect
A ``RELEASE`` write while a release is running               ends with ``pslverr`` and has no effect
An error response meets an ``ERROR_CLEAR`` write             the order is free; afterwards both are clear, or ``FILL_ERROR`` is set and ``ERROR_LINE`` holds the error's line
===========================================================  ===========================================================================

A slot must be released before it is assigned to a new picture, and only
when no pipe has requests of the old picture outstanding. Reads of one pipe
that hit and do not wait return in request order.

The invalidation walk of a release takes every bank cycle for about 130
cycles. Accesses granted before or after it keep their fixed latency, and
requests that arrive meanwhile wait for it like any bank conflict.

4.3 Throughput
--------------

With hits that pass the gate and fall in four different banks, the cache
answers four requests per cycle, 115.2 GB/s at 900 MHz.

5 Resets
========

5.1 Core reset alone
--------------------

While ``rst_n`` is low, and from the cycle in which it falls, ``req_ready``,
``rsp_valid``, the progress ``ready``, ``axi_arvalid`` and ``axi_rready`` are
low. Every
request and progress write in the core is dropped, and no response is given
for a request accepted before the reset. Progress, the configuration
registers, ``FILL_ERROR`` and ``ERROR_LINE`` return to their reset values, and
a running release is abandoned. ``CONTROL`` thus returns to ``MARGIN`` 2 and
``CHROMA_VSUB`` 1 (section 3), whatever firmware wrote before. ``rst_n`` also
resets the memory fabric's port, so no read survives the reset.

The SRAM contents survive, but every bank clears its tags after the reset, so
every line cached before it misses afterwards. ``req_ready`` and the progress
``ready`` stay low until the clear has ended, at most 100 cycles after
``rst_n`` rises. A request offered in the first cycle in which ``req_ready``
is high is accepted.

An APB access to a core register during a core reset ends at once with
``pslverr`` and has no effect. The APB slave refuses the access while a
synchronizer in ``pclk`` shows the core in reset. An access already passed
to the core ends on the core's answer, which the core also gives during
its reset. An access that meets a short pulse on ``rst_n`` thus ends either
with ``pslverr`` and no effect, or without ``pslverr`` and performed. A
write that the core performed before the pulse is cleared by the reset,
like any earlier write. The APB slave and ``ID`` are not affected.

The reset synchronizer holds every core register in reset for at least two
rising edges of ``clk``, however short the pulse on ``rst_n``. Whether a
register write that meets the first of those edges took effect is therefore
not visible at the ports. The second edge resets the register again, and
between the two edges no AXI read is issued and no APB access reads a core
register. With ``scan_mode`` high the synchronizers are bypassed, and a pulse
across a single edge resets the core for that edge only. That is a test
condition, not an operating mode. Such a pulse lets the progress ``ready``
rise in the cycle after it, because the partitions take their reset one edge
later than the top.

5.2 APB reset alone
-------------------

While ``presetn`` is low, ``apb_pready`` and ``apb_pslverr`` are low and the
APB slave returns to idle. A write whose request had reached the core
completes there in full. Any other access has no effect. The core-domain
registers keep their values, and traffic on the pipe, progress and AXI ports
continues. The first APB access after ``presetn`` rises is served normally.
