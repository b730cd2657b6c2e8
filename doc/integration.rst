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
This is release 4.0, commit ``0cb704e``, signed off at every level in
run R34 (section 9).

2 Deliverables
==============

``make handoff`` collects the hand-off views of the macro in
``build/handoff/``. Every file is written from the final databases of the
routed top and partitions, and the rule stops when an input is missing or
empty. The folder's ``README.txt`` lists each file with its corner and its
SHA-256 checksum. Times are in ps and capacitances in fF.

The corners are those of the ASAP7 libraries, as listed below.

=========  =======  =======  ===========  ================
Corner     Process  Supply   Temperature  Used for
=========  =======  =======  ===========  ================
slow       SS       0.63 V   100 C        setup
typical    TT       0.70 V   25 C         reference
fast       FF       0.77 V   0 C          hold
=========  =======  =======  ===========  ================

The files of the macro are listed below.

=======================  ==================================================  =============  ============================
File                     Content                                             Corner         Written by
=======================  ==================================================  =============  ============================
``mcc_top.gds``          layout with the partitions' layouts merged, the     none           final stage of the top
                         SRAMs as empty cells
``mcc_top.lef``          abstract with the outline, the signal pins, the     none           ``flow/abstract.tcl``
                         supply pins on M9 and every occupied layer blocked
``mcc_top_slow.lib``     timing model of mode ``func``                       slow           ``flow/abstract.tcl``
``mcc_top_typical.lib``  timing model of mode ``func``                       typical        ``flow/abstract.tcl``
``mcc_top_fast.lib``     timing model of mode ``func``                       fast           ``flow/abstract.tcl``
``mcc_top.v``            netlist after routing, without fill and tap cells   none           final stage of the top
``mcc_top.spef``         extracted parasitics of the top's own nets          slow and fast  final stage of the top
``mcc_top.func.sdc``     stand-alone constraints of mode ``func``            slow and fast  ``flow/handoff_sdc.tcl``
``mcc_top.shift.sdc``    stand-alone constraints of mode ``shift``           slow and fast  ``flow/handoff_sdc.tcl``
``mcc_top.spares.txt``   the top's spare and tie cells with their places     none           final stage of the top
                         (section 10)
=======================  ==================================================  =============  ============================

The folder ``partitions/`` holds the files below. Flat timing across both
levels needs their netlists and parasitics. The partitions' port budgets are
given in the Tarnow-MCC bus plan, section 4.

====================================  ==========================================  =============  ============================
File                                  Content                                     Corner         Written by
====================================  ==========================================  =============  ============================
``mcc_bank.v``, ``mcc_arb.v``         netlists after routing                      none           final stage of the partition
``mcc_bank.spef``, ``mcc_arb.spef``   extracted parasitics                        slow and fast  final stage of the partition
``mcc_bank.lef``, ``mcc_arb.lef``     abstracts that the top was built with       none           ``flow/abstract.tcl``
``mcc_bank_slow.lib`` and so on       timing models of mode ``func``              each corner    ``flow/abstract.tcl``
``mcc_bank.spares.txt``,              spare and tie cells with their places       none           final stage of the partition
``mcc_arb.spares.txt``                (section 10)
====================================  ==========================================  =============  ============================

Each timing model is written in an OpenROAD session of its own, with the
clocks propagated through the routed tree and the parasitics extracted from
the layout. With several corners loaded, the fast model would take the slow
corner's clock-to-output and hide hold misses at the chip level. The models
read the functional constraints without ``set_driving_cell``, because
OpenSTA's ``write_timing_model`` would count the clock port's driver into
every arc. Their arcs count from the ``clk`` and ``pclk`` pins and include
the macro's own clock tree.

``write_timing_model`` gives each arc one delay, that of the longest path
to the pin with the late derate, and min analysis reads that delay too. A
model thus reads hold at its outputs late, by the spread between the
longest and the shortest path to the pin and by the two derates. The top's
timing ECO therefore reads, for min analysis, a hold view of each
partition beside its model (``flow/hold_view.tcl``: each output arc moved
to its shortest path, the early derate undone). The hold views are flow
files and not part of the hand-off; the top's own models above have the
same property, so hold across the macro's boundary is to be timed flat,
with the netlists and parasitics of this hand-off.

