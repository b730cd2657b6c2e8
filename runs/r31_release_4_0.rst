=====================================================================
R31 and R32 Release 4.0: the APB bridge's answer in reset, a new top
=====================================================================

1 The change
============

An APB write cut by a short pulse on ``rst_n`` could end with ``pslverr``
after the core had performed it. The APB slave launches a request while
its two-flop copy of the partition reset register (``core_running_sync``)
is high, and that copy lags the core by up to two ``pclk`` periods. After
a pulse shorter than the lag the slave launched the request at the end of
the setup phase, the core, already out of reset, saw the request rise as
new and performed it, and the slave then saw the late reset status with
no acknowledge yet across and ended the access with ``pslverr``. The core
had refused only a request that was already high when its reset ended.

The fix leaves the outcome of a launched access to the core alone
(``mcc_config``): during a core reset the acknowledge follows the request
with the error set, a request seen in the reset is marked as answered, and
a request that is high when the reset ends is not taken as new. The error
changes only while the acknowledge is low. The APB slave no longer ends a
launched access on the reset status; it still refuses an access before
launch while the status is low, which sends nothing to the core. No
outcome depends on the clock ratio. ``ID`` reads 0x4D43_4303.

The bench's test ``core_reset_cut`` was written from the interface
specification (sections 4.2 and 5.1) by another author than the fix. It
sweeps 507 writes of ``CONTROL``, ``RELEASE`` and an address register cut
by pulses of 0.1, 0.5, 1, 2, 3 and 5 ns that start at 28 points of the
setup phase, plus three writes under a 200 ns reset, and checks each
outcome against the register read back after the reset (``RELEASE_BUSY``
for ``RELEASE``) and an 8-cycle bound on the access. Verilator runs of the
test alone:

=====================================  ===========  ============  ====================
RTL                                    ``pslverr``  no pslverr    disagree with core
=====================================  ===========  ============  ====================
``109696b`` (release 3.1's function)   303          204           112
``4897846`` (the fix)                  190          317           0
=====================================  ===========  ============  ====================

On ``109696b`` the run ends with::

  BENCH FAIL 112 of 507 writes cut by rst_n ended with an outcome that the
  core disagrees with, first: RELEASE write of 0x00000006 with its setup
  edge at 10348.700 ns, rst_n low from 5.960 ns after that edge for 0.10 ns
  (0.272 ns after a clk edge, rising 3.940 ns before the launch edge):
  pslverr 1 after 3 access cycles, ended with pslverr, yet RELEASE_BUSY
  reads 1

The 112 were 38 ``CONTROL``, 38 ``RELEASE`` and 36 address-register
writes, at every pulse width, each with the pulse ending 1.8 to 3.9 ns
before the launch edge; with ``+period_ns`` 1.105, 1.118 and 1.0 it
failed as well (99, 104 and 102). On the fix the test passes, alone and in
the bench's run ``+test=core_reset,core_reset_traffic,core_reset_first,core_reset_cut``
(141,142 cycles, 7.6 s). A thirteenth bench run line for the test failed
the sign-off's ``design`` check (``bench/runs: 13 runs (at most 12)``) in a
CI run of ``c82a742``; ``cb0a895`` moves the test into the ``core_reset``
line.

2 R31, the release run
======================

R31 is ``make -j3 signoff SIGNOFF_FLAGS=--release`` in a build folder
under ``/var/cache`` that began empty. Its partitions were built there
first by ``make -j3 final-bank final-arb`` of ``b548932`` (16:39 to 17:43
UTC), whose partition inputs equal those of release 4.0; the checkout was
then moved to ``c82a742`` and the make began at 17:43:21 UTC. At 19:50,
before the top's sign-off run read it, the checkout took ``cb0a895``,
which changes only the bench's run list in ``designs/mcc_top.json`` and
the test plan. The top's synthesis had hashed ``c82a742``'s file, so a
later make in this folder synthesizes the top again.

The partitions' stage reports give R28's figures at every stage (setup at
SS, hold at FF, ns), so their layout is release 3.0's:

============  ============  ==================  ==================
Level         Stage         R28                 R31
============  ============  ==================  ==================
``mcc_bank``  placement     -0.0036             -0.0036
``mcc_bank``  clock tree    +0.0017 / +0.0091   +0.0017 / +0.0091
``mcc_bank``  global route  -0.0059 / +0.0091   -0.0059 / +0.0091
``mcc_bank``  final         +0.0018 / +0.0079   +0.0018 / +0.0079
``mcc_arb``   placement     +0.0014             +0.0014
``mcc_arb``   clock tree    +0.0216 / +0.0085   +0.0216 / +0.0085
``mcc_arb``   global route  +0.0101 / +0.0092   +0.0101 / +0.0092
``mcc_arb``   final         +0.0061 / +0.0094   +0.0061 / +0.0094
============  ============  ==================  ==================

Both partitions passed sign-off with the release bars::

  SIGNOFF PASS mcc_arb: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS mcc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top is laid out again from its new synthesis (16,794 cells, 15,217
logic cells; release 3.1's patched synthesis had 16,796). Its stages
against release 3.0's (R28):

============  ==================  ==================  ============
Stage         R28                 R31                 R31 time (s)
============  ==================  ==================  ============
placement     +0.0137             +0.0188             1,648
clock tree    +0.0295 / +0.0066   +0.0301 / +0.0077   549
global route  +0.0208 / +0.0080   +0.0124 / +0.0078   443
timing ECO    +0.0203 / +0.0076   +0.0107 / +0.0144   5,499
final         +0.0203 / -0.0065   +0.0107 / +0.0144   178
============  ==================  ==================  ============

The clock tree stage put 1,999 hold buffers. Global routing ends with no
overflow and 423,360 um of wire. The detailed router took 4,395 s and
reached 0 violations; the stage times are long because R32 (section 3)
shared the machine until 19:07 and CI until 20:05.

The timing ECO took two rounds (R28's took one, with 542 cells). In the
first, the slow session buffered four slew misses and resized two cells,
and the fast session put 155 hold buffers; once routed, every corner met
setup and the hold margin (+0.0106 ns at SS, +0.0143 ns of hold at FF,
+0.0236 ns at TT), but each corner's check still found one slew miss::

  slew miss at fill_rep_b3_fill_data_1510244/A (1 of the net's loads):
  373.7 um of guides, buffer at (327.646, 179.01)

The second round buffered that net, and after routing every corner met
with no electrical miss (+0.0107 ns at SS, +0.0144 ns at FF). Each round's
routing of the whole die took 43 and 45 minutes. The ECO's figures after
routing are the ones given in the table.

The top's sign-off with the release bars read the final database at
21:41 UTC::

  SIGNOFF PASS mcc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with setup +0.0107 ns at SS and hold +0.0076 ns at FF, 129.65 mW,
381,358 um of wire and a static IR drop of 1.22% (estimates, as
before). Its ``record`` check passed against release 3.1's top figures.

The project's checks that ran inside the make passed, each with its bad
case: the scan shift through every chain (12 chains at the top, 3,580
flops in chain 10), the four-state reset simulation, the flat clock check
(511.4 ps and skew 68.6 ps at SS, 312.0 ps and 58.3 ps at FF) and the
spare check (600 spares and 200 tie cells at the top, all unused).

The make then failed. ``cb0a895`` had changed ``designs/mcc_top.json``,
which the top's synthesis hashes, after the synthesis had run, so the
sub-makes of the hand-off views and of the project's checks synthesized
the top again at 21:41:32 (a netlist byte-equal to the one CI's make of
``cb0a895`` wrote) and began its layout again over R31's placement
databases. The rebuild was stopped twice (21:52 in placement, 22:11 in
the floorplan); the sign-off run had read its netlist at 21:40:56, before
the second synthesis. The hand-off views, the top's floorplan and
utilization checks and the cell counts therefore did not run, and make
did not reach the flat timing check. The lesson for the next run is to
change no hashed input of a level while its make runs.

The flat timing check was run by hand in R31's build on the sign-off
outputs (``make check-flat-timing``, 22:33 to 22:40 UTC, exit status 2).
It passes at SS in both modes (whole design +0.0107 ns of setup and
+0.0137 ns of hold in ``func``, no bus failing of 34) and fails at FF in
both modes::

  FAIL bus lane W0 u_bank0 hold slack -0.0104 ns
  FAIL bus lane W1 u_bank0 hold slack -0.0124 ns
  FAIL worst flat slack setup 0.2599 ns, hold -0.0124 ns

The worst path runs from ``u_bank0/line_q[29]_reg`` to
``pipe0_rsp_data[29]_reg``. The lanes from the other banks keep +0.0604
ns or more. The top's ECO repaired hold to its margin on the partitions'
fast timing views (worst +0.0144 ns at FF after routing), and the flat
check, on the bank's own netlist and extraction, reads less on these
paths; the top's own slack on them was not read. In release 3.0
the same lanes read +0.0030 ns flat against +0.0076 ns at the top's
sign-off. A hold margin on the lane endpoints of ``u_bank0`` in the top's
timing ECO, taken from the flat check, is the likely repair; it has not
been tried. The miss stands in ``signoff/pending``.

3 R32, a clean run stopped
==========================

R32 was the same make of ``c82a742`` from a clean clone and an empty build
folder, begun at 17:45 UTC beside R31. It was stopped at 19:07 UTC, in the
partitions' timing ECO, to leave the machine to R31's top. Its partitions'
stage reports up to global routing equal R31's, and the bank's routed
database is byte-equal to R31's; the arbiter's is not (its stage reports
agree), and the cause was not traced. No clean run of release 4.0 from an
empty build folder has ended.

4 Not run
=========

- The hand-off views, the new top's floorplan and utilization checks and
  the cell counts (section 2).

- A ``--record`` run of the new top: ``runs/signoff.csv`` keeps release
  3.1's top figures, against which R31's ``record`` check passed within
  its 2%.
- Further ``drc`` draws of the new top: only the sign-off run's own sample
  was read.
- The bench at other clock ratios than 100 MHz against 900 MHz, apart
  from the periods named in section 1.
