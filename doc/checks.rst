=====================================
Tarnow-MCC project checks
=====================================

1 Checks
========

The sign-off command judges each level of Tarnow-MCC on its own layout. Four
checks of the project cover what it does not measure: the scan chains, the
state of the outputs after reset, the clock insertion delay across both
levels, and flat timing of the top with its partitions. Each is a make
target in ``flow/checks.mk`` and writes its results under
``build/checks``. Section 8 covers the release checks and those of the
functional ECOs, and section 9 the spare cells.

The checks are listed below.

+--------------------------+----------------------------------------------+------------------------------------------+
| Target                   | Measures                                     | Passes when                              |
+==========================+==============================================+==========================================+
| ``check-scan-bank``,     | a shift through every scan chain of the      | every chain matches its list and shifts  |
| ``check-scan-arb``,      | level's netlist, in a gate-level simulation  | a pattern out after exactly its length,  |
| ``check-scan-top``       | with the ASAP7 cell models                   | with the expected inversion              |
+--------------------------+----------------------------------------------+------------------------------------------+
| ``check-reset-xprop``    | a four-state RTL simulation of ``mcc_top``   | no control output is unknown, and the    |
|                          | through both resets, traffic and a second    | handshakes fall with ``rst_n``           |
|                          | core reset                                   |                                          |
+--------------------------+----------------------------------------------+------------------------------------------+
| ``check-clock-levels``   | clock insertion delay and skew to every      | insertion at most 600 ps and skew at     |
|                          | flip-flop and SRAM clock pin across both     | most 100 ps at both corners              |
|                          | levels, at the slow and fast corners         |                                          |
+--------------------------+----------------------------------------------+------------------------------------------+
| ``check-flat-timing``    | setup, hold, slew, capacitance and fanout of | no negative slack, no electrical         |
|                          | every top-level bus, with the top linked to  | violation, every loaded net annotated    |
|                          | the partitions' netlists and their           |                                          |
|                          | parasitics                                   |                                          |
+--------------------------+----------------------------------------------+------------------------------------------+

Layout databases are read from ``CHECK_INPUT`` (default ``build``), so the
checks can judge another build folder. ``SCAN_STAGE`` (default ``3_place``)
names the database of each level for the scan check, for example ``final``
once the levels are routed. The clock and flat timing checks read the
final netlists and SPEF. A missing file, an
unparsed report line, a tool error or a time-out fails the check.

2 Scan shift
============

``scripts/scan_shift.py`` reads the netlist written from the level's
database and traces each chain from ``scan_in[i]`` to ``scan_out[i]``
through buffers, inverters and scan flip-flops. At the top, chains 0 to 9
are traced into the partitions' own netlists, following the chain table of
section 11 of the Tarnow-MCC specification. Each traced chain must list the
same flip-flops in the same order as the level's ``scan_chains.txt``, which
the scan stitching writes.

The simulation then runs in Icarus with ``scan_en`` and ``scan_mode`` high,
both resets released and both clocks at the shift period of 10 ns. Every
``SDFH`` flip-flop has only ``QN``, so each stage inverts. Each chain
receives a pseudo-random pattern, and its output must stay unknown for
exactly as many cycles as the chain list has flip-flops, then carry the
pattern with the inversion of the chain for at least 96 bits.

Combinational cells are taken from the platform's RVT models and renamed
for the other thresholds. The SRAMs take the models of the testbench, after
the testbench package that they read. The flip-flops, reset synchronizer
flip-flops and clock gates use models written by the script, whose outputs
change 10 ps after the clock edge. Without that delay, a flip-flop behind
more buffers of a zero-delay clock tree would sample its neighbour's new
value.

The bank takes about 45 s and the top, with every partition, about 16
minutes.

3 Four-state reset
==================

``scripts/reset_xprop_tb.sv`` drives ``mcc_top`` in Icarus from the RTL of
every level and the SRAM models of the testbench, with the testbench package
that the models read. The package keeps its initial values here, so the
models' reset check (Tarnow-MCC specification, section 12) is not armed.
Every data input is unknown whenever its valid is low, so that only
handshakes can keep the control outputs known. The sequence is as follows:

1. ``rst_n`` and ``presetn`` are asserted at time zero and released;
2. the tag clear runs until every ``req_ready`` and progress ``ready`` is
   high, which must happen within 100 cycles of ``rst_n`` rising;