ASAP7 has one set of extraction rules, so the one SPEF of each level serves
both the slow and the fast corner.

The SDC files are written by OpenSTA's ``write_sdc`` after the project's
constraints of the mode have been read on the final layout, with its
parasitics and with the clock tree marked as built. They hold plain SDC
commands and need no Tcl variables, scripts or environment. Each port delay
names as its ``-reference_pin`` the clock pin of the register whose arrival
is nearest the mean at both corners, which places the budgets of section 7.
The port drivers and loads of section 7 are kept.

For flat timing, ``mcc_top.v`` is linked with both partition netlists, and
each partition instance reads its level's SPEF by ``read_spef -path``
(``u_bank0`` to ``u_bank3`` from ``mcc_bank.spef``, ``u_arb`` from
``mcc_arb.spef``) beside ``mcc_top.spef``.

The SRAM macros have only a typical timing view. The bank constraints
derate them by 10% instead of 5%, and every figure that rests on them is an
estimate.

The SRAM macros have no layout either. Their cells in ``mcc_top.gds`` are
empty, at the places and in the orientation of the DEF, and the chip's
layout takes each SRAM's own GDS in their place. The bank's power grid
lands via pads on the SRAMs' M4 supply pins. Over the tag SRAMs, whose
supply pins are 96 nm high, each pad is 72 nm high and lies inside its pin,
so that it is legal on its own as well as merged with the SRAM's layout
(run R18).

The hand-off views were built by the release run R28 from its final
databases.

3 Die and pins
==============

The die measures 425.088 x 216.810 um, the outline frozen with the RTL.
The macro routes its signals on M2 to M7. M8 and M9 carry its power mesh
and nothing else.

The pins are placed as listed below, in um from the south-west corner, as
read from the routed top of run R13.

=========  ==================================================  =======  ====================================================================
Side       Ports                                               Layer    Position
=========  ==================================================  =======  ====================================================================
west       ``pipe0_``, ``pipe1_``                              M4, M6   requests from y 1.2 to 52.1, responses from y 62.4 to 132.4
east       ``pipe2_``, ``pipe3_``                              M4, M6   requests from y 1.2 to 52.1, responses from y 62.5 to 132.5
north      ``prog0_``, ``prog1_``                              M5       x 1.2 to 38.4
north      ``axi_``                                            M5       x 39.5 to 385.6
north      ``prog2_``, ``prog3_``                              M5       x 386.7 to 423.9
south      ``clk``, ``rst_n``, ``pclk``, ``presetn``           M5       ``clk`` at x 212.460, ``pclk`` at 211.500, ``rst_n`` at 200.556,
                                                                        ``presetn`` at 224.460
south      ``apb_``                                            M5       x 75.4 to 149.5, west of the arbiter
south      ``scan_en``, ``scan_mode``, ``scan_in``,            M5       x 275.1 to 349.5, east of the arbiter
           ``scan_out``
=========  ==================================================  =======  ====================================================================

Each response bit stands at the height of the lane bit that carries it out
of the end bank, with ``{valid, tag, data}`` from the top down. The pipe's
receiving register should face that band.

4 Power
=======

The macro has one supply domain, ``VDD`` and ``VSS``, without power
switches. Its grid is listed below. Each pitch is that of a strap pair, one
``VDD`` and one ``VSS`` strap.

==========  ==========  ==========  ==========  =====================================================
Level       Layer       Width (um)  Pitch (um)  Use
==========  ==========  ==========  ==========  =====================================================
partition   M1, M2      0.018       0.54        rails
partition   M5          0.120       5.4         straps
partition   M5          0.312       2.7         straps over each tag SRAM of a bank
partition   M6          0.288       5.4         straps, which are the partition's supply pins
top         M1, M2      0.018       0.54        rails of the top's own cells
top         M7          0.544       10.8        straps over the top's own cells and the arbiter
top         M7          0.544       5.4         straps over the banks, placed from each bank's own origin
top         M8, M9      1.6         5.4         mesh, whose M9 straps are the macro's supply pins
==========  ==========  ==========  ==========  =====================================================

