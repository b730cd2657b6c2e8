================================================
R10 Sign-off of the top and the flat clock tree
================================================

1 Run
=====

The top of R09 and the partitions' views that it was built on were judged
by the full sign-off command, from a checkout of commit ``d14e959``, and
recorded in ``runs/signoff.csv``. No layout was changed for it. The
structure check first failed on 18 constant outputs and 11 unread inputs of
the interface, which are now listed under ``[[allow]]`` with their reasons
(single-beat 32-byte AXI reads, and an APB register file of whole words
that answers on ``PSEL``). The run's verdict is shown below.

::

   SIGNOFF OPEN mcc_top (not signed off): 26 passed; open: slack,
   electrical, levels; not applicable: frozen, antenna, rebuilt, faults,
   record

The results are listed below. Every check not named there passed, and the
run took 100 minutes, most of it in the layout rules check.

===========  ======  ==================================================================
Check        Result  Figure
===========  ======  ==================================================================
slack        miss    hold -0.0082 ns (SS), -0.0100 ns (FF) at 17 endpoints; setup +0.0504 ns
electrical   miss    76 pins over 0.32 ns of slew at SS, worst ``place3239/Y`` 0.363 ns
levels       miss    neither partition has a passing run of its own on this GDS
ir           pass    1.026% (bumps on a 50 um array, 8.8 mW on the workload, estimate)
drc          pass    0 violations in the 190 of 946 windows that the command drew, 100 minutes
lvs          pass    7 of 7 items
power        pass    8.823 mW at TT on the workload (partitions by their Liberty only)
===========  ======  ==================================================================

2 Hold at the ports
===================

The hold misses are on paths from input ports into the pipe stations and
the AXI read registers, and on two scan paths between neighbouring top
registers. The flow's final report gave ``axi_rid[3]`` +6.5 ps at FF and
sign-off gave -10.0 ps on the same path and parasitics. The port budgets
count from the register whose arrival is nearest the mean. Sign-off times
each corner in a session of its own and chooses that register for the
corner, while the flow, with both corners loaded, chooses one that is near
the mean at both. At FF the two references differ by 16.5 ps of early
arrival:

::

   flow      input external delay at 275.29 ps (reference register near both means)
   sign-off  input external delay at 258.70 ps (fill_data[219]_reg, early arrival)

The ECO also lost up to 15.5 ps on its own hold buffers once they were
routed. The top's ECO now repairs hold to 20 ps instead of 8 ps.

3 Slew on the fill bus
======================

The partitions' timing views carried no transition limit at their input
pins, so the top's repair never saw the long fill nets. The views now give
every input pin ``max_transition`` of 250 ps, the cells' 320 ps less a
margin for the partition's own wire to its input buffer. Timed with such
views, the same routed top shows 1,035 pins over that limit, all at
partition inputs, up to 665 ps at ``u_bank0/fill_data[238]``. The next
build of the top repairs against them.

4 Clock across both levels
==========================

The clock arrivals were measured on the flat design (``make
check-clock-levels``), with both levels' netlists linked and each
instance's SPEF read under its name, at each corner. The check fails skew
at the slow corner:

======  ================  ======  ========  ========  =========
Corner  Sinks             Count   Min (ps)  Max (ps)  Skew (ps)
======  ================  ======  ========  ========  =========
SS      top registers     3,587   421.4     488.1     66.7
SS      ``u_arb``         2,899   484.7     499.0     14.4
SS      ``u_bank0``       3,684   489.2     522.7     33.5
SS      ``u_bank1``       3,684   510.6     544.1     33.5
SS      ``u_bank2``       3,684   503.2     536.7     33.5
SS      ``u_bank3``       3,684   483.4     516.9     33.5
SS      all               21,222  421.4     544.1     122.8
FF      all               21,222  242.9     318.9     76.0
======  ================  ======  ========  ========  =========

The partitions' sinks lie 40 ps later than the top's tree expected. The
abstract stage extracted the partition but never read the result back into
the timer, so its latency reports, on which the top's tree is balanced,
and its timing views had no wire on any net:

::

   after extract_parasitics   Found 24877 unannotated drivers.
                              bank sinks 119.3 to 143.7 ps (as the latency report)
   after write_spef, read_spef  bank sinks 155.9 to 189.5 ps

The abstract stage now reads its extraction back. The check of R09, which
added a partition's own insertion to the top's arrival at its clock pin,
counted the partition's port driver as well and gave 142 ps. It has been
replaced by the flat measurement above.

5 Bank IR drop
==============

The bank's drop at its tag SRAMs (1.27% on ``VDD``, 1.33% on ``VSS`` in
R07) was traced by redrawing the grid on the bank's routed layout and
repeating the sign-off IR analysis. The SRAMs' current came up two M5
straps of 0.12 um each, and the feed points stood 10.8 um apart along the
M6 pins.

=============================================================  =========  =========
Grid                                                           VDD (%)    VSS (%)
=============================================================  =========  =========
R07 grid                                                       1.270      1.330
top's M7 straps every 5.4 um over the banks                    1.046      1.165
the same, with M5 straps of 0.312 um every 2.7 um on the tags  0.710      0.528
=============================================================  =========  =========

Both changes are in the flow, and the bank is rebuilt with them in R11.
The figures rest on the SRAMs' Liberty power and are estimates.

6 Not checked
=============

The flat clock check reads the flow's final views, not the sign-off
command's own extraction. The hand-off views of the top were not built,
because the top is to be rebuilt.