3. after 64 idle cycles, the APB slave reads ``ID`` and ``STATUS``;
4. a progress write opens slot 0, two requests of pipe 0 miss, the first
   read is answered and the second is held on the AR channel;
5. ``rst_n`` falls in the middle of the cycle in which pipe 0's
   ``rsp_valid`` and ``axi_arvalid`` are both high;
6. the core is released again and its tag clear ends.

The outputs below are checked at every falling edge of their clock from the
first assertion to the end of the run.

+----------------------------------------------------+--------------------------------------------+
| Outputs                                            | Rule                                       |
+====================================================+============================================+
| ``pipeN_req_ready``, ``pipeN_rsp_valid``,          | never unknown                              |
| ``progN_ready``, ``axi_arvalid``, ``axi_rready``   |                                            |
+----------------------------------------------------+--------------------------------------------+
| ``axi_arlen``, ``axi_arsize``, ``axi_arburst``     | never unknown                              |
+----------------------------------------------------+--------------------------------------------+
| ``apb_pready``, ``apb_pslverr``                    | never unknown (checked on ``pclk``)        |
+----------------------------------------------------+--------------------------------------------+
| ``axi_araddr``, ``axi_arid``                       | known while ``axi_arvalid`` is high        |
+----------------------------------------------------+--------------------------------------------+
| ``pipeN_rsp_tag``, ``pipeN_rsp_data``              | known while ``pipeN_rsp_valid`` is high    |
+----------------------------------------------------+--------------------------------------------+
| ``apb_prdata``                                     | known while ``apb_pready`` is high         |
+----------------------------------------------------+--------------------------------------------+

Payload outputs are not control outputs. They may be unknown while their
qualifier is low, as the AXI and pipe protocols allow. ``scan_out`` is not
checked in functional mode.

At step 5, a strobe at the end of the time step in which ``rst_n`` falls
must see ``req_ready``, ``rsp_valid``, the progress ``ready``,
``axi_arvalid`` and ``axi_rready`` all low, with no clock edge in between.
Before the fall, every ``req_ready`` and progress ``ready``, pipe 0's
``rsp_valid``, ``axi_arvalid`` and ``axi_rready`` must be high, so that the
check sees each of them fall.

Icarus 13 compiles the RTL with ``-g2012``. It warns that some
``always_comb`` blocks with constant bit selects become sensitive to the
whole vector, which changes no result. The run takes about 3 s.

4 Clock insertion delay and skew
================================

The clock limits are those of the specification. They apply to every
register and SRAM clock pin at the slow and fast corners, and are listed
below.

=============================  ========  ===============================================
Quantity                       Limit     Scope
=============================  ========  ===============================================
insertion delay                600 ps    every sink on ``clk`` or ``pclk``, both levels
skew                           100 ps    every sink of one clock, both levels together
=============================  ========  ===============================================

4.1 Both levels
---------------

``check-clock-levels`` judges both levels on the flat design.
``scripts/flat_clock.tcl`` runs in OpenSTA, one session per corner, and
links and annotates the design in the same way as the flat timing check of
section 5, from the ``final.v`` and ``final.spef`` of each level in
``CHECK_INPUT``. It reads the top's functional constraints, propagates the
clocks with zero source latency and removes the OCV derates. The ``clk``
port keeps the port driver of those constraints, while each partition's
clock pin is driven by the top's own tree, as in the chip.

Without derates, the early and late arrivals at a pin still differ by the
pin capacitance ranges of the Liberty views, by up to 5%. A sink's arrival
is taken midway between them, as in the latency reports of the flow. Every
sink is listed with its early, late and middle arrival in
``sinks_slow.txt`` and ``sinks_fast.txt``.

For each clock the check reports the count, the minimum, mean and maximum
arrival and the skew of the top's own registers, of each partition
instance, of the SRAMs and of the whole design, with the earliest and
latest pin of each. A partition row also gives the arrival and slew at the
first gate behind the instance's clock pin. The check fails when a sink has
no arrival or more than one clock, when an SRAM is not reached, or when a
partition instance has no sink on ``clk``. A corner takes about
2.5 minutes.

4.2 Bad input
-------------