The macro is fed by flip-chip bumps on a 50 um array, with ``VDD`` and
``VSS`` alternating in both directions and the first ``VDD`` bump at
(12.544, 8.405) um from the south-west corner. Each bump reaches the M9
straps of its net under a 16 um pad. A chip whose bumps land elsewhere on
the macro, or on a coarser array, must repeat the analysis.

The specification's static IR-drop limit of 3% per rail is split between
the levels as in the Tarnow-MCC specification, section 11, because their
drops add. Each level is fed only at the points below, with ideal supplies
there, at the typical corner (0.70 V). The chip's own drop to the bumps
comes on top.

============  =================================================================  =====  ================
Level         Feed points                                                        Limit  Drop
============  =================================================================  =====  ================
``mcc_top``   the V8 arrays under the bump pads, 177 for ``VDD`` and 186 for     2%     1.06% (estimate)
              ``VSS``
``mcc_bank``  the V6 arrays of the top's M7 straps on the M6 pins, at x = 1.400  1%     0.71%
              + 5.4 k um for ``VDD`` and 2.168 + 5.4 k um for ``VSS``, 391
              each
``mcc_arb``   the same at x = 1.832 + 10.8 k um for ``VDD`` and at 1.208 and     1%     0.24%
              11.864 + 10.8 k um for ``VSS``, 77 each, with the arbiter at
              (153.216, 4.416) um
============  =================================================================  =====  ================

