=====================================
Tarnow-MCC design review
=====================================

1 Review
========

The architecture plan of Tarnow-MCC was reviewed before design work by
reviewers who had no part in it and were given only the requirements and the
plan. They worked concrete cases through the plan and reported only faults
that they could show with a failing case. The plan was then fixed, and a
second review of the fixed plan found four more faults, all in the handling
of fills, releases and resets.

Each finding below gives the failing case, its severity, the fix and the test
or run that covers it. A finding is serious when it loses or corrupts a line,
stops a pipe or breaks a signed-off limit, and minor otherwise. Section
numbers refer to the Tarnow-MCC specification, and those marked "interface"
to the Tarnow-MCC interface specification.

2 Findings of the plan review
=============================

The seventeen findings of the plan review are listed below.

+-------+--------------------------------------+----------+------------------------------------------+----------------------------------+
| ID    | Failing case                         | Severity | Fix                                      | Covered by                       |
+=======+======================================+==========+==========================================+==================================+
| DR-1  | A fetch of ``line_y`` 1079 in a      | serious  | ``rows`` counts luma line rows and 0xFFF | ``+test=watermark`` (last line   |
|       | 4320-row picture with a margin of 2  |          | marks the whole picture final. The loop  | row of every plane, released     |
|       | needs row 1081. Progress never       |          | filter writes 0xFFF at the end of the    | only by 0xFFF), reference model  |
|       | exceeds 1,080, so the pipe's queue   |          | picture (6.2 Watermark gate, interface   | tests                            |
|       | blocks and every pipe that           |          | 2.3 Progress ports).                     |                                  |
|       | references the picture stops.        |          |                                          |                                  |
+-------+--------------------------------------+----------+------------------------------------------+----------------------------------+
| DR-2  | With a bank's miss queue full,       | serious  | ``ready`` stops new lookups only.        | ``+test=miss +seed=1`` (slow AXI |
|       | ``ready`` fell and also stopped      |          | Replays and walk steps are granted       | memory behind one bank),         |
|       | replays, so the queue never drained  |          | whatever it says (6.3 Bank allocator,    | deadlock check of the message    |
|       | and every pipe stopped.              |          | 7.5 Ready).                              | model                            |
+-------+--------------------------------------+----------+------------------------------------------+----------------------------------+
| DR-3  | The seventh distinct miss of a bank  | serious  | The miss waits in the miss queue without | ``+test=miss +seed=1`` and       |
|       | found no fill-buffer entry. It could |          | an entry and is replayed as a lookup     | ``+test=starve`` (12 or more     |
|       | not send a read, because ``arid``    |          | when an entry frees, oldest first (7.2   | distinct misses to one bank),    |
|       | names an entry, and its response was |          | Lookup, 7.4 Waiters without an entry).   | message model, reference model   |
|       | lost.                                |          |                                          | tests                            |
+-------+--------------------------------------+----------+------------------------------------------+----------------------------------+
| DR-4  | The invalidation walk had no tag     | serious  | The allocator issues the walk as         | ``+test=release`` (release under |
|       | SRAM cycles. Taking a cycle broke    |          | reserved steps in every bank, one read   | four-pipe hit traffic, every     |
|       | the fixed latency, yielding lost a   |          | and one write slot per set, ahead of     | line checked, hits wait at most  |
|       | step and left a stale line valid,    |          | every other candidate (6.3 Bank          | the walk, exactly 9 cycles once  |
|       | and waiting for idle cycles never    |          | allocator, 8 Slot release). Granted      | the queues drain, no old line    |
|       | ended under load.                    |          | accesses keep their fixed latency.       | afterwards), cycle model         |
+-------+--------------------------------------+----------+------------------------------------------+----------------------------------+
| DR-5  | A replay request held in a register  | serious  | The bank sends each replay once, as a    | scoreboard of every bench run,   |
|       | stayed up for the round trip to the  |          | pulse, into its replay queue in the      | which fails on a second response |
|       | allocator and was granted twice, so  |          | arbiter (6.4 Replay queues, 7.3 Fill,    | or a response to no request,     |
|       | a pipe received two responses with   |          | replay and install).                     | notably ``+test=random +seed=2`` |
|       | one tag.                             |          |                                          | and ``+test=random +seed=3``,    |
|       |                                      |          |                                          | message and cycle models         |
+-------+--------------------------------------+----------+------------------------------------------+----------------------------------+
| DR-6  | Slot 5 was given to a new picture    | serious  | Firmware releases a slot through         | ``+test=release`` (slot reuse    |
|       | while it still held the old          |          | ``RELEASE`` before reassigning it. The   | with a fetch ahead of the        |
|       | picture's progress of 1,080. A       |          | release clears the slot's progress and   | producer's first progress),      |
|       | consumer's first fetch passed the    |          | invalidates its lines in every bank, and | reference model tests            |
|       | gate and hit a line of the old       |          | ``RELEASE_BUSY`` falls when it has       |                                  |
|       | picture.                             |          | ended. Zero progress has no special      |                                  |
|       |                                      |          | meaning (8 Slot release, interface 3     |                                  |
|       |                                      |          | Registers).                              |                                  |
+-------+--------------------------------------+----------+------------------------------------------+----------------------------------+
| DR-7  | Read data that arrived during or     | serious  | ``rst_n`` also resets the AXI interface, | ``+test=core_reset`` (core reset |
|       | after a core reset was written into  |          | and the memory fabric resets its port    | alone with reads outstanding,    |
|       | a reused fill entry with the same    |          | with it, so no read survives.            | every later line checked)        |
|       | ``arid``, so a later line was        |          | ``axi_arvalid`` and ``axi_rready`` are   |                                  |
|       | answered with an older line's data.  |          | low in reset (3.2 Resets, interface 5.1  |                                  |
|       |                                      |          | Core reset alone).                       |                                  |
+-------+--------------------------------------+----------+------------------------------------------+----------------------------------+
| DR-8  | Progress writes during or just after | serious  | The progress port has a registered       | ``+test=core_reset`` (lines      |
|       | a reset were lost for want of a      |          | ``ready``. After every core reset each   | cached before the reset miss     |
|       | ``ready``. Tags kept their valid     |          | bank clears its 64 tag sets, and no      | afterwards and return correct    |
|       | bits through a reset, so old lines   |          | ready rises before the clear has ended   | data, no ready high during the   |
|       | could hit, and a reset between tag   |          | (6.1 Request queues and credits, 7.1     | reset or the clear)              |
|       | and data write left a valid tag over |          | Tags and data, interface 5.1 Core reset  |                                  |
|       | the wrong data.                      |          | alone).                                  |                                  |
+-------+--------------------------------------+----------+------------------------------------------+----------------------------------+
| DR-9  | A fill with an SLVERR response was   | serious  | An error fill serves its waiters but is  | ``+test=axi_error`` (status      |
|       | installed and hit by every later     |          | not installed. It sets ``FILL_ERROR``    | register, second fetch of the    |
|       | fetch, and nothing recorded the      |          | and, for the first error only,           | line misses), reference model    |
|       | error.                               |          | ``ERROR_LINE`` (7.3 Fill, replay and     | tests                            |
|       |                                      |          | install, interface 3 Registers).         |                                  |
+-------+--------------------------------------+----------+------------------------------------------+----------------------------------+
| DR-10 | With 300 ps of insertion delay in    | serious  | Every sink aims at about 400 ps. The     | insertion-delay and skew script  |
|       | the top and 250 ps in a partition,   |          | top's trunk reaches each partition clock | across both levels (not yet      |
|       | partition sinks sat at 550 ps and    |          | pin within 200 ps, a partition tree adds | passed), flat hold timing at     |
|       | the top's registers at 300 ps. That  |          | at most 200 ps, and the top's own        | every boundary (not yet run)     |
|       | is 250 ps of skew against 100 ps,    |          | registers are balanced to 350 to 410 ps  |                                  |
|       | with about 300 ps of hold fixing on  |          | (11 Clock, power and scan).              |                                  |
|       | every boundary bus.                  |          |                                          |                                  |
+-------+--------------------------------------+----------+------------------------------------------+----------------------------------+
| DR-11 | 1,076 lane pins per bank side in a   | minor    | The lane band is at least 70 um tall,    | CI floorplan check (``scripts/ch |
|       | 60 um band left 17 spare tracks      |          | with the M6 strap positions reserved in  | eck_floorplan.py``), bank pin    |
|       | before the supply straps.            |          | it (10 Floorplan).                       | placement                        |
+-------+--------------------------------------+----------+------------------------------------------+----------------------------------+
| DR-12 | 150 ps from the line register to a   | minor    | The own segment has 300 ps and each slot | bank placement (run R02), flat   |
|       | lane output was too short for a bit  |          | 150 ps, 90 ps from the last bank to the  | timing of the lanes (not yet run)|
|       | 84 um from the far edge.             |          | edge register, 128 ps of the cycle left  |                                  |
|       |                                      |          | over. The lane stays one cycle long      |                                  |
|       |                                      |          | (7.6 Lanes), the select is replicated,   |                                  |
|       |                                      |          | and the budgets stand in the bus plan.   |                                  |
+-------+--------------------------------------+----------+------------------------------------------+----------------------------------+
| DR-13 | Four progress writes of zero in one  | minor    | None needed. Zero progress no longer     | ``+test=registers`` (``RELEASE`` |
|       | cycle each started a walk, and the   |          | starts a walk (DR-6), and a ``RELEASE``  | write during a release)          |
|       | walk served one slot at a time.      |          | write while ``RELEASE_BUSY`` is high     |                                  |
|       |                                      |          | ends with ``pslverr`` (interface 3       |                                  |
|       |                                      |          | Registers).                              |                                  |
+-------+--------------------------------------+----------+------------------------------------------+----------------------------------+
| DR-14 | After a release, pseudo-LRU evicted  | minor    | The victim is an invalid way if the set  | ``+test=victim`` (fill after a   |
|       | a live line while an invalid way of  |          | has one, else the pseudo-LRU way (7.2    | release), reference model tests  |
|       | the set was free.                    |          | Lookup).                                 |                                  |
+-------+--------------------------------------+----------+------------------------------------------+----------------------------------+
| DR-15 | Progress reported before the rows'   | minor    | A loop filter reports rows only after    | no test, because the rule binds  |
|       | writes reached memory let a miss     |          | their writes have completed (interface   | the loop filter outside the      |
|       | read old data.                       |          | 2.3 Progress ports).                     | block                            |
+-------+--------------------------------------+----------+------------------------------------------+----------------------------------+
| DR-16 | An APB access to a core register     | minor    | The access ends at once with ``pslverr`` | ``+test=core_reset`` (APB        |
|       | during a core reset held ``pready``  |          | and no effect. The APB slave refuses it  | accesses during the reset),      |
|       | low for the whole reset.             |          | while the core reset status synchronized | ``+test=core_reset_cut`` (writes |
|       |                                      |          | into ``pclk`` is low, and a launched     | cut by short pulses)             |
|       |                                      |          | access ends on the core's answer, which  |                                  |
|       |                                      |          | the core also gives in reset (interface  |                                  |
|       |                                      |          | 5.1 Core reset alone).                   |                                  |
+-------+--------------------------------------+----------+------------------------------------------+----------------------------------+
| DR-17 | Synchronous-reset registers kept     | minor    | The synchronizer output forces the       | ``+test=core_reset`` (check in   |
|       | ``req_ready`` and ``axi_arvalid``    |          | handshake outputs low in the cycle in    | the cycle of assertion),         |
|       | high until the first clock edge      |          | which the reset pin falls (3.2 Resets).  | four-state reset simulation      |
|       | after the reset was asserted.        |          |                                          | (planned)                        |
+-------+--------------------------------------+----------+------------------------------------------+----------------------------------+