``check-clock-levels-bad`` appends
``tests/cases/clock_levels_bad/late_leaf.sdc`` to the top's functional
constraints. It annotates 250 ps on the leaf buffer that clocks the first
flip-flop of ``u_bank2``, so that only that bank copy is late. The slow
corner of the flat check must then fail on insertion and skew, with its
latest sink in ``u_bank2``. The target is part of ``check-bad``.

``check-clock-spares-bad`` exercises the one exemption of the check:
a spare flip-flop (``spare_g*``) whose clock a tie cell holds is counted
apart and not as a sink. In a copy of the top's final netlist, the
first spare flip-flop of group 0 is renamed out of the spares
(``unlisted_g0_0``), and the second has its clock moved onto the net of
``partition_reset_n_q``, which no tie cell drives. The slow corner must
then fail with ``unlisted_g0_0/CLK is clocked by ''`` and ``spare_g0_1/CLK
is clocked by ''``; the moved pin also has no parasitics, which the
annotation check reports. The target is part of ``check-bad``.

An earlier check of each level alone counted the delay of a partition's
port driver into every sink of that partition, about 17 ps at the slow
corner in a bank, and its figures across both levels were known to be
wrong. It has been removed, and the flat check is the only clock check.

5 Flat timing
=============

``scripts/flat_timing.tcl`` runs in OpenSTA, one session per mode and
corner. It reads each level's final netlist, links ``mcc_top`` with the
partitions' netlists and checks that every partition instance is linked to
its netlist, not to a Liberty view. It reads the top's SPEF, and each
instance's SPEF with ``read_spef -path``, then the mode's constraints with
propagated clocks. The SRAMs keep the doubled derate of the bank's own
constraints. Every driver that has a load must carry parasitics.

The mode's constraints refer the port budgets to the register nearest the
mean clock arrival of the session's registers (``at_mean_arrival`` of the
sign-off command's SDC helper). In the top's own sign-off the partitions
are timing views, so that mean is over the top's registers alone. In the
flat session the partitions' registers would join it, and being clocked
later they would move the reference of every port budget (run R13: 505.6
ps against 469.2 ps at SS). The check therefore reads a copy of the mode's
constraints, written beside its reports, in which each ``at_mean_arrival``
is replaced by the same choice over the top's own registers: the mean of
their clock arrivals, midway between early and late, and the register
nearest it. The log prints the chosen register and the mean. With the
reference of both levels, run R13 missed 1.9 ps of setup at SS on
``axi_arready``; with the top's, the same views read +2.2 ps.

The sessions are listed below. The four sessions of a target run at once,
one thread each, and together take 3 to 5 minutes on a routed build.

=======  =================================  ========
Mode     Constraints                        Corners
=======  =================================  ========
func     ``constraints/mcc_top.func.sdc``   SS, FF
shift    ``constraints/mcc_top.shift.sdc``  SS, FF
=======  =================================  ========

``check-flat-timing`` reads each level's sign-off output
(``build/signoff/LEVEL/layout/final.v`` and
``parasitics/SS.spef`` or ``FF.spef``). ``check-flat-timing-flow`` reads
the flow's own ``final.v`` and ``final.spef`` from ``CHECK_INPUT``.

5.1 Buses
---------

Every bus of the bus plan, section 2, is a row of the check. A bus between
the levels is timed through its partition pins, and a bus that stays in the
top from its launch to its capture registers. The rows are listed below.

==============================  ===============================================================================
Bus                             Partition pins, or launch and capture registers
==============================  ===============================================================================
requests                        ``u_arb/req_valid``, ``u_arb/req_data``
credits                         ``u_arb/credit``
progress north run              ``prog_station_*`` to ``prog_transport_*`` registers of the top
progress to the arbiter         ``u_arb/prog_valid``, ``u_arb/prog_data``
configuration and release       ``u_arb/cfg_margin``, ``cfg_chroma_vsub``, ``rel_start``, ``rel_start_slot``
initialization and release end  ``u_arb/init_done``, ``u_arb/rel_done``
address configuration           ``slot_base``, ``plane_offset`` and ``pitch`` registers to the AXI master's
                                ``lookup_base_q``, ``lookup_offset_q``, ``tree_sum_q`` and ``tree_carry_q``
error report                    ``fill_valid``, ``fill_err``, ``fill_entry`` and the AXI master's
                                ``line_table_q`` to ``fill_error_q`` and ``error_line_q`` of ``u_config``
