=====================================
Tarnow-MCC protocol models
=====================================

1 Models
========

The ordering and replay rules of the cache are checked in two Murphi models
with rumur, ahead of the bank and arbiter RTL. The message model follows
requests, replays, reads and releases as messages between the pipes, the
arbiter, one bank and memory. The cycle model follows one bank's pipeline
from edge 4 to edge 8, one clock edge per step, with its tag and data SRAMs,
fill buffer and miss queue.

``make model`` runs ``model/Makefile``. It copies each model into
``build/model``, generates the checker with rumur, compiles it with
``cc -O2 -mcx16``, and runs it with 4 threads and a limit of 300 s. A run
fails on a violated invariant or assertion, an explicit error rule, a state
with no enabled rule, a violated liveness property, or a checker that does not
end in time. ``make -k model`` runs every model when one fails.

The models and their files are listed below.

==========================  =====================  ==================================================
Run                         File                   Size
==========================  =====================  ==================================================
``mcc_message``             ``mcc_message.m``      two fill entries, three lines
``mcc_message_one_entry``   ``mcc_message.m``      one fill entry, two lines (set by the Makefile)
``mcc_bank_cycle``          ``mcc_bank_cycle.m``   one fill entry, two miss-queue entries
==========================  =====================  ==================================================

2 Message model
===============

2.1 Scope
---------

Two pipes send requests into their own queues. A queue head passes the gate
when its slot's progress is final and no release of the slot runs, and is
granted when the bank's ready is high and no replay is queued. The bank
looks up its tags and fill buffer and answers, merges, takes a free entry or
waits without one. Reads go to memory, which answers the outstanding IDs in
any order and with OKAY or an error. Fills pulse the replays of their
waiters into the replay queue. Freed entries are reserved for the oldest
waiter without an entry. Firmware releases the slot and assigns it a new
picture, whose loop filter then reports progress. One core reset may happen
in any state.

A grant is taken by the bank in the step that makes it, and the release
walk is one step. Every message that its receiver does not expect stops the
run with an error: a response to a request that is not outstanding, a fill
for an entry without a read on that ID, a second read on one ID, a replay
for a miss-queue entry that waits for none, and a replay of an entry without
its line.

The sizes of both runs against the design are listed below.

=================================  ===============  =========================  ======
Parameter                          ``mcc_message``  ``mcc_message_one_entry``  Design
=================================  ===============  =========================  ======
Pipes                              2                2                          4
Outstanding requests per pipe      2                2                          16
Banks                              1                1                          4
Sets x ways                        1 x 1            1 x 1                      64 x 4
Lines (all in one set)             3                2                          any
Fill entries                       2                1                          6
Miss-queue entries                 4                4                          16
Ready low at free entries          1 or fewer       1 or fewer                 set by the RTL
Slots x picture versions           1 x 2            1 x 2                      16 x any
=================================  ===============  =========================  ======

The first run has reads out of order. The second is needed because a
reservation passes from one waiter without an entry to the next only when
two such waiters exist, which needs more miss-queue entries than the first
size can fill.

2.2 Checks
----------

The properties below are checked in every reachable state or transition.

==================  ==========================================================================
Kind                Property
==================  ==========================================================================
Ownership           one busy entry per line; an ID with a read outstanding belongs to a busy entry that has sent it
Data                every response carries the picture version that was current when the request passed the gate, unless the request waited for an error read
Data                a request passes the gate only on progress reported for the picture now in the slot
Data                no valid tag or filled entry holds a stale version or error data
Order               every passed request is held by exactly one miss-queue entry until it is answered, and is answered once
Order               a miss-queue entry is queued for replay at most once, and every reserved entry has a replay waiting
Order               no request waits without an entry while an entry is free
Liveness            from every reachable state a state can be reached in which no request is outstanding
==================  ==========================================================================

The core reset is limited to one per run, so a reset cannot meet the
liveness property on behalf of a stuck request. Every state before the reset
is also reachable after it.

2.3 Left out
------------

Timing is left to the cycle model. The allocator grants any eligible queue
head and the bank pulses waiters in any order, which includes oldest-first
and round-robin. There is one bank, so the limit of one grant per pipe and
cycle never applies. Credits, the APB slave, ``FILL_ERROR`` and
``ERROR_LINE`` are not modelled. With one way, pseudo-LRU has no choice.

3 Cycle model
=============

3.1 Scope
---------