3 Findings of the second review
===============================

The four findings of the second review are listed below.

+-------+--------------------------------------+----------+------------------------------------------+----------------------------------+
| ID    | Failing case                         | Severity | Fix                                      | Covered by                       |
+=======+======================================+==========+==========================================+==================================+
| SR-1  | A fill in flight during a slot       | serious  | While the release runs, every            | ``+test=release``, message       |
|       | release was installed after the walk |          | fill-buffer entry of the slot is marked  | model, reference model tests     |
|       | had passed its set, so a line of the |          | not to install, and the release ends     |                                  |
|       | old picture stayed valid.            |          | only when no bank holds an entry of the  |                                  |
|       |                                      |          | slot (8 Slot release, steps 4 and 5).    |                                  |
+-------+--------------------------------------+----------+------------------------------------------+----------------------------------+
| SR-2  | Installing a fill had no tag write   | serious  | The victim way is chosen when the entry  | ``+test=victim``, cycle model    |
|       | slot, so a hit on the victim way one |          | is taken. The first replay writes the    |                                  |
|       | cycle later returned the wrong line. |          | tag at edge 5 and the data at edge 7 of  |                                  |
|       |                                      |          | its own access (7.2 Lookup, 7.3 Fill,    |                                  |
|       |                                      |          | replay and install).                     |                                  |
+-------+--------------------------------------+----------+------------------------------------------+----------------------------------+
| SR-3  | A miss without a fill-buffer entry   | serious  | A freed entry is reserved for the oldest | ``+test=starve``, message model, |
|       | could wait forever, because a freed  |          | waiter without one, and a lookup that is | reference model tests            |
|       | entry was not reserved and new       |          | not a replay never takes a reserved      |                                  |
|       | misses took it first.                |          | entry (7.4 Waiters without an entry).    |                                  |
+-------+--------------------------------------+----------+------------------------------------------+----------------------------------+
| SR-4  | ``presetn`` asserted asynchronously  | serious  | The synchronous resets are asserted and  | ``+test=apb_reset``,             |
|       | into synchronous-reset flip-flops    |          | released on a clock edge. The bridge     | clock-domain crossing check of   |
|       | could fall inside the setup window   |          | payload has no reset and is loaded only  | sign-off                         |
|       | of some bits of a register and not   |          | while its handshake is idle (3.2         |                                  |
|       | others, and so corrupt core          |          | Resets).                                 |                                  |
|       | registers through the bridge.        |          |                                          |                                  |
+-------+--------------------------------------+----------+------------------------------------------+----------------------------------+

