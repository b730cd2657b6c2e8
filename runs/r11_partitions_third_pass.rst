=====================================
R11 Third back-end pass of partitions
=====================================

1 Run
=====

Both partitions were rebuilt from synthesis in a new build folder, from
a checkout of commit ``de58af7``, with 8 router threads for the bank and 6
for the arbiter. The arbiter's stages up to routing ran from ``73658bf``,
whose scripts for those stages are the same, and its grid came out
identical. Three
changes since R07 reach them. Synthesis maps the register arrays before it
packs memories, so that every register keeps its RTL name. The bank's tag
SRAMs get M5 straps of their own (R10, section 5). The abstract stage reads
its extraction back into the timer before it writes the timing views and
latency reports, and each input pin of a view carries a 250 ps transition
limit.

The stages are listed below. Setup is at the slow corner and hold at the
fast one, as the flow reports them.

==============  ========  =========  =========  =========  ========  ========
Level           Stage     WNS (ns)   TNS (ns)   Hold (ns)  Markers   Time (s)
==============  ========  =========  =========  =========  ========  ========
``mcc_bank``    place     -0.0030    -0.0536    \-         \-        491
``mcc_bank``    CTS       +0.0023    0          +0.0092    \-        319
``mcc_bank``    GRT       +0.0018    0          +0.0082    0         1,091
``mcc_bank``    route     \-         \-         \-         0         3,730
``mcc_bank``    ECO       -0.0041    \-         +0.0038    0         3,875
``mcc_bank``    final     -0.0004    -0.0004    +0.0062    0         52
``mcc_arb``     place     +0.0024    0          \-         \-        305
``mcc_arb``     CTS       +0.0196    0          +0.0098    \-        270
``mcc_arb``     GRT       +0.0101    0          +0.0099    0         766
``mcc_arb``     route     \-         \-         \-         0         2,821
``mcc_arb``     ECO       +0.0072    \-         +0.0101    0         78
``mcc_arb``     final     +0.0072    0          +0.0101    0         82
==============  ========  =========  =========  =========  ========  ========

The ECO row gives the extracted slack before repair. The bank's ECO resized
or added 100 cells and routed the bank again, and its final setup slack is
0.4 ps short at one endpoint in the flow's report. The arbiter needed no
repair.

After synthesis the bank has 19,059 cells and the arbiter 21,168 (R07:
18,912 and 21,814). The abstracts now give a bank's clock latency as 160.1
to 190.8 ps at SS from its clock pin, against 119.3 to 143.7 ps in R07,
and the arbiter's as 125.3 to 139.1 ps (98 to 106 ps).

2 Sign-off
==========

Each partition's full sign-off was run from a checkout of commit
``168d6d1`` and recorded in ``runs/signoff.csv``. The arbiter is signed
off:

::

   SIGNOFF PASS mcc_arb: 26 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, goals, faults, record

After its first ECO the bank passed every check but one, which it missed
by 0.4 ps:

::

   SIGNOFF FAIL mcc_bank (not signed off): 26 passed; failed: slack
   fail output_setup/func/SS: -0.000385 ns (at least 0), lane_w1_in[47]
   to lane_w1_out[47]; 1 of 1120 endpoints miss

The figures that changed since R07 are listed below, the bank's after its
second ECO.

============  ==========================  ==================  ==================
Level         Figure                      R07                 R11
============  ==========================  ==================  ==================
``mcc_bank``  setup slack (ns)            +0.0037             +0.0005
``mcc_bank``  hold slack (ns)             +0.0076             +0.0069
``mcc_bank``  IR drop, VDD and VSS (%)    1.270, 1.330        0.710, 0.521
``mcc_bank``  rtl                         119 registers       pass
                                          paired wrongly
``mcc_bank``  power on the workload (mW)  28.8                28.8 (estimate)
``mcc_arb``   setup slack (ns)            +0.0118             +0.0078
``mcc_arb``   hold slack (ns)             +0.0097             +0.0099
``mcc_arb``   slew at SS                  0.330 ns at 9 pins  met
``mcc_arb``   power on the workload (mW)  5.49                5.45
============  ==========================  ==================  ==================

The bank's one-round ECO met setup on estimated wires and lost it once
routed. The ECO stage now extracts in a session of its own, routes again
only the nets of the cells it changed, and repeats until the extracted
slack is met, at most three rounds. It was run again on the bank's routed
database, from a checkout of commit ``3610240`` in a copy of the build
folder. One round met both limits: it resized or added 100 cells, routed
238 nets again with no marker left, and took 27 minutes, against 65 for the
first ECO, which routed the whole bank again.

::

   setup_before_eco_ns -0.0041
   round_1_setup_ns     0.0005
   round_1_hold_ns      0.0069

The bank's full sign-off was then run again from commit ``8001b53`` and
recorded. The bank is signed off:

::

   SIGNOFF PASS mcc_bank: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

Its setup slack is +0.0005 ns and its hold slack +0.0069 ns, with the IR
drop, power and wire length as before. The top of R12 was started on the
bank's views before this ECO, so it must be built again on the new ones.

3 Not checked
=============

The flat timing and flat clock checks were not run on these views, because
the top is being rebuilt on them.