One rule firing is one clock edge. Stage registers, SRAMs, the fill buffer
and the miss queue are read as they stand before the edge and written after
it, so each access sees what the RTL registers would hold. Every edge the
environment grants a lookup of any line, the head of the replay queue or
nothing. Walk steps take their cycles first. A fill may arrive at any edge
after its entry has been taken, and a release may start at any edge.

The sizes are listed below.

==================  =================================  ============================
Parameter           Model                              Design
==================  =================================  ============================
Sets x ways         1 x 2                              64 x 4
Lines               3 (2 in the released slot)         any
Fill entries        1                                  6
Miss-queue entries  2                                  16
Walk                read at cycle 0, write at cycle 3  read at 2k, write at 2k+3
Victim              invalid way, else either way       invalid way, else pseudo-LRU
==================  =================================  ============================

The walk starts at the edge after ``rel_active`` rises. With one set, walk
cycles 1 and 2 can carry other grants. At full size no walk cycle can. Walk
cycles 1 and 128 carry no step, and the allocator grants nothing else in
cycles 0 to 129, so the model allows more interleavings than the design.

3.2 Checks
----------

The properties below are checked.

==================  ==========================================================================
Kind                Property
==================  ==========================================================================
Data                every lookup and replay holds its own line in the line register at edge 8
Data                a valid tag points at its line's data, except between an install's tag write at edge 5 and its data write at edge 7
Data                at edge 6 no two ways hold one line
Data                when a release ends, no tag of the slot is valid
Ownership           one busy entry per line
Order               a replay grant names a miss-queue entry that has been pulsed, for an entry that holds its line
Order               no request waits without an entry while an entry is free
Liveness            from every reachable state a state can be reached in which the miss queue is empty
==================  ==========================================================================

3.3 Left out
------------

Error responses are covered by the message model. The core reset and the tag
clear, the arbiter's gate (lookups of the released slot are simply not
granted while ``rel_active`` is high) and the pseudo-LRU bits are left out.
A size of two fill entries and three miss-queue entries was tried and cut,
because its checker had explored 31.5 million states after 456 s without
finishing.

4 Results
=========

The last runs gave the figures below, with 4 threads. The first two rows
were run with the rules first written in the specification, which give the
counterexamples of sections 5.1 and 5.2 (with 4 threads the first one found
varies between runs). The specification then adopted the proposed rules,
and ``make model`` now checks them (``ERROR_ENTRY_SERVES_LOOKUP`` and
``PROGRESS_STORED_DURING_RELEASE`` false in ``mcc_message.m``).

====================================  ==========  ============  ======  =====================================
Run                                   States      Rules fired   Time    Result
====================================  ==========  ============  ======  =====================================
``mcc_message``, first rules          308         868           0 s     error, section 5.1
``mcc_message_one_entry``, first      580         1,828         0 s     error, section 5.1
``mcc_message``                       803,880     4,026,216     45 s    no error, liveness proved
``mcc_message_one_entry``             91,772      426,858       4 s     no error, liveness proved
``mcc_bank_cycle``                    230,659     662,431       15 s    no error, liveness proved
====================================  ==========  ============  ======  =====================================

Each model was also run with a property that should fail (a waiter
without an entry, a reservation passed on, ready low with a request
waiting, a lookup reading the old tag of a way being installed, a walk
write clearing a fresh install of another slot), and each of those was
reached. With replays held by a low ready, the liveness property fails, so
the check can find the deadlock that replays bypassing ready avoid.

5 Findings
==========

5.1 Error line served from the fill buffer
------------------------------------------

The Tarnow-MCC specification (section 7.2, outcome 2) lets a lookup take
its line from a filled entry, including one whose read returned an error.
The interface specification (section 4.1) states that such a line is not
cached and that a later request misses again. The shortest trace is:

1. Pipes 0 and 1 each queue a request of line A. Progress is final.
2. Pipe 0's request is granted, misses and takes entry 0, and the read is
   sent.
3. Memory answers with an error. Entry 0 is filled, marked not to install,
   and its waiter's replay is not yet pulsed.
4. Pipe 1's request is granted. It misses the tags, finds entry 0 filled and
   is answered with the error data, although it never waited for that read.

The proposed rule is that a lookup ignores an entry whose read returned an
error, so it misses and takes another entry or waits for one. With this rule
the model passes, and the specification (section 7.2) adopted it. The bench test requests one line from two pipes, answers
the first read with SLVERR, holds the first replay back and checks that the
second request causes a new read.

5.2 Progress stored during a release reopens the gate
-----------------------------------------------------