The drops in the table were measured by the sign-off command on the
routed layouts of the release run R28 (the arbiter's and the bank's on
the testbench's workload, 5.4 mW and 28.9 mW). Every SRAM draws what its Liberty model states on the workload
(2.55 mW, above the specification's 2.0 and 0.4 mW), with no macro power
added on top, so the bank's figure is an estimate. The tag SRAMs along the
bank's south edge are its worst point, on M5 straps of their own.
The top's figure has the top's own cells on the workload and the
partitions drawing only what their timing views state, so it is an
estimate.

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
``pclk`` may be stopped while no APB access is in progress, also from
power-up, and the core runs on without it with the configuration that it
holds.

6 Scan
======

The macro has 12 scan chains, numbered as in the Tarnow-MCC specification,
section 11. Chain 11 runs on ``pclk`` and the others on ``clk``. In mode
``shift`` (``scan_en`` and ``scan_mode`` high) both clocks run at 100 MHz,
and ``scan_mode`` bypasses the reset synchronizers, so that ``rst_n`` and
``presetn`` drive the resets directly. The synchronizer flip-flops are kept
off the chains. In mode ``func`` both scan controls must be held low.

The chain lengths of the routed levels of runs R11 (partitions) and R13
(top) are listed below.

==========  ==========  ==========
Chains      Level       Flops
==========  ==========  ==========
0 to 7      banks       1,838 each
8           arbiter     1,433
9           arbiter     1,434
10          top         3,580
11          top         83
==========  ==========  ==========

Every scan flip-flop shifts through an inverting output, so chains 8 and 11,
which have an odd length, deliver their data inverted. A full load of chain
10 takes 3,580 shift cycles, 35.8 us at 100 MHz.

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
therefore bring the registers on the far side of each port to that arrival.
The plan aimed at about 400 ps after the ``clk`` pin at the slow corner. On
the routed top of run R14 the reference register of the ``clk`` budgets
(the top register nearest the mean arrival of the top's own registers,
``pipe3_rsp_data[192]_reg`` at SS) is reached 469.2 ps after the ``clk``
pin at SS and 278.3 ps at FF, and that of the ``pclk`` budgets 91.7 ps and
54.1 ps after the ``pclk`` pin (flat timing check, flow extraction). These
are the latencies to balance to. Every ``clk`` sink of both levels lies at
most 505.4 ps after the pin at SS, with 69.7 ps of skew (308.9 ps and 61.5
ps at FF). A rebuild moves these figures by a few ps, and the hand-off
views state those of the signed-off layout. ``rst_n`` and ``presetn`` are
bounded to one period of their clock.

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
   From release 3.1 a beat with ``rlast`` low is taken as an error
   response, whatever its ``rresp`` (interface specification, section
   2.4). It sets ``FILL_ERROR`` and ``ERROR_LINE``, and its line is
   returned to the requests that waited for it but is not cached. Releases
   up to 3.0 ignore ``rlast``.
7. From release 1.2, ``CONTROL`` resets to ``MARGIN`` 2 line rows (reset
   value ``0x0000_0102``), so a fetch issued before firmware writes
   ``CONTROL`` waits for two line rows below its own. Firmware that wants
   another margin writes it before the first fetch; a core reset returns
   ``CONTROL`` to its reset value.

9 Status
========

Release 4.0 is commit ``0cb704e``. It changes the APB bridge, whose
launched accesses end only on the core's answer (interface specification,
section 5.1), and ``ID`` (0x4D43_4303), and lays out the top again; the
partitions keep release 3.0's layout. Its macro outline, pins, clock
structure, constraints and port budgets are release 3.1's; a figure of
this document that names no run is release 3.1's or release 3.0's. Run
R34, ``make -j3 signoff SIGNOFF_FLAGS=--release`` of that commit from a
clean checkout and an empty build folder, gave SIGNOFF PASS with the
release bars at every level, and the flat timing check across both levels
passed in both modes (+0.0107 ns of setup at SS and +0.0076 ns of
hold at FF in ``func``).

10 Spare cells
==============

Every level carries spare cells for metal-only ECOs: 37 groups in each
bank, 26 in the arbiter and 50 in the top's own logic, 12 cells a group
(Tarnow-MCC specification, section 10.3). A group holds the level's most
used gates at their smallest drive, two ``SDFHx1`` flip-flops and an
``AO22x1`` that serves as a 2:1 multiplexer. In a partition the groups lie
in the rows of the logic; at the top they cover the free area of the
strips, channels and edge margins. No logic cell is more than 22 um from a
group centre in a partition and 52 um in the top, counted in x plus y
(``make check-spares``). That reach is what a metal-only ECO's added wire,
out to the group and back, may cost at SS on a path with the slack of the
level's lower quartile of endpoints, within the 320 ps slew limit
(``make spare-reach``): an ECO on a path with less slack than that should
expect to need sizing as well.

Each level's ``spares.txt`` in the hand-off (``mcc_top.spares.txt`` and
``partitions/mcc_bank.spares.txt`` and ``mcc_arb.spares.txt``) lists every
spare and tie cell with its cell, role, group and placed origin in um.
Spare and tie cells are named ``spare_g<group>_<index>`` and
``spare_g<group>_tie<index>``, and the tie nets ``spare_g<group>_lo<index>``.
In the top's netlist the partitions' spares stand under their instance
(``u_bank2/spare_g5_4``).

Every input of a spare, the flip-flops' ``CLK``, ``SE`` and ``SI``
included, is tied low by a ``TIELOx1`` of its group that serves three
spares, and no output is connected. The spare gates and the tie cells are
``dont_touch``. The spare flip-flops are on no clock tree and in no scan
chain.

A metal-only ECO uses a spare as follows.

1. It picks a spare of the needed function in the group nearest to the
   logic that changes, from ``spares.txt``.
2. It disconnects the spare's inputs from their tie net and connects them
   and the output to the nets of the change. A spare flip-flop's ``CLK``
   goes to the nearest leaf net of the register tree, and ``SE`` and ``SI``
   stay on the tie net, so the flip-flop is a plain D flip-flop outside the
   scan chains. An unused input of a gate stays tied.
3. It routes the touched nets again with every base layer held, and the
   tie net stays on its tie cell with the spares that it still reaches.

A spare taken into use is no longer spare. The ECO's run lists it and
takes it out of ``spares.txt``. The sign-off's ``frozen`` check of a
metal-only ECO keeps the base layers and every cell in place.

Release 3.1's metal-only ECO takes 16 of the top's 600 spares (groups
10, 12 and 35), so its hand-off lists 584 spares and the 200 tie cells
(run R29); nine of them serve as delay gates for the error register's
hold. The partitions' spares are all unused. Release 4.0's new top has
its 600 spares and 200 tie cells unused (run R34).
