====================================================================
R33 Release 4.0: hold views of the partitions in the top's timing ECO
====================================================================

1 The cause of R31's flat hold miss
===================================

In run R31 the flat timing check missed hold at FF on the return lanes W0
and W1 from ``u_bank0`` (-0.0124 ns, ``u_bank0/line_q[29]_reg`` to
``pipe1_rsp_data[29]_reg``), where the top's sign-off, on the partitions'
timing views, read +0.0076 ns. The same path, timed in R31's build on the
sign-off's top database and parasitics with the bank's fast timing view,
reads +0.0204 ns: the view's arc from ``clk`` to ``lane_w1_out[29]`` gives
210.1 ps at the top's load (falling, with the top's 0.95 early derate),
where the bank's own netlist takes 177.4 ps from its ``clk`` pin (102.1 ps
of its clock tree and 75.3 ps from the register through an inverter, an
``AO21`` and the output buffer).

OpenSTA's ``write_timing_model`` gives each arc one delay: the longest path
to the pin, with the late derate. In the bank's session at FF that is
231.1 ps (falling) from a lane select register, while ``line_q[29]``
reaches the pin in 175.1 ps (184.3 ps with the early derate undone). Min
analysis at the top reads the same delay, so every output of a partition
reads late for hold, by the spread between its longest and shortest path
and by the two derates (about 10% of the arc). The top's timing ECO
repaired hold on those views, so it left the lanes short.

2 The change
============

``flow/hold_view.tcl`` writes a hold view of each partition at each corner
beside its timing view: the same Liberty file with each output arc's
``cell_rise`` and ``cell_fall`` table moved so that, with no load on the
pin, it gives the shortest path (from the registers for a clock-to-output
arc, from the related input for a lane's combinational arc), with the
partition's early derate undone. It reads the timer's arrivals at each
output by tag, in the timing view's own session set-up and extraction, and
takes 37 s a view. The top's timing ECO reads the timing view with
``read_liberty -max`` and the hold view with ``-min``; sign-off and the
hand-off read only the timing views.

Timed on R31's routed top at FF with the hold views, the path of section 1
reads -0.0132 ns, 0.8 ps below the flat check's -0.0124 ns, and 58
endpoints read below zero. Moving each table by the difference of the
longest and shortest path instead, which is ``write_timing_model``'s own
load model, read the path at about -0.024 ns: that model counts the
partition's own output wire out of the driver's load.

3 R33, the release run
======================

R33 is ``make -j3 signoff SIGNOFF_FLAGS=--release`` of ``f50b000`` in R31's
build folder, begun at 00:18:34 UTC on 2026-12-25. It did not begin empty:
the partitions' layouts and the top's databases up to detailed routing are
R31's. The stopped rebuild at the end of R31 had written the top's
synthesis, floorplan and grid databases again with equal content (their
SHA-256 sums equal those in the next stages' hash files); their
modification times were set again in stage order by hand before the make,
so that make took the later stages as current. The make then began at the
hold views and the top's timing ECO.

The partitions' sign-off runs with the release bars passed again::

  SIGNOFF PASS mcc_arb: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS mcc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's timing ECO took two rounds and 6,602 s, beside the partitions'
sign-off runs:

============================  ===========  ===========  ===========
After routing                 SS setup     TT hold      FF hold
============================  ===========  ===========  ===========
R31, round 2 (timing views)   +0.0107      +0.0237      +0.0144
R33, round 1                  +0.0106      +0.0236      +0.0143
R33, round 2                  +0.0107      +0.0237      +0.0144
============================  ===========  ===========  ===========

In round 1 the slow session buffered four slew misses and resized two
cells, as in R31, and the fast session found 534 endpoints under the 16 ps
hold margin on the hold views and put 721 hold buffers (R31: 155). The
router took 727 changed cells and 1,301 nets in 47 minutes. Every corner
then met setup and the hold margin, and each still found the one slew miss
on ``fill_rep_b3_fill_data_1510244/A`` that R31's first round left; round 2
buffered it and routed in 41 minutes. The worst hold at FF and TT lies on
a path of the top's own (``prog_station_data_q[38]_reg`` to
``pipe2_rsp_data[252]_reg``), not on the lanes, and the ECO's figures
equal R31's.

The final stage took 147 s. Its per-corner reports (``make
final-report-check``) read setup +0.0107 ns at SS and hold +0.0137,
+0.0118 and +0.0076 ns at SS, TT and FF, on the timing views.

The top's sign-off with the release bars read the final database and
ended at 03:16 UTC::

  SIGNOFF PASS mcc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with setup +0.0107 ns at SS and hold +0.0076 ns at FF (on the partitions'
timing views), 129.69 mW, 381,629 um of wire, 3,334.8 um2 of cell area
(R31: 3,293.5) and a static IR drop of 1.22% (estimates, as before). Its
``record`` check passed against release 3.1's top figures. Its ``drc``
check read 190 of the die's 946 windows and took 3,249 s.

The project's checks of the make passed, each with its bad case: the scan
shift through every chain, the four-state reset simulation, the flat clock
check, the spare check, the floorplan and utilization checks of every
level (the top's channels 11.93 um, its chains 10 and 11 with 3,580 and 83
flops), the final reports and the ``drc`` window count. The hand-off views
were written (``build/handoff``). Cell counts (``make cell-counts``):

==========  =======  =======  =======  =====  =======  =====  ======  ==========
Level       synth    place    final    flops  buf/inv  taps   spares  SLVT final
==========  =======  =======  =======  =====  =======  =====  ======  ==========
mcc_bank    19,059   22,322   23,311   3,676  6,887    2,406  444     14.85%
mcc_arb     21,168   20,741   21,198   2,867  3,413    548    312     1.24%
mcc_top     16,794   20,938   24,697   3,669  11,563   7,998  600     0.07%
all         114,198  130,967  139,139                         2,688
==========  =======  =======  =======  =====  =======  =====  ======  ==========

The flat timing check on the sign-off's outputs (``make
check-flat-timing``, the make's last step) passed in both modes at both
corners, with no bus failing of 34. In ``func`` the whole design reads
+0.0107 ns of setup at SS and +0.0076 ns of hold at FF (from the input
``prog0_data[1]`` to ``prog_station_data_q[1]_reg``, a path of the top's
own). The lanes that R31 missed:

===================  ==========  ==========
FF hold (ns)         R31         R33
===================  ==========  ==========
lane W0 u_bank0      -0.0104     +0.0164
lane W1 u_bank0      -0.0124     +0.0171
lane E2 u_bank3      +0.0450     +0.0450
lane E3 u_bank3      +0.0395     +0.0395
===================  ==========  ==========

The flat clock check read 511.4 ps and skew 68.6 ps at SS, 312.0 ps and
58.3 ps at FF, as in R31. The make ended at 03:17:16 UTC with exit status
0, after 2 h 59 min.

4 The record
============

``signoff run signoff/mcc_top.toml --record`` read R33's outputs in a
folder of its own, from 03:22 to 04:28 UTC, beside CI, and ended with
SIGNOFF PASS (29 passed; the record check is not applicable while
recording). It renewed the top's rows of ``runs/signoff.csv``, which held
release 3.1's figures.

5 Not run
=========

- A clean run of release 4.0 from an empty build folder: R33 continued
  R31's build (section 3), and R32 was stopped.
- Further ``drc`` draws of the new top: only the sign-off run's own sample
  was read.
- Hold views of the top for the hand-off: the top's own timing models
  have the property of section 1, and the integration notes send hold
  across the macro's boundary to flat timing.
