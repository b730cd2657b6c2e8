==============================
Tarnow-MCC integration notes
==============================

1 Design
========

Tarnow-MCC is delivered as one hard macro, ``mcc_top``, which contains the
arbiter partition ``u_arb`` and four instances of the bank partition
(``u_bank0`` to ``u_bank3``). It serves four reconstruction pipes, four
loop-filter progress ports, one AXI4 read master and one APB4 slave in ASAP7
at 900 MHz. The ports and registers are specified in the Tarnow-MCC interface
specification, and the buses inside the macro in the Tarnow-MCC bus plan.
The design is not signed off (section 9).

2 Deliverables
==============

The hand-off views and their present state are listed below. Timing views
cover the slow corner (SS, 0.63 V, 100 C) for setup and the fast corner for
hold, with the typical corner alongside.

=========================  ====================  ==============================  ==========================================================
View                       Level                 Built by                        State
=========================  ====================  ==============================  ==========================================================
GDS                        top with partitions   none yet                        not built, because no level has been routed yet
LEF                        ``mcc_bank``,         ``make abstract-bank``,         abstracts of the placed partitions
                           ``mcc_arb``           ``make abstract-arb``
LEF                        ``mcc_top``           none yet                        not built
Liberty, three corners     ``mcc_bank``,         ``make abstract-bank``,         from placement with ideal clocks and estimated wires,
                           ``mcc_arb``           ``make abstract-arb``           so they are estimates
Liberty                    ``mcc_top``           none yet                        not built
Netlist                    every level           ``make synth``                  synthesized, before scan insertion
Netlist after layout       every level           none yet                        not written, the placed netlists stay in the databases
SPEF                       every level           none yet                        not built, because nothing is routed or extracted
SDC, both modes            every level           ``constraints/``                source constraints, which read the sign-off command's
                                                                                 ``sdc.tcl`` for the clock arrival, so a stand-alone copy
                                                                                 for hand-off is still to be written
=========================  ====================  ==============================  ==========================================================

The SRAM macros have only a typical timing view. The bank constraints
derate them by 10% instead of 5%, and every figure that rests on them is an
estimate.

3 Die and pins
==============

The die of the current floorplan measures 422.784 x 216.810 um. The outline
follows the partition abstracts until it is frozen at RTL freeze. The macro
routes its signals on M2 to M7. M8 and M9 carry its power mesh and nothing
else.

The pins are placed as listed below. Coordinates are those of the current
floorplan, in um from the south-west corner.

=========  ==================================================  =======  ====================================================================
Side       Ports                                               Layer    Position
=========  ==================================================  =======  ====================================================================
west       ``pipe0_``, ``pipe1_``                              M4, M6   requests from y 1.2 to 52.1, responses from y 62.4 to 132.5
east       ``pipe2_``, ``pipe3_``                              M4, M6   as on the west edge
north      ``prog0_``, ``prog1_``                              M5       x 1.2 to 38.2
north      ``axi_``                                            M5       x 39.3 to 383.5
north      ``prog2_``, ``prog3_``                              M5       x 384.6 to 421.6
south      ``clk``, ``rst_n``, ``pclk``, ``presetn``           M5       ``clk`` at x 211.31, the others within 12 um of it
south      ``apb_``                                            M5       x 74.8 to 148.3, west of the arbiter
south      ``scan_en``, ``scan_mode``, ``scan_in``,            M5       x 274.0 to 347.8, east of the arbiter
           ``scan_out``
=========  ==================================================  =======  ====================================================================

Each response bit stands at the height of the lane bit that carries it out
of the end bank, with ``{valid, tag, data}`` from the top down. The pipe's
receiving register should face that band.

4 Supply
========

The macro has one supply domain, ``VDD`` and ``VSS``, without power
switches. The partitions have M1 and M2 rails and M5 and M6 straps. The top
adds M1 and M2 rails for its own cells, M7 straps (0.544 um wide, pitch
10.8 um) and an M8 and M9 mesh (1.6 um wide, pitch 21.6 um). The supply pins
are the M9 straps, and the chip's grid lands on them.

The specification's static IR-drop limit of 3% per rail is split into 1%
inside each partition and 2% in the top grid. The analysis takes 2.0 mW per
``fakeram_256x64`` and 0.4 mW per ``fakeram7_64x28``, 38.4 mW for the 32
macros. It assumes an ideal supply at the M9 pins, so the chip's own drop to
those pins comes on top. IR drop has not been analysed yet.

5 Clocks and resets
===================

The clocks and resets are listed below.

=============  =============================================================================
Port           Description
=============  =============================================================================
``clk``        core clock, 900 MHz (1.111 ns) in ``func`` and 100 MHz in ``shift``
``pclk``       APB clock, 100 MHz, asynchronous to ``clk``
``rst_n``      core reset, active low, asserted asynchronously, also the reset of the AXI port
``presetn``    APB reset, active low, asserted asynchronously
=============  =============================================================================

