vault_pair: first placement
===========================

The partition was synthesized, floorplanned, scanned and placed at full size with the core
clock at 709 ps, then timed at the slow corner (SS, 0.63 V, 100 C) with the 5% derates of
the constraints, ideal clocks and placement parasitics. The stages ran in under 15 seconds
with four threads (``make vault_pair``).

Synthesis gave 16,172 cells (2,743 flip-flops, 8 macros, SLVT 15.6%). The placed design
holds 4,582 um2 of cells and macros, 59% of the 62.92 x 123.12 um core, and four scan chains
of 685 to 686 flops with two lockup latches.

The first placement missed CCLK by 47.8 ps on the vault port's CRC data term, from the
lane-select register (``u_select.data``) through about fifteen XOR levels to
``u_write.term_full``. Synthesis had built that path to the clock by its own estimate, with
nothing left for wires. Synthesizing under a late derate 5% above the layout's gave it room:

=========  =================  ==================
clock      derate 1.05        derate 1.10
=========  =================  ==================
CCLK       -47.8 ps           -9.4 ps
VCLK       +18.5 ps           +29.7 ps
RCLK       +2,417 ps          +2,414 ps
crossings  +118.2 ps          +123.7 ps
TNS        -801.9 ps          -9.4 ps
cells      16,092             16,172
=========  =================  ==================

The remaining miss is the output ``queue_free[1]``, whose register also drives the next
scan input across the block, so its output carries 15 fF and a 171 ps slew:

.. code-block:: text

   queue_free[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)   108.4   108.4 ^
   _16514_/Y (INVx2_ASAP7_75t_SL)                     27.7   136.1 v
   rebuffer1289/Y (BUFx3_ASAP7_75t_SL)                29.2   165.3 v
   queue_free[1] (out)                                 0.4   165.7 v
   output external delay                                      -531.8
   data required time                                          156.2
   slack (VIOLATED)                                             -9.4

The worst path between registers now meets with 1.5 ps to spare:

.. code-block:: text

   u_port1.u_write.crc_state[28]$_DFFE_PP_/QN          64.5    64.5 v
   ... 15 cells of the CRC state update and tail insertion ...
   u_port1.u_write.queue_wdata[229]$_DFF_P_/D                 644.2 ^
   data required time                                          645.7
   slack (MET)                                                   1.5

Congestion was not measured beyond the placer's estimate: the top 1% of routing cells stands
at 1.13 of the target and the top 5% at 0.88 horizontally and 1.07 vertically, the vertical
demand coming from the 1,152 north pins fanning down into the lane selects. Neither the
clock tree, timing repair, routing nor the fast corner has been run.
