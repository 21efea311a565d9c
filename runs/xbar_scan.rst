xbar: scan chains at the top
============================

The floorplan stage swaps every flop of the top for its scan twin (11,066 flops, DFFHQN to SDFH
of the same drive and threshold), with scan_en on each scan enable. After a first global
placement, ``xbar_scan_stitch`` (``flow/xbar/scan.tcl``) stitches the top's eight chains by
place, and the placement starts again for timing with the chains in.

Chain c runs from ``scan_in[c]`` through half of one link's receive flops (link c/2), the four
chains of ``u_pair<c>``, an eighth of the ring flops, the vault strip of partition c and an
eighth of the core flops, to ``scan_out[c]``. The core flops are shared so that every chain
holds 1,383 or 1,384 of the top's flops. Every chain ends on core flops, because the scan
outputs are timed on the core clock in functional mode, and never on a synchronizer's first
stage. The partition's chains follow each other in their own domains (core, core, core to vault,
vault to ring, as its timing view's scan ports tell), so they are joined without a latch. At
every other change of domain the chain passes a DLLx1 lockup latch clocked like the register that
launches into it: three a chain, 24 in all. The flow groups flops by the clock port behind them,
through the AO22 clock muxes' functional leg (A1), which the shared scan library now follows.

.. code-block:: text

   scan: 4120 flops on cclk
   scan: 206 flops on rclk
   scan: 1157 flops on lclk0        (and on lclk1, lclk2, lclk3)
   scan: 264 flops on vclk0         (and on vclk1 to vclk7)
   scan: chain 0 has 1383 top flops and the four chains of u_pair0, scan_in[0] to scan_out[0]
   scan: 24 lockup latches

The ties that held the partitions' scan inputs and the top's scan outputs low are removed. The
floorplan check now fails if a scan output or a partition's scan input is still tied.

In functional mode scan_en is low, but the timer still times the scan inputs. Paths through the
lockup latches cross between asynchronous clocks. A false path through the latches' outputs
left them without a bound, which sign-off's crossing check refused, so the functional
constraints now bound them by the core period with no hold check, like the other crossings.

Shift check
-----------

``scripts/scan_flush.sh xbar`` traced and flushed the chains of the placed layout (the routed
netlist does not exist yet for a clean route, see the route record):

.. code-block:: text

   scan: chain 0 has 4130 flops, 3 lockup latches, inverts 0
   scan: chain 3 has 4131 flops, 3 lockup latches, inverts 1
   scan: 11098 of 11098 scan flops on the chains
   xbar scan chain 0: 12390 bits compared, 0 mismatches, walking one out after 4130 cycles
   xbar scan: 8 passed, 0 failed

The shift mode's hold at the chains' changes of domain was not timed by the flow, which repairs
the functional constraints only; sign-off's shift timing was not run on the top.
