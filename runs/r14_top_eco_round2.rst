==========================================
R14 Top ECO, second round on one slew miss
==========================================

1 Run
=====

The top's ECO was run again from its second round on the database, SPEF
and changed-cell list of R13's first round (``ECO_RESUME_ROUND=2``), in the
build folder of R13, with 8 router threads. Nothing before the ECO was
rebuilt.

R13 left one slew miss, ``wire11908/A`` at 395.6 ps against 320 ps at the
slow corner. Its net runs 214 um of route guides round ``u_bank1`` on M2
and M3: north on M3 in the channel between ``u_bank0`` and ``u_bank1`` to
y 177, east on M2 above ``u_bank1``, and south on M3 in the channel between
``u_bank1`` and ``u_bank2``. A probe in its own session sized the driver
alone: ``BUFx6f`` gave 322 ps and ``BUFx12f`` 305 ps, so a larger driver
meets the limit only at the largest buffer, by 15 ps, on a net whose
length is the cause. The ECO therefore gained a step for such nets.

* ``buffer_slew_misses`` (``flow/eco_top_session.tcl``) reads the slew
  violators that ``report_check_types -max_slew -violators`` lists after
  routing, and puts one ``BUFx4f`` halfway along the net's route guides,
  driving the loads beyond that point. It runs in the slow-corner sessions
  before ``repair_design``.
* Rounds after the first repair each corner alone, slow first (slow, slow,
  fast, fast, typical, typical), for up to three rounds.
* A stage can resume at round N from round N-1's database, SPEF and list
  of changed cells (``ECO_RESUME_ROUND``).

The first try ran ``repair_design`` before the new step. It placed a
``BUFx2`` of its own (``wire16993``) at x 147.8, y 126.7, over ``u_bank1``,
which the legalizer would have moved back beside the driver. That try was
stopped before routing, and the step order was changed to the one above.

2 Results
=========

The midway buffer went to x 181.26, y 177.555 in the north strip. The
round changed one cell and routed two nets again. Detailed routing took 48
minutes and ended with no violation. The stage took 3,308 s, and 1,530
cells changed over both rounds. The checks after the round's routing and
extraction, each corner timed alone, read as follows (ns).

=========  ========  ========  =========================
Corner     Setup     Hold      Slew, capacitance, fanout
=========  ========  ========  =========================
slow       +0.0032   +0.0361   0
typical    +0.1630   +0.0213   0
fast       +0.2418   +0.0042   0
=========  ========  ========  =========================

Setup and hold are those of R13's first round: the new buffer is on a path
with slack to spare. The final stage (fill and GDS) then took about three
minutes.

Sign-off run with ``--only electrical,slack`` on the final database: PASS,
setup +0.002163 ns and hold +0.014948 ns, both the worst over the corners
and modes of the sign-off command's own sessions.

The project's flat checks on the R11 partitions and the R14 top, flow
extraction:

* ``check-clock-levels``: pass at SS (insertion at most 505.4 ps, skew
  69.7 ps) and FF (308.9 ps, 61.5 ps).
* ``check-flat-timing-flow``: pass in modes ``func`` and ``shift`` at SS and
  FF; none of the 32 buses fails. The whole design reads +0.0022 ns of
  setup and +0.0370 ns of hold at SS, +0.2459 ns and +0.0069 ns at FF, with
  no slew, capacitance or fanout violation. The port budgets refer to
  ``pipe3_rsp_data[192]_reg`` at 469.2 ps (SS) and to a register at 278.3
  ps (FF) for ``clk``, and at 91.7 and 54.1 ps for ``pclk``.

The partitions were signed off again (SIGNOFF PASS) with the build folder
read inside the project root, and the top's ``levels`` check then passed
with ``--only levels``. Their pending rows (``mcc_top:levels`` and
``mcc_top:electrical``) were removed.

3 Not completed
===============

The top's full sign-off run was started on the R14 layout and was cut off
with the machine, which was shut down before the run ended. It gave no
verdict and its report was not written. The build folder was lost with the
machine, so the per-bus figures of the flat timing of R14 were not kept.
The bus plan's table stays that of R13 and says so; R14 changed one cell
and two nets of that layout.

The layout is rebuilt from synthesis on the new machine (run R15). A clean
rebuild of the ECO places the midway buffer already in its first round,
whereas R14 resumed at the second round from R13's first, so R15's top is
not the R14 layout and its figures are to be read again.