Note that the fault of SR-4 is a race between a reset edge and the setup
window of a register's flip-flops. A zero-delay RTL simulation cannot show
it, so ``+test=apb_reset`` checks only the specified outcome of an APB reset
alone, and the crossing check of sign-off checks the structure.

4 State of the covering runs
============================

The state of every run and check named above is given below. A finding
counts as closed only when every run that covers it has passed.

+--------------------------------------------------+--------------------------------+------------------------------+
| Run or check                                     | Kind                           | State                        |
+==================================================+================================+==============================+
| ``+test=workload``, ``+test=miss +seed=1``,      | runs of the top-level          | run in CI, all pass          |
| ``+test=watermark``, ``+test=release``,          | testbench ``mcc_tb``           |                              |
| ``+test=axi_error``, ``+test=core_reset,         |                                |                              |
| core_reset_traffic,core_reset_first``,           |                                |                              |
| ``+test=apb_reset``, ``+test=registers,          |                                |                              |
| control_reset``, ``+test=victim``,               |                                |                              |
| ``+test=starve``,                                |                                |                              |
| ``+test=random +seed=2``, ``+test=random         |                                |                              |
| +seed=3``                                        |                                |                              |
+--------------------------------------------------+--------------------------------+------------------------------+
| message model and cycle model (``make model``)   | Murphi, outside CI             | run, no error, liveness      |
|                                                  |                                | proved                       |
+--------------------------------------------------+--------------------------------+------------------------------+
| reference model tests                            | pytest and ``model/mcc_ref.py  | run in CI, all pass          |
|                                                  | --selftest``                   |                              |
+--------------------------------------------------+--------------------------------+------------------------------+
| CI floorplan check                               | ``scripts/check_floorplan.py`` | run in CI on the placed      |
|                                                  |                                | bank, passes                 |
+--------------------------------------------------+--------------------------------+------------------------------+
| clock-domain crossing check                      | sign-off                       | passed on the routed bank    |
|                                                  |                                | and arbiter (run R11) and on |
|                                                  |                                | the top (run R10)            |
+--------------------------------------------------+--------------------------------+------------------------------+
| insertion-delay and skew script                  | ``make check-clock-levels``,   | passes on the final views of |
|                                                  | flat                           | R15 and of the release run   |
|                                                  |                                | R17: 505.4 ps and 69.7 ps at |
|                                                  |                                | SS, 308.9 ps and 61.5 ps at  |
|                                                  |                                | FF; on release 2.0 (R22):    |
|                                                  |                                | 504.4 ps and 60.8 ps at SS,  |
|                                                  |                                | 306.7 ps and 51.9 ps at FF;  |
|                                                  |                                | on release 3.0 (R28): 513.8  |
|                                                  |                                | ps and 81.2 ps at SS, 311.5  |
|                                                  |                                | ps and 63.1 ps at FF         |
+--------------------------------------------------+--------------------------------+------------------------------+
| flat timing script                               | ``make check-flat-timing``,    | passes on the sign-off       |
|                                                  | ``check-flat-timing-flow``     | command's outputs of R15 and |
|                                                  |                                | R17, of R22 (release 2.0)    |
|                                                  |                                | and of R28 (release 3.0):    |
|                                                  |                                | every bus and the            |
|                                                  |                                | whole design meet setup,     |
|                                                  |                                | hold and slew at SS and FF   |
+--------------------------------------------------+--------------------------------+------------------------------+
| four-state reset simulation                      | ``make check-reset-xprop``,    | run in CI, passes            |
|                                                  | Icarus                         |                              |
+--------------------------------------------------+--------------------------------+------------------------------+
| spare cell check                                 | ``make check-spares``,         | bank through placement in    |
|                                                  | ``scripts/check_spares.py``    | CI; every level's final DEF  |
|                                                  |                                | in R22 (the top failed at    |
|                                                  |                                | 50 um, passes at the 60 um   |
|                                                  |                                | of the specification) and in |
|                                                  |                                | R23; every level's final DEF |
|                                                  |                                | in R28 at release 3.0's      |
|                                                  |                                | reach, x plus y (bank 19.1,  |
|                                                  |                                | arbiter 13.7 of 22 um, top   |
|                                                  |                                | 38.4 of 52 um)               |
+--------------------------------------------------+--------------------------------+------------------------------+
| utilization at floorplan                         | ``make check-utilization``,    | run in CI on both            |
|                                                  | ``check-utilization-bad``      | partitions' floorplans:      |
|                                                  |                                | bank 53.1%, arbiter 58.0%;   |
|                                                  |                                | fails on release 2.0's       |
|                                                  |                                | arbiter core (56.4%)         |
+--------------------------------------------------+--------------------------------+------------------------------+
| ``control_reset`` on release 1.1's RTL           | ``make eco-test-first``        | run in CI, fails there as it |
|                                                  |                                | must                         |
+--------------------------------------------------+--------------------------------+------------------------------+

