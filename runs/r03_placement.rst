=================================
R03 Placement of every level
=================================

1 Run
=====

All three levels were placed from the RTL of commit 23f0fbd with
``make place-bank``, ``make abstract-bank`` and ``make place-top`` (the
arbiter's placement from the same RTL was reused). Each stage ran in
OpenROAD with its thread count pinned, on the SS Liberty with 5% derates,
33 ps of setup uncertainty, ideal clocks and wire estimates from the
platform's layer RC. The top was placed with the partitions as blocks,
timed through Liberty views written from the placed partitions, so its
figure is an estimate that leaves out paths inside the partitions.

2 Results
=========

The placed levels are listed below. Utilization is (cells + macros) / core
area, at the floorplan and after placement and repair.

===========  =========  =========  ================  ================  =============  =========
Level        WNS (ns)   TNS (ns)   Util. floorplan   Util. placed      Die (um)       Run (s)
===========  =========  =========  ================  ================  =============  =========
mcc_bank     -0.0007    -0.0096    53.0%             60%               90.0 x 122.6   222
mcc_arb      +0.0028    0          58.0%             63%               134.4 x 42.4   178
mcc_top      +0.0015    0          \-                57%               425.1 x 216.8  608
===========  =========  =========  ================  ================  =============  =========

Every level lies within 5% of the period (-0.055 ns). The bank's worst
path is a lane feedthrough, 150.7 ps against its 150 ps slot budget. The
top's channels came out at 11.934 um, inside the 12 um limit, because the
bank abstract grew to 90.018 um with the replicated lane selects.

3 Not checked
=============

No clock tree was built, so hold, insertion delay and skew are not
measured. The top's figures do not include the partitions' internal paths,
and no flat timing was run.