grants and release state        ``gnt_*``, ``rel_active`` and ``rel_slot`` of the arbiter and every bank
replays and ready               ``rpl_*`` and ``ready`` of every bank, ``rpl_*`` and ``bank_ready`` of the
                                arbiter
tag clear and release status    ``init_done`` and ``rel_busy`` of every bank, ``bank_init_done`` and
                                ``bank_rel_busy`` of the arbiter
lane W0 u_bank0 to E3 u_bank3   ``lane_LANE_in`` and ``lane_LANE_out`` of one bank, 16 rows
misses                          ``miss_valid``, ``miss_entry``, ``miss_line`` of every bank
miss ready                      ``miss_ready`` of every bank
fill                            ``fill_*`` of every bank
partition reset                 ``rst_n`` of every partition
scan                            ``scan_*`` of every partition
==============================  ===============================================================================

One abstract serves all four banks, so each lane has a row for every bank
position. The top ties the lane inputs of W0 and W1 at ``u_bank3`` and of
E2 and E3 at ``u_bank0`` to zero. The rows of those end positions therefore
time only the bank's own line into the lane, and their input slew is that
of a tie cell.

5.2 Figures and limits
----------------------

Each row gives the count of pins (for a bus in the top, the data inputs of
its capture registers), the worst setup and hold slack of its paths, the
worst slew at its partition input pins and at its top cells, and its
violations. A flat design has no node at a partition pin, so the pin slew
is read at the first gates behind the pin. Since an edge only slows along
the wire, this can overstate the slew at the pin but never understate it.
The top cells are the loads in the top on the bus's nets: the repeaters
between the launching cell and the partition pin, those between the pin
and the capturing register, that register, and output ports.

The limits are listed below.

=============================  ==========  ==================================================
Quantity                       Limit       Source
=============================  ==========  ==================================================
setup and hold slack           0 ns        the mode's constraints
slew at a partition input pin  250 ps      the partitions' timing views
slew at a top cell             320 ps      the cells' Liberty views
capacitance and fanout         Liberty     the cells' Liberty views
=============================  ==========  ==================================================

The violations column counts the pins on the bus's nets that break a slew,
capacitance or fanout limit of the cells' views, and the first gates over
the partition pin limit. A bus fails on a negative slack, a slew over its
limit, a violation, or no constrained path. A last row gives the worst
slack and the violation count of the whole flat design, which must be
clean as well. A missing SPEF, a loaded driver without parasitics, an
unparsed report line or a tool error fails the session.

5.3 Results
-----------

Each session writes the files below into the result folder,
``flat_timing`` for ``check-flat-timing`` and ``flat_timing-flow`` for
``check-flat-timing-flow``, under ``CHECK_DIR``.

================================  ============================================================
File                              Content
================================  ============================================================
``flat_MODE_CORNER.txt``          the table of buses, with the limits and the count of failing
                                  buses
``flat_MODE_CORNER.log``          the session's log, failures and verdict
``slew_MODE_CORNER.rpt``          every receiver over its slew limit, with its partition pin
``paths_MODE_CORNER.rpt``         start and end of each bus's worst setup and hold path
``electrical_MODE_CORNER.rpt``    slew, capacitance and fanout violators of the flat design
``setup_MODE_CORNER.rpt``,        the three worst paths of each path group
``hold_MODE_CORNER.rpt``
================================  ============================================================

``check-flat-timing-placed`` writes netlists and SPEF files from the placed
databases with the placer's wire estimate and runs the same check with
ideal clocks. It shows that linking and grouping work before routing, and
every figure from it is an estimate.

6 Bad inputs
============

Each check is shown to fail on a bad input kept in ``tests/cases``, or
built from one by its target. ``check-bad`` runs them all, and each target
passes only when the check fails with the expected message.

