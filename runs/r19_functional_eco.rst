=====================================================================
R19 Functional ECO trial on a rebuild of release 1.1's top
=====================================================================

1 Purpose
=========

Release 1.2 changes the reset value of ``CONTROL`` from ``0x0000_0100`` to
``0x0000_0102`` (Tarnow-MCC specification, section 13) as a functional ECO
on the routed top of release 1.1. This run built the start database again
and tried each step of the ECO on it before the steps were committed as
make stages (``flow/eco_func.mk``). The release runs that sign the ECO off
are R20 and R21; no figure of this record is a sign-off figure.

2 The start database
====================

A clean clone of release 1.1 (commit ``ca36066``) with an empty build
folder ran ``make -j3 final-top`` from 14:59 to 16:40 UTC on 2026-12-22. Its top's final
stage reports setup slack +0.0032 ns and hold slack +0.0149 ns, R18's
figures for the same stage. The later flow synthesises the release's top
from the frozen RTL in its checkout; that netlist was compared with this
rebuild's and is byte for byte the same.

3 Changed synthesis and logic patch
===================================

The changed RTL (``eco/mcc_config.patch`` applied to a copy) gives 16,834
cells against the release's 16,867. The two netlists differ in thousands of
lines, since ABC maps the whole top again, but ``scripts/eco_patch.py``
finds one differing point of 10,739 (3,669 registers, every output port and
every input of a partition): the next state of ``cfg_margin[1]_reg``.

3.1 First try: equal signatures
-------------------------------

The first version walked the register's cone in the changed synthesis and
stopped at every net whose signature on 1,024 random words a net of the
routed netlist shared. It found two differing cells, ``AO21x1`` and
``NAND2x1``, with inputs from the routed gates ``_21820_``, ``_21810_``
and ``_24396_`` and the buffer ``place7908``, and the patched routed netlist
equalled the changed synthesis on the random words. The sign-off command's
``equiv`` check, run on the unrouted trial of section 4, failed:
``1 of 3669 registers' next states differ from the synthesised netlist:
cfg_margin[1]_reg``. The net taken from ``_24396_`` matched the changed
synthesis' address decoder (an ``AND5x1`` of five decoded address fields,
true for one of 1,024 addresses) on every random word, without being that
decoder.

3.2 Structural patch
--------------------

The script now matches by structure: a gate of the changed synthesis stands
for a gate of the release's synthesis only with the same function (cell
name without size and flavour) on the same inputs, pin by pin or as a set
for a symmetric gate, counted up from the registers, ports and blocks,
which are named alike in every netlist; buffers pass their input. A matched
gate is found in the routed netlist by its name, and the buffer behind it
nearest the register may serve instead. Five cells of the changed
synthesis have no match:

=====================  ==============  ====================================================================
Changed synthesis      Cell            Patch cell and inputs in the routed netlist
=====================  ==============  ====================================================================
``_21764_``            ``AO21x1``      ``eco12_cell_0``: ``_15185_/Y``, ``eco12_net_1``, ``eco12_net_3``
``_21762_``            ``NAND2x1``     ``eco12_cell_1``: ``_21810_/Y``, ``eco12_net_2``
``_21761_``            ``AND5x1``      ``eco12_cell_2``: ``place8707/Y``, ``_21814_/Y``, ``_21680_/Y``, ``_21813_/Y``, ``_21811_/Y``
``_21763_``            ``AO21x1``      ``eco12_cell_3``: ``eco12_net_4``, ``place8702/Y``, ``place7908/Y``
``_21754_``            ``AND2x2``      ``eco12_cell_4``: ``_21810_/Y``, ``_21815_/Y``
=====================  ==============  ====================================================================

The register's D pin moves from ``_21821_`` (``OA211x2``), which then drives
nothing; with it ``_21820_`` (``NAND2x1``), which fed only ``_21821_``, is
removed. The unpatched routed netlist equals the release's synthesis at
every compared point but the scan outputs ``scan_out[10]`` and
``scan_out[11]``, which the chains rewired (``--inserted``); the patched
netlist equals the changed synthesis at the other 10,737 points on the
random words, and the sign-off command's ``equiv`` and ``frozen`` checks
pass on the unrouted trial (``equiv`` 6 of 6 items, ``frozen`` 7 of 7 with
``_21820_`` and ``_21821_`` as the named exceptions; the check counts no
filler cell).

The first signature version compared the scan outputs too and failed on
them; the next left out every point where the routed netlist already
differed, which also passed a bad case in which another register's input
was inverted. The script leaves out only the output ports named by
``--inserted`` and fails on any other difference of the routed netlist,
and its bad case in ``tests/cases/eco`` fails on it.

4 Placement
===========

Each new cell is placed in the run of filler cells nearest the mean of its
inputs' drivers and its output's loads. A first version took the mean of
every pin on its nets, and put a cell 35 um from the cell that it feeds,
since its input nets have loads across the die. On the rebuild's final
database, with the structural patch and the detailed router left out (an
unrouted trial of the stage, 71 s), the stage placed:

================  =====================  ================================
Cell              Place (um)             From its pins' centre
================  =====================  ================================
``eco12_cell_0``  (167.130, 44.550)      0.14 um
``eco12_cell_1``  (140.130, 43.470)      0.22 um
``eco12_cell_2``  (114.858, 35.370)      0.00 um
``eco12_cell_3``  (148.932, 44.010)      0.22 um
``eco12_cell_4``  (124.362, 43.740)      0.11 um
================  =====================  ================================

It removed 18 filler cells under them, and ``filler_placement`` filled the
gaps, the sites of the two removed gates among them, with 10 new fillers,
two of which took a removed filler's name back. ``scripts/eco_diff.py``
first read such a name as a start cell changed in size; it and the stage
now count it as one filler removed and one added. The final stage's views
of this trial then gave, against the release: 5 cells added, 2 removed, no
start cell moved or resized, 5 nets added, 2 removed, 13 touched nets with
new connections, and no other net changed (``ECO DIFF PASS``).

5 Detailed routing
==================

The detailed router was tried with the first, two-cell patch on the
rebuild's routed database (before its timing ECO, with fillers placed, so
that it held the final stage's 1.24 million filler cells). With the touched
nets' wires removed and the others kept, it ran its passes over the whole
die: 119, 43, 42 and 0 violations
after passes 0 to 3, 24 minutes with 8 threads, and 33.9 GB at its peak. A
first attempt was killed for memory while the rebuild's own ECO route
(18.8 GB) ran beside it. The run's end was lost, because its script file
was edited while it ran, so its wiring was not compared with the start.

The router's passes cover the whole die and can move wires beside the
touched nets. Holding every other net as fixed special wiring in a scratch
database, and splicing the routed nets back (the method of the tool notes),
was not tried. ``eco_diff.py`` therefore lists and counts a net whose
wiring alone changed, with its connections unchanged, and fails on any net
whose connections changed that the ECO did not touch. The release run R20
gives the number of such nets.