5 Changes of release 2.0
========================

Release 2.0 adds no finding. Its RTL is release 1.2's, with the change of
``CONTROL``'s reset value in the sources, and every level is laid out
again with spare cells (specification, section 13.2). The rows above that
name a layout run refer to the release run R22 where they give R22, and
the spare cell check is new. The ``watermark`` test now holds a gated hit
to the 12 cycles of the interface specification (section 4.1), and the
design answers in 10.

6 Changes of release 3.0
========================

Release 3.0 adds no finding. Its RTL and bench are release 2.0's, and
every level is laid out again with the arbiter's core narrowed to the
requirements' 58% (specification, sections 10.2 and 13.3). Its release run
R28 gave SIGNOFF PASS at every level (run record R24 to R28); the rows
above that name a layout run refer to release 2.0 unless they name R24 or
R28.
``check_floorplan.py`` now judges both partitions' utilization at
floorplan, in CI on the floorplan databases, and fails on the arbiter's
release 2.0 core (56.4%). The flat clock check's exemption of tied spare
flip-flops has a bad input (``check-clock-spares-bad``, run in R28 on
release 3.0's final views, where it failed on both bad cases as it must),
and the spare check measures its reach in x plus y against limits derived
by ``make spare-reach``. The top's timing ECO repairs hold to a 5 ps margin
at each corner alone and keeps its hold buffers off nets with less than
100 ps of setup slack at SS; the top's sign-off read +0.0076 ns of hold in
R28, where release 2.0 read +0.0017 ns.