+----------------------------+----------------------------------------------+--------------------------------------+
| Target                     | Bad input                                    | Expected failure                     |
+============================+==============================================+======================================+
| ``check-scan-bad``         | ``scan_bad/cut_chain.tcl`` leaves the scan   | the trace ends after 99 flip-flops,  |
|                            | input of the 100th flip-flop of bank chain 1 | and the chain output is never known  |
|                            | open                                         |                                      |
+----------------------------+----------------------------------------------+--------------------------------------+
| ``check-reset-xprop-bad``  | ``reset_xprop_bad/mcc_port_station.patch``,  | ``req_ready`` unknown during the tag |
|                            | applied to a copy of the RTL, removes the    | clear                                |
|                            | credit counter's reset                       |                                      |
+----------------------------+----------------------------------------------+--------------------------------------+
| ``check-flat-timing-bad``  | the bank's slow SPEF missing                 | ``no SPEF``                          |
|                            +----------------------------------------------+--------------------------------------+
|                            | ``flat_timing_bad/short_period.sed`` cuts    | negative setup slack                 |
|                            | the ``clk`` period to 500 ps                 |                                      |
|                            +----------------------------------------------+--------------------------------------+
|                            | ``flat_timing_bad/hold_margin.sed`` raises   | negative hold slack                  |
|                            | the hold uncertainty to 500 ps               |                                      |
|                            +----------------------------------------------+--------------------------------------+
|                            | ``flat_timing_bad/slow_lane_pin.sdc`` sets a | a slew of 0.3000 ns at a partition   |
|                            | 300 ps edge behind                           | input pin in the row of lane W0 at   |
|                            | ``u_bank2/lane_w0_in[100]``                  | ``u_bank2``, and in no other lane    |
|                            |                                              | row                                  |
+----------------------------+----------------------------------------------+--------------------------------------+

The flat timing bad cases use the placed views that ``make
flat-placed-views`` writes (``check-flat-timing-placed`` writes them too),
which must exist first. ``make signoff`` writes them before the bad cases,
since the placed check's own verdict fails on the placed levels' unbuffered
scan and fill nets.

7 Running the checks
====================

The checks read the levels that the flow has built and build nothing
themselves. A typical sequence after routing is as follows::

    make check-reset-xprop
    make check-scan SCAN_STAGE=final
    make check-clock-levels
    make check-flat-timing
    make check-bad

Another build folder is judged with ``CHECK_INPUT``, for example
``make check-clock-levels CHECK_INPUT=/path/to/build``. The scan and
bad-case targets of a level take its database from that folder, and the
clock and flat timing checks take every level's views from it.

8 Functional ECO and release checks
===================================

Release 1.2 was a functional ECO on the routed top of release 1.1, and
release 3.1 a metal-only ECO on that of release 3.0 (Tarnow-MCC
specification, sections 13.1 and 13.4); releases 2.0 and 4.0 took their
changes into the RTL. The ECO targets are in ``flow/eco_func.mk``, which
the ``Makefile`` of release 4.0 does not include. They stay in the tree
and run at commit ``e30d1a0``, where the next ECO names its start release
as ``ECO_RELEASE=COMMIT``. ``cell-counts`` and ``drc-draws`` are targets
of this checkout. Each fails on a missing input, a tool error or an
unparsed line.

+----------------------------+----------------------------------------------+------------------------------------------+
| Target or script           | Measures                                     | Passes when                              |
+============================+==============================================+==========================================+
| ``frozen-unchanged``       | the files of the released design (the RTL,   | every file equals the commit given as    |
|                            | the bench, the layout scripts, constraints   | ``ECO_RELEASE`` in the repository's      |
|                            | and design descriptions) against the start   | history; it fails without one            |
|                            | release                                      |                                          |
+----------------------------+----------------------------------------------+------------------------------------------+
| ``frozen-unchanged-bad``   | ``frozen-unchanged`` against release 1.1     | both fail, the first naming the RTL and  |
|                            | (commit ``ca36066``) and without a start     | bench files of ``CONTROL``'s change      |
|                            | release                                      |                                          |
+----------------------------+----------------------------------------------+------------------------------------------+
| ``eco-test-first``         | the bench's ``control_reset`` on release     | the test fails there, on the value that  |
|                            | 1.1's RTL, taken from the history            | ``CONTROL`` reads after reset            |
+----------------------------+----------------------------------------------+------------------------------------------+
| ``scripts/eco_patch.py``   | the release's and the changed synthesis,     | the two syntheses differ at registers    |
| (stage ``eco-patch``)      | register by register, and the routed         | only, the routed netlist equals the      |
|                            | netlist patched by the derived cells, in     | release's synthesis but at the scan      |
|                            | 1,024 random words from the same free        | outputs, and the patched routed netlist  |
|                            | variables in every netlist                   | equals the changed synthesis at every    |
|                            |                                              | register, output and block input         |
+----------------------------+----------------------------------------------+------------------------------------------+
| ``scripts/eco_diff.py``    | the final DEF of the ECO against the         | every added, removed or changed cell and |
| (stage ``final-eco``)      | release's: cells, nets, pins, supply nets,   | every net whose connections changed is   |
|                            | die and rows                                 | one that the ECO lists, and no start     |
|                            |                                              | cell moved or changed size               |
+----------------------------+----------------------------------------------+------------------------------------------+
| ``cell-counts``            | each level's standard cells by kind at       | every database is read; it judges no     |
|                            | placement and in the final database, the     | limit                                    |
|                            | SLVT share, and the spare cells and their    |                                          |
|                            | tie cells apart (section 9)                  |                                          |
+----------------------------+----------------------------------------------+------------------------------------------+
| ``drc-draws``              | three further draws (``--seed``) of the      | each draw's verdict is printed; the      |
|                            | sign-off command's sampled layout rules      | script fails if a draw has no report,    |
|                            | check at each level, and the windows of the  | no window, or a window count other than  |
|                            | die that the draws and the sign-off run have | the check's, if two cells of the die     |
|                            | read (``scripts/drc_windows.py``)            | grid hold equal areas of a window's      |
|                            |                                              | shapes, or if two windows of one run     |
|                            |                                              | fall in one cell                         |
+----------------------------+----------------------------------------------+------------------------------------------+

