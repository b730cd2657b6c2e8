=============================================
R02 Bank placement and the lane select fanout
=============================================

1 Cause
=======

The first placement of ``mcc_bank`` (``make place-bank``) ended at
-0.030 ns of worst setup slack and -2.71 ns of TNS at the slow corner. Every
failing endpoint was a lane output, and every path started at one of the
four lane select flops, each of which fed 268 AND gates across the lane
band. The report shows five buffers between the flop and the gate:

.. code-block:: text

   78.54   78.54 ^ line_pipe_q[3]_reg/QN (SDFHx1_ASAP7_75t_R)
   15.70   94.23 v _18666_/Y (INVx1_ASAP7_75t_SL)
   29.18  123.41 v place2746/Y (BUFx10_ASAP7_75t_SL)
   43.44  166.85 v rebuffer5788/Y (BUFx12f_ASAP7_75t_SL)
   27.16  194.01 v rebuffer5604/Y (BUFx12f_ASAP7_75t_SL)
   23.38  217.39 v rebuffer5796/Y (BUFx2_ASAP7_75t_SL)
   19.61  237.00 v clone5582/Y (BUFx12f_ASAP7_75t_SL)
   22.50  259.50 v _19191_/Y (AO21x1_ASAP7_75t_SL)
   ...
  -30.02   slack (VIOLATED)

An earlier placement under the first lane budgets (60 ps on the lane inputs
and 898 ps on the outputs, 180 ps for the own segment) missed by 0.149 ns,
which led to the budgets of 300 ps for the own segment and 150 ps per slot
that the bank constraints now state.

2 Fix
=====

The bank holds each lane's select in 17 copies, one for every 16 line bits.
Synthesis marks the copies to keep (``setattr -set keep`` on the flops that
drive ``lane_select_q``), because it merges equal registers otherwise. The
cost is 68 flops.

3 Result
========

Both runs used the same scripts, settings and thread count.

=========================  ===========  ===========  ========  =========
Run                        WNS (ns)     TNS (ns)     Flops     Cells
=========================  ===========  ===========  ========  =========
one select per lane        -0.030       -2.71        3,602     18,631
17 copies per lane         -0.0007      -0.0096      3,676     18,912
=========================  ===========  ===========  ========  =========

The worst path is now the feedthrough of a lane slot (input buffer, AO21,
two buffers), 150.7 ps against 150 ps. Both figures come from placement
with ideal clocks and estimated wires, before the clock tree.
