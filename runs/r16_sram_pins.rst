===========================================================
R16 The SRAMs' LEF pins drawn into the bank's GDS (a trial)
===========================================================

1 Cause of the top's markers
============================

R15's top sign-off failed on one layout rule, M4.W.3 ("M4 vertical width
may not be an even integer multiple of its minimum width"), with 706
markers inside the tag SRAMs of the bank instances. R15 put this down to
the bank's signal wires that end on the SRAMs' pins. Read again from the
marker list and the top's GDS, the markers are elsewhere: each is a
vertical edge 96 nm long at the ends of an M4 shape 312 nm wide (x) and
96 nm high (y), and every such shape lies on one of the 16 supply pins of a
tag SRAM (``fakeram7_64x28``), which its LEF draws as M4 bars 14.438 um
long and 96 nm high. These shapes are the via pads of the bank's power
grid where its M5 straps meet the SRAM's supply pins. The deck's M4.W.3
flags an M4 shape narrower than 481 nm whose vertical edges are an even
multiple of 24 nm long; a pad alone is such a shape, a pad merged into its
96 nm bar is not (the bar is 14.438 um wide).

The sign-off command takes an SRAM with no layout as its LEF pins in the
run of the level that places it (the bank's run notes "black boxes with no
layout, taken as their LEF pins"), so there the pads merge into the pins.
At the top it reads the same SRAM cells, nested in the hardened bank's GDS,
as the empty cells that they are, and the pads stand alone.

2 Trial
=======

A generator (``flow/ram_pins_gds.py``, commit ``0d41451``) drew every
LEF pin rectangle of both SRAMs (81 of ``fakeram7_64x28``, 249 of
``fakeram_256x64``, signal and supply, no obstruction) on its metal's
drawing layer, and the bank's GDS merge read it beside the cell libraries,
so that the SRAM cells carried their pins at every level. The bank's GDS
and the top's GDS were written again from the final databases of R15; in
the top's GDS the pads at the first marker (x 100.302, y 56.4) now lie
inside one M4 shape, x 99 to 103 and y 56.4 to 56.496 in a 4 um clip.

The bank's full sign-off on its new GDS (checkout of ``f999a99``, about 11
minutes) then failed::

    FAIL  drc          3 of 5 items passed, 512 s
            fail rule/M4.S.2: 50 of 'Min. horizontal spacing between M4 : 40nm' at (50.27, 80.70) in mcc_bank, (50.24, 80.70) in mcc_bank, (50.27, 81.85) in mcc_bank and 47 more; stock blocks have none
            fail rule/M4.W.5: 14 of 'Min. horizontal width of M4 : 44nm' at (52.27, 2.36) in mcc_bank, (52.27, 2.22) in mcc_bank, (52.31, 2.27) in mcc_bank and 11 more; stock blocks have none
    SIGNOFF FAIL mcc_bank (not signed off): 27 passed; failed: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed as in R15, ``lvs`` among them, now with the note
that the SRAMs were "traced to their pins, and not checked inside". The
new markers are the SRAMs' own LEF geometry:

* M4.W.5: the tag SRAM's signal pins are 36 nm wide, against 44 nm;
* M4.S.2: the data SRAM's (``fakeram_256x64``) signal pins, x 0 to 24 nm,
  stand 24 nm from its supply bars, which begin at x 48 nm.

The deck sampled the same 36 windows as R15's bank run, and the
windows' GDS held the same number of M4 shapes, so R15's run read the same
pin geometry and left it out, because the SRAMs were black boxes there.
Drawing the pins makes the command judge the placeholder macros'
abstract geometry, which no layout of the bank can mend. Drawing only the
supply bars was not run: by the geometry of the bank's GDS it would leave
the bank's signal wires, which end 12 nm inside the data SRAM's pins, 36
nm from its bars (M4.S.2), and the SRAMs' signal pins without metal for the
trace of ``lvs``.

3 Decision
==========

The SRAM cells stay empty (commit ``636d7c2`` takes the generator out).
The top's markers stand in ``signoff/pending`` as a ``tool:`` row,
``mcc_top:drc:rule/M4.W.3``: the command leaves an SRAM black box's own
geometry out at the level that places it but judges the same cells inside
a hardened partition at the level above. The own check ``make
check-drc-srams`` stands in: it passes only if the bank's own run passed
drc and lvs and every marker of a rule that fails in the top's run lies
inside an SRAM outline of a bank instance. On R15's top run it found all
706 markers inside the tag SRAMs (124, 156, 250 and 176 in ways 0 to 3,
over the four banks), and it fails on a marker placed in the south strip
and on a bank run whose drc failed (``make check-drc-srams-bad``).

A mend on the design's side would give the bank's grid pads over the tag
SRAMs a legal shape on their own (M5 straps of at least 481 nm over the
SRAMs, or pads of an odd multiple of 24 nm in height). It changes the
bank's power grid, and so its routing and timing views; the bank's setup
slack is +0.5 ps, and the top would have to be built again on the new
views. It was not tried.