``drc_windows.py`` names a window by the cell of the die grid that holds
the largest area of its shapes. A window file holds every shape that
overlaps the window and its halo, uncut, and over an SRAM, an empty cell
in the GDS, the rows of standard cells lie only in the halo. Its first
form named a window by the centres of its layers' bounding boxes: on the
top's release run of R21 it failed, as it should, with two window files
in one cell (two windows over SRAMs taken for their northern
neighbours), and in the bank it had named two windows of the draws one
column off without failing, which the bank's union of 82 windows of run
R20 holds (83 by the area).

``eco_patch.py`` takes a gate of the changed synthesis as one of the
routed netlist only when both have the same function on the same inputs,
counted by structure up from the registers, ports and blocks; equal
signatures alone took an address decoder for another net in run R19. Its
random words are a screening, not a proof: the sign-off command's
``equiv`` check proves the final netlist against the changed synthesis, and its ``frozen`` check compares the final database with
the release's. ``eco_diff.py`` lists a net whose wiring alone the detailed
router moved, with its connections unchanged, and counts it
(``--allow-router-moves``): the detailed router runs its passes over the
whole die, and may move a wire beside the touched nets.

Each of these is seen to fail on a bad input:

+----------------------------+----------------------------------------------+------------------------------------------+
| Where                      | Bad input                                    | Expected failure                         |
+============================+==============================================+==========================================+
| ``eco-test-first``         | release 1.1's RTL                            | ``BENCH FAIL CONTROL reads 0x00000100``  |
+----------------------------+----------------------------------------------+------------------------------------------+
| ``tests/test_eco_scripts`` | a routed netlist of ``tests/cases/eco`` in   | the routed netlist differs from the      |
| (at ``e30d1a0``)           | which a second register reads its input      | release synthesis at ``r1``              |
|                            | inverted                                     |                                          |
|                            +----------------------------------------------+------------------------------------------+
|                            | a final DEF with a start cell moved by one   | ``cell r1 moved``                        |
|                            | site                                         |                                          |
|                            +----------------------------------------------+------------------------------------------+
|                            | a final DEF with an untouched net's wire     | ``net d1 routed again`` without          |
|                            | moved                                        | ``--allow-router-moves``; listed with it |
+----------------------------+----------------------------------------------+------------------------------------------+
| ``drc-draws-bad``          | the arbiter's sign-off draw read against a   | ``the check counts 52 windows, this      |
| (``make signoff``)         | die one column wider                         | script 56``                              |
+----------------------------+----------------------------------------------+------------------------------------------+

``frozen-unchanged`` was seen to fail on a clean clone with
``eco/mcc_config.patch`` applied to ``rtl/`` in place (``FAIL these files
of the frozen design differ from release commit ...``, naming
``rtl/top/mcc_config.sv``); that case is not kept as a target. The cell
counts judge no limit and have no bad input.

