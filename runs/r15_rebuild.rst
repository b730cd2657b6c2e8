=======================================================
R15 Every level rebuilt from synthesis on a new machine
=======================================================

1 Run
=====

The build machine of R14 was shut down and replaced, and its build folder
was lost with it. Every level was therefore built again from synthesis in
an empty build folder: the partitions from a checkout of commit
``fc0e87c``, the top from ``b26e7bc``, whose changes since ``fc0e87c``
reach only the top's ECO script and the thread settings. The bank's router
and ECO ran on 8 threads, the arbiter's on 6 and the top's on 8, as in
R11 and R13.

The top's first start was given ``THREADS=8`` on the command line. Its
make then took the arbiter's route stage for changed, since that stage's
hash holds its thread count (6), and began routing the arbiter again after
the top's placement. It was stopped before the stage wrote its database.
The arbiter's route hash was set back to its content of 6 threads, and the
thread count of the router and the ECO is now pinned per level in the
Makefile (``ROUTE_THREADS_mcc_bank`` 8, ``ROUTE_THREADS_mcc_arb`` 6,
``ROUTE_THREADS_mcc_top`` 8), so that one ``THREADS`` for the whole build
no longer changes a level's layout. The top was restarted from its clock
tree on the same placement.

2 Partitions
============

Both partitions came out with the figures of R11 at every stage that R11
recorded. Their sign-off runs, from a checkout of ``018a431`` with the
build folder inside the project root, gave SIGNOFF PASS with the figures
of ``runs/signoff.csv`` unchanged.

============  ==================  ==========  ==========  =========
Level         Stage               Setup (ns)  Hold (ns)   Time (s)
============  ==================  ==========  ==========  =========
``mcc_bank``  global route        +0.0018     +0.0082     547
``mcc_bank``  ECO, one round      +0.0005     +0.0069     1,430
``mcc_bank``  sign-off            +0.000464   +0.006863   about 960
``mcc_arb``   route               \-          \-          1,826
``mcc_arb``   final               +0.0072     +0.0101     39
``mcc_arb``   sign-off            +0.007807   +0.009893   about 620
============  ==================  ==========  ==========  =========

The sign-off verdicts read::

    SIGNOFF PASS mcc_arb: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mcc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

3 Top
=====

The top's stages up to detailed routing gave the figures of R13 to the
last digit.

=================  =========  =========  =========  ========
Stage              WNS (ns)   TNS (ns)   Hold (ns)  Time (s)
=================  =========  =========  =========  ========
placement          +0.0194    0          \-         1,168
clock tree         +0.0344    0          +0.0083    390
global route       +0.0208    0          +0.0080    227
detailed route     +0.0471    0          -0.0137    4,013
ECO, one round     +0.0032    0          +0.0042    2,789
final              +0.0032    0          +0.0149    94
=================  =========  =========  =========  ========

The detailed router ended with no violation (67 minutes against R13's 85,
on a machine that ran nothing else at the time). The ECO met every limit in
its first round, which now holds the midway slew buffer of R14: the session
with both corners found the one slew miss of R13 (``wire11908/A``) and put
a ``BUFx4f`` at x 173.28, y 178.125 in the north strip, halfway along
229.1 um of route guides. The round changed 1,529 cells, routed 2,603 nets
again with none left open, and took 2,789 s, of which 40 minutes were
detailed routing. Its checks after routing and extraction, each corner
timed alone, read as follows (ns).

=========  ========  ========  =========================
Corner     Setup     Hold      Slew, capacitance, fanout
=========  ========  ========  =========================
slow       +0.0032   +0.0361   0
typical    +0.1630   +0.0213   0
fast       +0.2418   +0.0042   0
=========  ========  ========  =========================

These are the figures of R14, reached in one round where R13 and R14 took
two. The final stage's insertion figures, with extracted parasitics, are
listed below (ps); a partition's row counts its clock pin and the latency
that its view states.

