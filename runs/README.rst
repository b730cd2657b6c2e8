=====================
Tarnow-MCC run table
=====================

1 Runs
======

Each row is one run of the flow. Stage is the last stage reached. Slack and
TNS are setup figures at the slow corner (SS, 0.63 V, 100 C, 5% derate,
33 ps setup uncertainty), hold is the worst hold slack at the fast corner,
and area is standard-cell area without macros. A dash means that the stage
does not produce the figure. Figures that rest on the typical-only SRAM
views are estimates.

====  ========  =============================  ========  ========  =========  ========  ====  ==========  ==============================
Run   Level     Stage                          WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC   Area (um2)  Record
====  ========  =============================  ========  ========  =========  ========  ====  ==========  ==============================
R01   mcc_bank  synthesis                      \-        \-        \-         \-        \-    2,413       r01_trial_synthesis.rst
R01   mcc_arb   synthesis                      \-        \-        \-         \-        \-    2,532       r01_trial_synthesis.rst
R01   mcc_top   synthesis                      \-        \-        \-         \-        \-    2,208       r01_trial_synthesis.rst
R02a  mcc_bank  placement                      -0.030    -2.71     \-         \-        \-    \-          r02_bank_lane_select.rst
R02b  mcc_bank  placement                      -0.0007   -0.0096   \-         \-        \-    \-          r02_bank_lane_select.rst
R03   mcc_bank  placement                      -0.0007   -0.0096   \-         \-        \-    \-          r03_placement.rst
R03   mcc_arb   placement                      +0.0028   0         \-         \-        \-    \-          r03_placement.rst
R03   mcc_top   placement                      +0.0015   0         \-         \-        \-    \-          r03_placement.rst
R04   mcc_bank  clock tree                     +0.0016   0         +0.0092    \-        \-    \-          r04_bank_backend.rst
R04   mcc_bank  global route                   +0.0033   0         +0.0091    0         \-    \-          r04_bank_backend.rst
R04   mcc_bank  detailed route, not converged  \-        \-        \-         0         67    3,290       r04_bank_backend.rst
R05   mcc_arb   clock tree                     +0.0221   0         +0.0102    \-        \-    \-          r05_arb_backend.rst
R05   mcc_arb   global route                   +0.0100   0         +0.0111    0         \-    \-          r05_arb_backend.rst
R05   mcc_arb   final, GDS, sign-off           +0.0126   0         +0.0088    0         0     2,807       r05_arb_backend.rst
R06   mcc_top   placement                      -0.0000   0         \-         \-        \-    \-          r06_top_backend.rst
R06   mcc_top   clock tree                     +0.0243   0         +0.0094    \-        \-    \-          r06_top_backend.rst
R06   mcc_top   global route, before repair    -0.1210   \-        -0.1778    0         \-    \-          r06_top_backend.rst
R07   mcc_bank  clock tree                     -0.0007   -0.0007   +0.0097    \-        \-    \-          r07_partitions_second_pass.rst
R07   mcc_bank  global route                   +0.0051   0         +0.0082    0         \-    \-          r07_partitions_second_pass.rst
R07   mcc_bank  detailed route, final          -0.0056   -0.0128   +0.0027    0         0     3,348       r07_partitions_second_pass.rst
R07   mcc_bank  ECO, final, GDS                +0.0037   0         +0.0076    0         0     3,282       r07_partitions_second_pass.rst
R07   mcc_arb   clock tree                     +0.0204   0         +0.0106    \-        \-    \-          r07_partitions_second_pass.rst
R07   mcc_arb   global route                   +0.0100   0         +0.0103    0         \-    \-          r07_partitions_second_pass.rst
R07   mcc_arb   final, GDS, sign-off           +0.0118   0         +0.0097    0         0     2,835       r07_partitions_second_pass.rst
R08   mcc_top   clock tree                     -0.0119   -0.0181   +0.0098    \-        \-    \-          r08_top_clock_regions.rst
R09   mcc_top   placement                      +0.0067   0         \-         \-        \-    \-          r09_top_backend.rst
R09   mcc_top   clock tree                     +0.0381   0         +0.0102    \-        \-    \-          r09_top_backend.rst
R09   mcc_top   global route                   +0.0105   0         +0.0080    0         \-    \-          r09_top_backend.rst
R09   mcc_top   ECO, final, GDS                +0.0361   0         -0.0075    0         0     \-          r09_top_backend.rst
R09   levels    flat timing, final views       +0.0199   \-        -0.0075    \-        \-    \-          r09_top_backend.rst
R10   mcc_top   sign-off of the R09 layout     +0.0504   0         -0.0100    \-        0     2,997       r10_top_signoff.rst
R11   mcc_bank  global route                   +0.0018   0         +0.0082    0         \-    \-          r11_partitions_third_pass.rst
R11   mcc_bank  ECO, final                     -0.0004   -0.0004   +0.0062    0         0     3,313       r11_partitions_third_pass.rst
R11   mcc_bank  ECO in rounds, sign-off        +0.0005   0         +0.0069    0         0     3,313       r11_partitions_third_pass.rst
R11   mcc_arb   global route                   +0.0101   0         +0.0099    0         \-    \-          r11_partitions_third_pass.rst
R11   mcc_arb   final, GDS, sign-off           +0.0078   0         +0.0099    0         0     2,784       r11_partitions_third_pass.rst
R12   mcc_top   placement                      +0.0290   0         \-         \-        \-    \-          r12_top_third_pass.rst
R12   mcc_top   clock tree                     +0.0275   0         +0.0092    \-        \-    \-          r12_top_third_pass.rst
R12   mcc_top   global route                   +0.0104   0         +0.0080    0         \-    \-          r12_top_third_pass.rst
R12   mcc_top   detailed route, stopped        \-        \-        \-         0         9030  \-          r12_top_third_pass.rst
R13   mcc_top   placement, stations held       +0.0194   0         \-         \-        \-    \-          r13_top_fourth_pass.rst
R13   mcc_top   clock tree                     +0.0344   0         +0.0083    \-        \-    \-          r13_top_fourth_pass.rst
R13   mcc_top   global route                   +0.0208   0         +0.0080    0         \-    \-          r13_top_fourth_pass.rst
R13   mcc_top   detailed route                 +0.0471   0         -0.0137    0         0     \-          r13_top_fourth_pass.rst
R13   mcc_top   ECO, each corner alone         +0.0032   0         +0.0042    0         0     \-          r13_top_fourth_pass.rst
R14   mcc_top   ECO round 2, final             +0.0032   0         +0.0042    0         0     \-          r14_top_eco_round2.rst
R14   mcc_top   sign-off electrical, slack     +0.0022   \-        +0.0149    \-        \-    \-          r14_top_eco_round2.rst
R14   levels    flat timing, flow views        +0.0022   \-        +0.0069    \-        \-    \-          r14_top_eco_round2.rst
R15   mcc_bank  global route                   +0.0018   0         +0.0082    0         \-    \-          r15_rebuild.rst
R15   mcc_bank  ECO, final, sign-off           +0.0005   0         +0.0069    0         0     3,313       r15_rebuild.rst
R15   mcc_arb   final, GDS, sign-off           +0.0078   0         +0.0099    0         0     2,784       r15_rebuild.rst
R15   mcc_top   placement                      +0.0194   0         \-         \-        \-    \-          r15_rebuild.rst
R15   mcc_top   clock tree                     +0.0344   0         +0.0083    \-        \-    \-          r15_rebuild.rst
R15   mcc_top   global route                   +0.0208   0         +0.0080    0         \-    \-          r15_rebuild.rst
R15   mcc_top   detailed route                 +0.0471   0         -0.0137    0         0     \-          r15_rebuild.rst
R15   mcc_top   ECO, one round, final          +0.0032   0         +0.0042    0         0     \-          r15_rebuild.rst
R15   mcc_top   sign-off, fails one DRC rule   +0.0022   0         +0.0149    \-        706   3,287       r15_rebuild.rst
R15   levels    flat timing, flow views        +0.0022   \-        +0.0069    \-        \-    \-          r15_rebuild.rst
R16   mcc_bank  sign-off, SRAM pins drawn      +0.0005   0         +0.0069    \-        64    3,313       r16_sram_pins.rst
R17   mcc_arb   release: GDS, sign-off         +0.0078   0         +0.0099    0         0     2,784       r17_release.rst
R17   mcc_bank  release: GDS, sign-off         +0.0005   0         +0.0069    0         0     3,313       r17_release.rst
R17   mcc_top   release: GDS, sign-off (open)  +0.0022   0         +0.0149    0         706   3,287       r17_release.rst
R17   levels    release: flat timing           +0.0022   \-        +0.0069    \-        \-    \-          r17_release.rst
R18   mcc_bank  release: GDS, sign-off         +0.0005   0         +0.0069    0         0     3,313       r18_tag_pads.rst
R18   mcc_arb   release: GDS, sign-off         +0.0078   0         +0.0099    0         0     2,784       r18_tag_pads.rst
R18   mcc_top   release: GDS, sign-off         +0.0022   0         +0.0149    0         0     3,287       r18_tag_pads.rst
R18   levels    release: flat timing           +0.0022   \-        +0.0069    \-        \-    \-          r18_tag_pads.rst
R19   mcc_top   rebuild of release 1.1, final  +0.0032   0         +0.0149    0         \-    \-          r19_functional_eco.rst
R19   mcc_top   ECO trial, unrouted            \-        \-        \-         \-        \-    \-          r19_functional_eco.rst
R20   mcc_bank  release 1.2: sign-off          +0.0005   0         +0.0069    0         0     3,313       r20_release_1_2.rst
R20   mcc_arb   release 1.2: sign-off          +0.0078   0         +0.0099    0         0     2,784       r20_release_1_2.rst
R20   mcc_top   functional ECO, final          +0.0032   0         +0.0149    0         0     \-          r20_release_1_2.rst
R20   mcc_top   release 1.2: sign-off          +0.0028   0         +0.0149    0         0     \-          r20_release_1_2.rst
R20   levels    release 1.2: flat timing       +0.0028   \-        +0.0069    \-        \-    \-          r20_release_1_2.rst
R21   mcc_bank  release 1.2: release run       +0.0005   0         +0.0069    0         0     3,313       r21_release_runs.rst
R21   mcc_arb   release 1.2: release run       +0.0078   0         +0.0099    0         0     2,784       r21_release_runs.rst
R21   mcc_top   functional ECO, final          +0.0032   0         +0.0149    0         0     \-          r21_release_runs.rst
R21   mcc_top   release 1.2: release run       +0.0028   0         +0.0149    0         0     3,287       r21_release_runs.rst
R21   levels    release 1.2: flat timing       +0.0028   \-        +0.0069    \-        \-    \-          r21_release_runs.rst
R22   mcc_bank  release 2.0: sign-off          +0.0006   0         +0.0074    0         0     3,365       r22_release_2_0.rst
R22   mcc_arb   release 2.0: sign-off          +0.0097   0         +0.0091    0         0     2,830       r22_release_2_0.rst
R22   mcc_top   release 2.0: sign-off          +0.0138   0         +0.0017    0         0     3,262       r22_release_2_0.rst
R22   levels    release 2.0: flat timing       +0.0138   \-        +0.0017    \-        \-    \-          r22_release_2_0.rst
R23   mcc_bank  release 2.0: release run       +0.0006   0         +0.0074    0         0     3,365       r22_release_2_0.rst
R23   mcc_arb   release 2.0: release run       +0.0097   0         +0.0091    0         0     2,830       r22_release_2_0.rst
R23   mcc_top   release 2.0: release run       +0.0138   0         +0.0017    0         0     3,262       r22_release_2_0.rst
R23   levels    release 2.0: flat timing       +0.0138   \-        +0.0017    \-        \-    \-          r22_release_2_0.rst
R24   mcc_arb   3.0 first build: record run    +0.0090   0         +0.0083    0         0     2,827       r24_release_3_0.rst
R24   mcc_bank  3.0 first build: record run    +0.0018   0         +0.0079    0         0     3,381       r24_release_3_0.rst
R24   mcc_top   3.0 first build: timing ECO    \-        \-        \-         \-        0     \-          r24_release_3_0.rst
R26   mcc_arb   release 3.0 run: sign-off      +0.0090   0         +0.0083    0         0     2,827       r24_release_3_0.rst
R26   mcc_bank  release 3.0 run: sign-off      +0.0018   0         +0.0079    0         0     3,381       r24_release_3_0.rst
R26   mcc_top   release 3.0 run: timing ECO    \-        \-        \-         \-        0     \-          r24_release_3_0.rst
R28   mcc_arb   release 3.0: release run       +0.0090   0         +0.0083    0         0     2,827       r24_release_3_0.rst
R28   mcc_bank  release 3.0: release run       +0.0018   0         +0.0079    0         0     3,381       r24_release_3_0.rst
R28   mcc_top   release 3.0: release run       +0.0203   0         +0.0076    0         0     3,303       r24_release_3_0.rst
R28   levels    release 3.0: flat timing       +0.0202   \-        +0.0030    \-        \-    \-          r24_release_3_0.rst
E1    mcc_top   3.1 ECO: routing, free         \-        \-        \-         \-        \-    \-          eco_release_3_1.rst
E2    mcc_top   3.1 ECO: routing, held         \-        \-        \-         \-        \-    \-          eco_release_3_1.rst
E3    mcc_top   3.1 ECO: final reports         +0.0199   0         -0.0498    \-        \-    3,303       eco_release_3_1.rst
E4    mcc_top   3.1 ECO: sign-off (fail)       +0.0199   0         +0.0073    \-        6     3,303       eco_release_3_1.rst
E5    mcc_top   3.1 ECO: routing, widened      \-        \-        \-         \-        \-    \-          eco_release_3_1.rst
R29   mcc_arb   3.1 run: sign-off              +0.0090   0         +0.0083    0         0     2,827       eco_release_3_1.rst
R29   mcc_bank  3.1 run: sign-off              +0.0018   0         +0.0079    0         0     3,381       eco_release_3_1.rst
R29   mcc_top   3.1 run: ECO sign-off          +0.0199   0         +0.0073    0         0     3,303       eco_release_3_1.rst
R29   levels    3.1 run: flat timing, rerun    +0.0199   \-        +0.0030    \-        \-    \-          eco_release_3_1.rst
R30   mcc_arb   release 3.1: release run       +0.0090   0         +0.0083    0         0     2,827       eco_release_3_1.rst
R30   mcc_bank  release 3.1: release run       +0.0018   0         +0.0079    0         0     3,381       eco_release_3_1.rst
R30   mcc_top   release 3.1: release run       +0.0199   0         +0.0073    0         0     3,303       eco_release_3_1.rst
R30   levels    release 3.1: flat timing       +0.0199   \-        +0.0030    \-        \-    \-          eco_release_3_1.rst
R31   mcc_arb   4.0 run: sign-off              +0.0090   0         +0.0083    0         0     2,827       r31_release_4_0.rst
R31   mcc_bank  4.0 run: sign-off              +0.0018   0         +0.0079    0         0     3,381       r31_release_4_0.rst
R31   mcc_top   4.0 run: placement             +0.0188   0         \-         \-        \-    \-          r31_release_4_0.rst
R31   mcc_top   4.0 run: clock tree            +0.0301   0         +0.0077    \-        \-    \-          r31_release_4_0.rst
R31   mcc_top   4.0 run: global route          +0.0124   0         +0.0078    0         \-    \-          r31_release_4_0.rst
R31   mcc_top   4.0 run: detailed route        \-        \-        \-         0         0     \-          r31_release_4_0.rst
R31   mcc_top   4.0 run: timing ECO, 2 rounds  +0.0107   0         +0.0144    \-        0     \-          r31_release_4_0.rst
R31   mcc_top   4.0 run: sign-off              +0.0107   0         +0.0076    0         0     3,294       r31_release_4_0.rst
R31   levels    4.0 run: flat timing, by hand  +0.0107   \-        -0.0124    \-        \-    \-          r31_release_4_0.rst
R32   mcc_bank  4.0 clean run: global route    -0.0059   0         +0.0091    0         \-    \-          r31_release_4_0.rst
R32   mcc_arb   4.0 clean run: global route    +0.0101   0         +0.0092    0         \-    \-          r31_release_4_0.rst
R33   mcc_arb   4.0 run: sign-off              +0.0090   0         +0.0083    0         0     2,827       r33_release_4_0.rst
R33   mcc_bank  4.0 run: sign-off              +0.0018   0         +0.0079    0         0     3,381       r33_release_4_0.rst
R33   mcc_top   4.0 run: timing ECO, 2 rounds  +0.0107   0         +0.0144    \-        0     \-          r33_release_4_0.rst
R33   mcc_top   4.0 run: sign-off              +0.0107   0         +0.0076    0         0     3,335       r33_release_4_0.rst
R33   levels    4.0 run: flat timing           +0.0107   \-        +0.0076    \-        \-    \-          r33_release_4_0.rst
R34   mcc_arb   release 4.0: release run       +0.0090   0         +0.0083    0         0     2,827       r34_release_4_0.rst
R34   mcc_bank  release 4.0: release run       +0.0018   0         +0.0079    0         0     3,381       r34_release_4_0.rst
R34   mcc_top   release 4.0: timing ECO        +0.0107   0         +0.0144    \-        0     \-          r34_release_4_0.rst
R34   mcc_top   release 4.0: release run       +0.0107   0         +0.0076    0         0     3,335       r34_release_4_0.rst
R34   levels    release 4.0: flat timing       +0.0107   \-        +0.0076    \-        \-    \-          r34_release_4_0.rst
====  ========  =============================  ========  ========  =========  ========  ====  ==========  ==============================