The interface specification (section 4.2) stores a progress write to a slot
during its release and holds the slot only until the release ends. The
shortest trace is:

1. A pipe queues a request of line A of slot s.
2. Firmware writes ``RELEASE`` for s. Progress is cleared.
3. The old picture's loop filter writes the progress of s, and the value is
   stored.
4. The walk ends, no entry of s remains and the release ends. The gate now
   holds the old picture's progress.
5. Firmware assigns s to a new picture, whose loop filter starts writing
   memory.
6. The queued request passes the gate on the old progress and reads a line
   that the new picture has not yet written.

The proposed rule is that a progress write to a slot is dropped while its
release runs. With this rule the model passes, and the specification
(section 6.2) and the interface specification (section 4.2) adopted it. Alternatively the interface
can require that no progress of the slot is written between the ``RELEASE``
write and the first report of the new picture. The bench test writes
progress during a release, reassigns the slot and checks that a request
waits for the new picture's first report.

5.3 Entry freed at the edge of a miss
-------------------------------------

The specification does not say whether a miss sees an entry freed at the
same edge. If the miss at edge 6 decides from the fill buffer as it stood
before the edge, the cycle model finds a request that is never answered:

1. Cycle 1: a lookup of line 1 is granted (edge 4).
2. Cycle 3: at edge 6 it misses and takes the only entry. The read is sent.
3. Cycles 4 to 6: the fill arrives, the replay is pulsed and then granted.
4. Cycle 8: a lookup of line 2 is granted, two cycles behind the replay.
5. Cycle 10: the replay reaches edge 8 and frees the entry. No request waits
   without an entry, so the entry becomes free. At the same edge the lookup
   of line 2 reaches edge 6, sees the entry still busy and waits without one.
6. No other entry is busy, so none will be freed, and the request of line 2
   waits forever.

In the design the same happens when all six entries are busy and one is
freed at the edge at which a seventh line misses. The model uses the rule of
section 6, item 7, and passes. The bench test places a miss to a new line
exactly two cycles behind the last replay of the only free entry.

5.4 Walk occupies every bank cycle
----------------------------------

With a walk read of set k in cycle 2k and its write in cycle 2k+3, the walk
steps fill cycles 0 to 129 except cycles 1 and 128, and the allocator grants
nothing else in those two cycles. Because walk steps have the first priority
(specification section 6.3), no lookup or replay is granted to any bank for
130 cycles per release. This is correct, but the
specification should state it, and the 14-cycle bound then holds only
because such a wait counts as a bank conflict. The cycle model also passes
when the walk begins at the edge after ``rel_active`` rises, so the wait of
step 2 of the release is not needed for the bank's tags.

6 Decisions
===========

The models rest on the rules below, which the specification does not state
and should take over.

1. The gate's result is evaluated every cycle until the entry is granted. A
   gate stage that passed before a release began is held, because the wait
   of step 2 of the release covers granted lookups only.
2. In one bank, replays go before new lookups, and walk steps go before
   both.
3. A miss-queue entry is freed at edge 8 of the replay that answers it, so
   ``rel_busy`` also covers replays waiting in the arbiter or in flight.
4. A fill entry is freed at edge 8 of its last replay. Its data register
   keeps the line afterwards, so a lookup that matched the filled entry at
   edge 6 still reads the line at its own edge 8. This needs at least one
   cycle between taking an entry and its fill.
5. Replay pulses are taken from the miss queue each cycle (a waiter of a
   filled entry that has not been pulsed), not from a list made at the fill,
   so a waiter that joins at the edge of the fill is pulsed too.
6. The install of the first replay is decided at its edge 5 from the entry's
   mark as it stands then. An entry taken while ``rel_active`` is high is
   marked when it is taken.
7. An entry freed at edge 8 goes to a miss that reaches edge 6 at the same
   edge and found no free entry, unless the entry is reserved for an older
   waiter (section 5.3).
8. The victim is chosen at the miss from the tags read at edge 5. Two entries
   can choose the same way, and the later install evicts the earlier line.
   No two ways then hold one line.
9. A replayed waiter without an entry keeps its miss-queue entry when its
   lookup merges or misses. When it hits or merges, its reservation passes
   on at edge 6.
10. Ready is low while the free miss-queue entries are no more than the
    lookups granted but not yet past edge 6.
11. Reservation pulses and waiter pulses share ``rpl_valid``, one pulse per
    cycle, and a reservation made in a cycle goes first.