9 Spare cells
=============

Every level carries groups of spare cells for metal-only ECOs, which
``flow/spares.tcl`` inserts after global placement. Spare cells are named
``spare_gG_K`` and the tie cells of their group ``spare_gG_tieT``. Every
input of a spare, the clock of a spare flip-flop included, is tied low by
a tie cell of its group, and no output is connected. The flow writes a
spare list at placement (``3_place_spares.txt``) and from the final
database (``spares.txt``), one line per cell with its master, its role
(``spare`` or ``tie``), its group and its placed origin in um.

9.1 Spare check
---------------

``scripts/check_spares.py`` reads a spare list, the level's DEF and the
standard-cell LEF files of ``SC_LEFS``, from which it takes the pin
directions and cell classes. It fails on each of the faults below.

+----------------------------------------------+----------------------------------------------------+
| Fault                                        | Failure line                                       |
+==============================================+====================================================+
| a listed cell is not in the DEF, has another | ``is listed but not in the DEF``, ``is MASTER in   |
| master, or sits elsewhere than listed        | the DEF``, ``is at X Y, listed at X Y``            |
+----------------------------------------------+----------------------------------------------------+
| a DEF component named ``spare_`` is not      | ``is not in the spare list``                       |
| listed                                       |                                                    |
+----------------------------------------------+----------------------------------------------------+
| an input of a spare is on no net, on a net   | ``floats``, ``which no tie cell of the list        |
| that no listed tie cell drives, or on a tie  | drives``, ``of another group``                     |
| net of another group                         |                                                    |
+----------------------------------------------+----------------------------------------------------+
| an output of a spare is on a net             | ``output PIN of spare NAME is on net NET``         |
+----------------------------------------------+----------------------------------------------------+
| a listed tie cell drives anything but spare  | ``not a spare input``, ``drives port``,            |
| inputs, or drives no spare                   | ``drives no spare``                                |
+----------------------------------------------+----------------------------------------------------+
| a logic cell lies farther than the level's   | ``lies D um (x plus y) from its nearest spare      |
| reach from the centre of its nearest group   | group``                                            |
+----------------------------------------------+----------------------------------------------------+

The logic cells are the standard cells of the LEF files that the list does
not name, less fillers, decaps and taps (LEF class ``CORE SPACER`` or
``CORE WELLTAP``). SRAMs and partition instances are not counted. A
group's centre is the mean origin of its spares, and a logic cell's
distance is taken from its origin in x plus y, the length of a wire routed
to the group. The reach is the specification's (section 10.3), 22 um in a
partition and 52 um at the top (``SPARE_REACH_mcc_bank``,
``SPARE_REACH_mcc_arb`` and ``SPARE_REACH_mcc_top`` in
``flow/checks.mk``). Until release 3.0 the distance was the straight one,
and the reach 20 um in a partition and 60 um at the top.

``make spare-reach`` runs ``scripts/spare_reach.tcl`` on each level's
final views in ``CHECK_INPUT`` and writes the figures that the reach is
derived from: the delay that an added wire of 0 to 240 um costs behind
each X1 spare of the level's group at SS, with the slew at the sink, and
the setup slack of every register and output endpoint of the final layout
at SS. It prints the lower quartile of that slack, the longest wire that
it pays for within the 320 ps slew limit, and half of it as the reach.
It fails when a wire length finds no path or a level no timed endpoint.
It is a figure, not a check: the limits in ``flow/checks.mk`` were set
from its figures on release 2.0's final layout.

The check prints the groups, the spares by master, the tie cells, the
spares as a percentage of the logic cells, and the largest and the 99th
percentile distance with the farthest cell. A missing file, a list line
out of format, a DEF without ``UNITS DISTANCE MICRONS``, ``COMPONENTS``,
``NETS`` or ``END DESIGN``, a section whose count differs from the
statements read, an unparsed line, or a standard-cell master that no LEF
file defines fails the check. The DEF is read as a stream, and only the
nets that touch a ``spare_`` cell are kept, so the top's final DEF of
about 140 MB is read in 2 s.

The targets are listed below.