===============  ===============  =======  ===============  =======
Sinks            SS min to max    SS skew  FF min to max    FF skew
===============  ===============  =======  ===============  =======
top ``clk``      436.2 to 492.3   56.1     247.6 to 298.4   50.8
top ``pclk``     89.7 to 93.9     4.3      52.4 to 56.2     3.8
both levels      436.2 to 502.1   66.0     247.6 to 308.0   60.4
===============  ===============  =======  ===============  =======

4 Checks across both levels
===========================

``make check-clock-levels check-flat-timing-flow`` on the final netlists
and the flow's extraction of every level:

* clock: pass at SS (``clk`` at most 505.4 ps, skew 69.7 ps; ``pclk`` 93.8
  ps, 4.2 ps) and at FF (308.9 ps, 61.5 ps; 56.2 ps, 3.8 ps);
* timing: pass in modes ``func`` and ``shift`` at SS and FF, none of the
  32 buses failing. The whole design reads +0.0022 ns of setup and +0.0370
  ns of hold at SS and +0.2458 ns and +0.0069 ns at FF in ``func``, and
  +0.7439 ns and +0.8965 ns of setup in ``shift``, with no slew,
  capacitance or fanout violation. The bus plan, section 9.1, lists every
  bus.

``make check-flat-timing`` then read the sign-off command's netlists and
extraction of every level, the partitions' from their completed sign-off
runs and the top's from its sign-off run below, once that run had written
them. It passed in both modes at both corners with the same figures, and
its pending row was removed.

5 Hand-off views
================

``make handoff`` built the top's GDS with both partitions merged, its LEF,
Liberty at the slow, typical and fast corners, its netlist and SPEF and the
SDC of both modes, and for each partition its netlist, SPEF, LEF, Liberty
per corner and its constraints, in about seven minutes, from the final
databases of this run. The views are not committed.

6 The top's sign-off
====================

The top's full sign-off ran from a checkout of ``b26e7bc`` with the build
folder inside the project root, and took 57 minutes::

    SIGNOFF FAIL mcc_top (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults, record

Every check but the layout rules passed, among them ``slack`` (setup
+0.002189 ns, hold +0.01494 ns, the worst over the sign-off command's
corners and modes), ``electrical``, ``levels`` (2 of 2 partitions),
``goals``, ``lvs``, ``ir`` and ``routing``. The layout rules check failed
on one rule::

    fail rule/M4.W.3: 706 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (100.30, 56.45) in mcc_top, (100.61, 56.45) in mcc_top, (99.89, 56.83) in mcc_top and 703 more; stock blocks have none
    note: the deck ran on 190 of the die's 946 windows; --seed draws others

Every one of the 706 markers lies inside the outline of a tag SRAM
(``fakeram7_64x28``, 14.63 x 6.0 um, at y 55.25 to 61.25 in each bank
instance), each marker an edge 96 nm long of an M4 shape. The SRAMs have
no layout: they are empty cells in the partitions' GDS. The bank's own run
notes that it takes such black boxes as their LEF pins, and found no
marker of this rule; the top's run gave no such note and read the empty
cells, so the bank's M4 wires that end on the SRAMs' pins stand alone
there. This is the likely cause; it was found from the markers' places and
was not tried. The mend planned is to write the SRAMs' LEF pin shapes into
the partitions' GDS, then to build the bank's and the top's GDS and sign
both off again. The row stands in ``signoff/pending`` as
``mcc_top:drc``. The run's figures were not recorded in
``runs/signoff.csv``, since the run did not pass; its power figure, 129.7
mW on the workload, is read against the 8.8 mW of R10 in the next run.

The project's other checks ran on the final netlists of this run:
``check-scan`` (every chain of every level traced and shifted, pass),
``check-reset-xprop`` (pass), and ``check-floorplan`` (0 failures).
``check-bad`` stopped in this build folder at its flat-timing bad cases,
which need the placed views that ``make check-flat-timing-placed`` writes
and this build had not made (``FAIL run check-flat-timing-placed first``);
the scan, reset and clock bad cases before it were rejected as intended.
The views are now written by a target of their own, ``make
flat-placed-views``, which ``make signoff`` runs before the bad cases,
since the placed check's own verdict fails on the placed levels'
unbuffered scan and fill nets. With it, ``check-flat-timing-bad`` rejected
all five of its cases in this build.