Each reset enters a synchronizer that asserts asynchronously and releases on
the second rising edge of its clock. The synchronous resets take its output
through one more flip-flop, and the partitions receive their reset through a
further register at the top. The handshake outputs (``req_ready``,
``rsp_valid``, the progress ``ready``, ``axi_arvalid``, ``axi_rready``,
``apb_pready`` and ``apb_pslverr``) fall in the cycle in which the reset pin
falls. After every core reset each bank clears its tags, and ``req_ready``
and the progress ``ready`` stay low until the clear has ended, at most 100
cycles after ``rst_n`` rises. The memory fabric must reset its end of the AXI
port with ``rst_n``, because no read may survive a core reset. A reset of
one domain alone is specified in the interface specification, section 5.

The APB bridge carries each access into the ``clk`` domain as a four-phase
request and acknowledge handshake through two-stage synchronizers, with its
payload held until the far side has seen the request. Its crossings are
bounded to one ``clk`` period (1.111 ns) without a hold check. That bound is
sufficient only while ``pclk`` is slower than ``clk``, because read data is
captured in ``pclk`` one ``pclk`` period after the acknowledge at the
earliest. The testbench runs the bridge at 100 MHz against 900 MHz only.

6 Scan
======

The macro has 12 scan chains, numbered as in the Tarnow-MCC specification,
section 11. Chain 11 runs on ``pclk`` and the others on ``clk``. In mode
``shift`` (``scan_en`` and ``scan_mode`` high) both clocks run at 100 MHz,
and ``scan_mode`` bypasses the reset synchronizers, so that ``rst_n`` and
``presetn`` drive the resets directly. The synchronizer flip-flops are kept
off the chains. In mode ``func`` both scan controls must be held low.

The chain lengths of the current placement are listed below.

==========  ==========  ==========
Chains      Level       Flops
==========  ==========  ==========
0 to 7      banks       1,838 each
8           arbiter     1,449
9           arbiter     1,450
10          top         3,584
11          top         83
==========  ==========  ==========

Every scan flip-flop shifts through an inverting output, so chains 8 and 11,
which have an odd length, deliver their data inverted. A full load of chain
10 takes 3,584 shift cycles, 35.8 us at 100 MHz.

7 Port timing
=============

The port budgets are listed below. They are the specification's limits, and
the APB and scan budgets are 40% of their clock's period.

=================================  ============  =============  ========
Ports                              Input (ps)    Output (ps)    Clock
=================================  ============  =============  ========
``pipe*_``                         445           445            ``clk``
``prog*_``                         500           500            ``clk``
``axi_``                           555           555            ``clk``
``apb_``                           4,000         4,000          ``pclk``
``scan_in``, ``scan_out`` 0 to 10  444           444            ``clk``
``scan_in``, ``scan_out`` 11       4,000         4,000          ``pclk``
every port in ``shift``            4,000         4,000          own
=================================  ============  =============  ========

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives
5 fF. The minimum delays are 0 ps, so the macro closes hold for an input
that changes right at the clock edge. The delays count from the mean clock
arrival at the macro's own port registers, not from the ``clk`` pin. The
chip's clock tree must
therefore bring the registers on the far side of each port to that arrival,
which the macro aims at about 400 ps after the ``clk`` pin at the slow
corner. ``rst_n`` and ``presetn`` are bounded to one period of their clock.

8 Rules for firmware and neighbours
===================================

The interface specification places the rules below on the system around
the macro.

1. A slot is released (a write to ``RELEASE``, then ``RELEASE_BUSY`` low)
   before it is assigned to a new picture, and only when no pipe has
   requests of the old picture outstanding.
2. ``RELEASE`` is written only while ``RELEASE_BUSY`` is low. A write while
   it is high ends with ``pslverr`` and has no effect.
3. ``PITCH`` and the plane offsets are changed only while no slot holds
   cached lines, for example after every slot has been released.
4. A loop filter reports rows only after their writes to memory have
   completed, and writes ``0xFFF`` at the end of every picture.
5. A pipe accepts every ``rsp_valid``, because the response port has no
   backpressure.
6. The memory returns exactly one beat with ``rlast`` high for each read.

9 Status
========

The design is not signed off. Every level is synthesized and placed, and
the testbench passes on the RTL with a hit latency of 9 cycles. The open
items are the clock trees, routing, GDS, abstracts from routed partitions,
the full sign-off at every level, flat timing across both levels, the IR
drop, the scan shift and four-state reset simulations, coverage in CI, and
RTL freeze. The bus plan lists where the top's placement does not yet hold
its stations.