=======================  =============================================================================
Target                   Reads
=======================  =============================================================================
``check-spares``         ``final.def`` and ``spares.txt`` of every level in ``CHECK_INPUT``
``check-spares-bank``    a DEF written from the bank's ``3_place.odb``, with ``3_place_spares.txt``
``check-spares-bad``     the bad inputs of section 9.3
=======================  =============================================================================

9.2 Spare flip-flops and the scan checks
----------------------------------------

Spare flip-flops (``SDFHx1``) are on no scan chain. The floorplan check
(``scripts/check_floorplan.py``) fails on a scan flip-flop that no chain
reaches, and exempts only the flip-flops that the level's
``3_place_spares.txt`` names as spares and whose every input is on a net
that tie cells of the list alone drive. Without the list no flip-flop is
exempt. ``scripts/scan_shift.py`` traces the chains from the scan ports,
so it never meets a spare flip-flop. The flat clock check
(``scripts/flat_clock.tcl``) counts no spare flip-flop whose ``CLK`` is
on a net driven by one ``TIELO`` cell as a sink, and prints how many it
left out. A spare flip-flop with any other unclocked ``CLK`` still fails
it. No bad input of the project exercises that exemption.

9.3 Bad inputs
--------------

The small case in ``tests/cases/spares`` has two groups, four logic cells
and a tap, filler and decap, and passes at a reach of 20 um. Each of its
faulty copies, and each bad input of the floorplan exemption, must fail
with the failure line below. The floorplan cases are built from the
bank's placed database and spare list in ``CHECK_INPUT``.

+------------------------------------------+----------------------------------------------------------+
| Bad input                                | Expected failure                                         |
+==========================================+==========================================================+
| ``floating_input.def``, input B of       | ``input B of spare spare_g0_1 floats``                   |
| ``spare_g0_1`` off its tie net           |                                                          |
+------------------------------------------+----------------------------------------------------------+
| ``driving_output.def``, ``spare_g1_0``   | ``output Y of spare spare_g1_0 is on net n1``            |
| drives net ``n1``                        |                                                          |
+------------------------------------------+----------------------------------------------------------+
| ``unlisted_spare.def``, a component      | ``component spare_g0_3 (BUFx2_ASAP7_75t_R) is not in the |
| ``spare_g0_3`` that the list lacks       | spare list``                                             |
+------------------------------------------+----------------------------------------------------------+
| ``far_cell.def``, an inverter 41.5 um    | ``logic cell u_far lies 41.526 um (x plus y) from its    |
| (x plus y) from both groups              | nearest spare group (group 0), limit 20 um``             |
+------------------------------------------+----------------------------------------------------------+
| the bank's spare list without its first  | ``1 scan flops on no chain, e.g. NAME``                  |
| spare flip-flop                          |                                                          |
+------------------------------------------+----------------------------------------------------------+
| ``spares_scan_bad/untie_flop.tcl`` moves | ``spare flop NAME: input SI is not held by a tie cell of |
| that flip-flop's SI onto a logic net     | the spare list``                                         |
+------------------------------------------+----------------------------------------------------------+

``tests/test_spares.py`` runs the small case in CI, with further faults
made from it: a missing, resized or moved spare, an input held by logic or
by a tie cell of another group, a tie cell that drives logic, a spare that
drives a port, and DEF and list files that cannot be read.

10 Utilization at floorplan
===========================

``scripts/check_floorplan.py`` judges each partition's utilization at
floorplan as the specification defines it: the synthesized standard-cell
and macro area of the floorplan record (``1_floorplan.json``, written by
``flow/floorplan.tcl``) over its core area, within half a point of the
specification's 53% (bank) and 58% (arbiter). The record's core area must
be the database's, and a level with a frozen outline must also have that
core. Until release 3.0 the frozen core stood in for the utilization and
was the only figure judged, so the arbiter's 56.4% passed. A record that
cannot be read, or lacks a field, fails the check.

``check-floorplan`` runs it with the other floorplan targets on the placed
levels. ``check-utilization`` runs only the outline part
(``--outline-only``) on each partition's floorplan database, so CI judges
it after synthesis without a placement. ``check-utilization-bad`` builds
the arbiter's floorplan again on release 2.0's core of 119.448 x 36.720 um
(``FLOORPLAN_CORE``, which no build of the design sets) and must fail with
``floorplan utilization 0.5636, target 0.58 +- 0.005``; it also reports
that the core is not the frozen outline. Both run in CI and in ``make
signoff``.
