=================================================
R05 First clock tree, routing and GDS of mcc_arb
=================================================

1 Run
=====

The arbiter partition was taken from placement to GDS with ``make cts-arb
grt-arb route-arb final-arb`` in a build folder of its own, with 4 threads
for each OpenROAD stage. The tree was built by ``flow/cts.tcl`` as for the
bank, without SRAMs. Repair after the tree read the slow (SS) and fast (FF)
Liberty in one session, with setup repaired at 20 ps of margin and hold at
10 ps, and then hold again in the shift mode.

The figures of every stage are listed in the table below. Setup is at the
slow corner, hold at the fast corner, and insertion is the mean latency
from the ``clk`` port with its driving cell.

==============  ==========  =========  =========  ========  =====  ==============  ========
Stage           WNS (ns)    TNS (ns)   Hold (ns)  Overflow  DRC    Insertion (ps)  Time (s)
==============  ==========  =========  =========  ========  =====  ==============  ========
placement       +0.0028     0          \-         \-        \-     \-              168
clock tree      +0.0221     0          +0.0102    \-        \-     153 (13.7)      145
global route    +0.0100     0          +0.0111    0         \-     160 (18.7)      601
detailed route  \-          \-         \-         \-        0      \-              5,259
final, RCX      +0.0100     0          +0.0105    \-        \-     146 (16.3)      70
==============  ==========  =========  =========  ========  =====  ==============  ========

The skew is given in parentheses. Every register is 4 LVT buffers deep in
the tree. At the fast corner the registers see 82 to 95 ps with the
extracted wires.
Standard-cell area is 2,807 um2 at 64% of the core. The worst path at the
end is a bank's ``init_done`` input into the credit counter, 10 ps inside
the 650 ps boundary budget.

Detailed routing took 88 minutes, most of it in the first two passes
(8,519 and 1,259 markers), and was clean after the sixth.

2 Sign-off
==========

``signoff run signoff/mcc_arb.toml`` on this build ended in SIGNOFF FAIL,
with 18 checks passed, among them slack (30 items), clocks, corners,
constrained, sdc, exceptions, routing, drc, lvs, equiv, grid, placement and
crossings. Its own figures agree with the flow's final report within 3 ps:

.. code-block:: text

   setup_slack_ns=0.012558 hold_slack_ns=0.008838 clock_latency_ns=0.1463
   clock_skew_ns=0.0163 port_skew_ns=0.0087 clock_slew_ps=15.9
   router_violations=0 drc_violations=0 drc_stock_markers=13312

The failing checks are listed in the table below, with their report lines
after it.

============  ==============================================================
Check         Cause
============  ==============================================================
electrical    ``scan_en`` drives all 2,899 scan flops from its port buffer
structure     ``scan_mode`` is read by no logic and has no ``[[allow]]`` entry
bench         the configuration names no model for the SRAMs of the top's
              bench, so it does not build
gatesim       as bench
mutants       as bench
coverage      as bench
power         as bench, so there is no activity
ir            as power
record        ``runs/signoff.csv`` has no row for ``mcc_arb`` yet
============  ==============================================================

.. code-block:: text

   fail slew/func/SS: 2900 pins over; worst g_bank[1].u_replay_queue.buffer[1][3]_reg/SE
        34.29 ns (at most 0.32)   (the same at TT and FF, and in the shift mode)
   fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": scan_mode
   error run: the bench does not build: %Error-MODMISSING: rtl/bank/mcc_sram_tag.sv:14:5:
        Cannot find file containing module: 'fakeram7_64x28'
   error run: runs/signoff.csv has no row for mcc_arb: run once with --record, and commit it

The enable net was left unbuffered because repair_design skips a net that
is under case analysis, and both mode files hold ``scan_en``. Lifting the
case analysis for one repair_design call on the placed arbiter inserted
136 buffers and removed the violation. ``flow/cts.tcl`` now does this
ahead of the tree. The routed databases of this run predate that change.
The tree and global routing were built again with it, and the fault is
gone there; detailed routing was not run again. The rebuilt stages gave
the following figures.

==============  ==========  =========  =========  ========  ==============
Stage           WNS (ns)    TNS (ns)   Hold (ns)  Overflow  Scan buffers
==============  ==========  =========  =========  ========  ==============
clock tree      +0.0204     0          +0.0106    \-        136
global route    +0.0100     0          +0.0103    0         136
==============  ==========  =========  =========  ========  ==============

3 Abstract
==========

The views were written from ``final.odb`` of this run, one corner a
session, from the mode file without the port drivers, with extracted
parasitics. Each states the latency from the ``clk`` pin to the registers
as ``min_clock_tree_path`` and ``max_clock_tree_path`` (slow: 95.7 and
109.5 ps on the rising edge), and the latency report beside it reads:

.. code-block:: text

   # mcc_arb slow clock latency from the clk pin, source final
   registers    2899     98.2    102.7    106.3      8.1
   # mcc_arb fast clock latency from the clk pin, source final
   registers    2899     58.6     61.2     63.2      4.6

The sign-off run, which drives ``clk`` through the mode file's BUFx4, reads
146 ps at the slow corner, so the port's slew and driver account for 44 ps.
The top's trunk will give the pin a slew between the two.

4 Not checked
=============

IR drop and power were not judged, because the bench did not build. The
latency stated by the abstract has not been compared with the top's trunk,
and the rebuilt tree has not been routed in detail.
