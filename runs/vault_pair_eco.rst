vault_pair: shift-mode crossings on the routed layout
=====================================================

The whole sign-off of the routed partition failed slack in shift mode only, at every corner,
on five endpoints:

.. code-block:: text

   fail hold/shift/SS: -0.032407 ns (at least 0), u_ring_node.counter_req[2]$_DFFE_PP_/QN to u_port0.u_error_counter.u_req_sync.stage1$_DFF_P_/D; 5 of 6124 endpoints miss, by 0.1125 ns in all
   fail hold/shift/TT: -0.033652 ns (at least 0), u_ring_node.counter_req[2]$_DFFE_PP_/QN to u_port0.u_error_counter.u_req_sync.stage1$_DFF_P_/D; 5 of 6124 endpoints miss, by 0.1336 ns in all
   fail hold/shift/FF: -0.03609 ns (at least 0), u_ring_node.counter_req[1]$_DFFE_PP_/QN to u_port1.u_delivered_counter.u_req_sync.stage1$_DFF_P_/D; 5 of 6124 endpoints miss, by 0.1501 ns in all

Four are the ring node's counter requests into the first stage of each counter's request
synchronizer. In shift every root carries SCLK, so the request leaves the ring tree at about
36 ps (FF) and is captured on the core or vault tree at about 104 ps, through one inverter.
The fifth is the raw vault reset into its synchronizer, timed in shift from the mean arrival.
In functional mode all five are crossings with no hold check, so the repair stage, which
times the functional constraints, never sees them. A whole shift-mode hold repair was tried
before and dropped, because its 493 buffers also lengthened functional paths (setup -41 ps).

The repair stage now puts one delay cell in front of each of these five pins before its
repairs (HB4xp67 on the four requests, HB2xp67 on the reset), legalizes them with every other
cell locked, and keeps them from later resizing. The router then wires them with the rest of
the round. On the flow's extraction the five pins went from -29.5..-32.6 ps to +10.9..+13.4 ps
at FF and from -21.0..-29.2 ps to +52.1..+73.9 ps at SS.

Sign-off's slack, electrical, clocks and routing groups on the new layout:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 76 s
   PASS  electrical   13 of 13 items passed, 91 s
   PASS  slack        36 of 36 items passed, 91 s
   PASS  clocks       16 of 16 items passed, 277 s

===============================  ========================  ====================
sign-off figure                  before                    five delay cells
===============================  ========================  ====================
setup, func SS / TT / FF         +1.6 / +51.4 / +71.6      +1.6 / +51.4 / +71.6
hold, func SS / TT / FF          +24.9 / +14.3 / +7.8      +24.9 / +14.3 / +7.8
setup, shift SS / TT / FF        +2,230 / +2,305 / +2,345  unchanged
hold, shift SS / TT / FF         -32.4 / -33.7 / -36.1     +22.4 / +11.3 / +3.0
clock-pin slew at TT (limit 60)  21.3                      21.3
hold buffers (share of area)     2,232 (4.93%)             2,231 (4.93%)
SLVT share of cells              27.19%                    27.19%
===============================  ========================  ====================

All figures are in ps. The worst shift-mode hold is now a Gray pointer into its synchronizer
(``u_port0.u_read.freed_gray[5]`` to ``u_port0.u_write.u_freed_sync.stage1[5]``, +3.0 ps at
FF). Not run here: the function, layout, drc, lvs, power and ir groups. Paths through the
queue macros rest on their typical view and are estimates.

Sixteen more handshake registers
--------------------------------

Each buffer handshake now stays down for 16 cycles before it clears its pointers, which adds
16 registers to the partition. From that netlist the tree builder gave a core tree about
20 ps deeper (166 to 189 ps at SS) and a vault tree about 30 ps shallower, and the lane-select
gates came out with two and three buffers below them, where the clock stage had expected one.
The flow as it stood then missed:

.. code-block:: text

   fail setup/func/SS: -0.017281 ns (at least 0), spine_dest[7] to u_port1.u_write.u_select.u_data_gate.u_icg/ENA; 2 of 6157 endpoints miss, by 0.01987 ns in all
   fail hold/shift/FF: -0.017912 ns (at least 0), u_port1.u_read.freed_gray[6]$_DFFE_PP_/QN to u_port1.u_write.u_freed_sync.stage1[6]$_DFF_P_/D; 52 of 6156 endpoints miss, by 0.2737 ns in all
   FAIL: SCLK SS skew 122.4 ps (limit 120), insertion 63.4 to 185.8 ps (limit 650), 2767 pins

The flow's own clock stage, as it was before these changes, missed the same way on this netlist
(SCLK skew 125.8 ps, setup -18.1 ps at SS in the flow), so the cause is the new tree. Three
changes followed:

- Repair had sized the lane-select gates to ICGx8DC, whose enable setup is 20 ps longer than
  ICGx3's, on the path that sets the partition's setup slack. The clock stage now holds them at
  ICGx5, whose enable setup is that of ICGx3, and keeps them from later resizing.
- The vault side's Gray pointers and handshake flags into the core side's synchronizers (18
  pins) now miss in shift like the ring's requests, so they get a delay cell each (HB3xp67),
  23 pins in all.
- The ring tree gets one buffer ahead of its root, which takes it from 64 to 86 ps at SS and
  SCLK skew to 102.8 ps. The ring's requests into the counters' synchronizers, which missed by
  1.9 ps in shift at FF with the other two changes alone, then meet.

Sign-off's slack, electrical, clocks and routing groups pass on the layout of this netlist:

================================  ====================  ====================
sign-off figure                   flow as it stood      three changes
================================  ====================  ====================
setup, func SS / TT / FF          -17.3 / n.r. / n.r.   +3.4 / +57.6 / +81.2
hold, func SS / TT / FF           n.r.                  +19.9 / +12.0 / +5.8
hold, shift SS / TT / FF          -8.2 / -14.0 / -17.9  +17.4 / +7.8 / +2.4
clock-pin slew at TT (limit 60)   n.r.                  21.6
SCLK skew at SS (own check, 120)  122.4                 102.8
hold cells (share of area)        2,148 (4.38%)         2,062 (4.37%)
SLVT share of cells               25.15%                25.34%
================================  ====================  ====================

All figures are in ps, and n.r. marks a figure that the failing run did not report. Of the
hold cells, 1,397 still stand between the spine and the lane-select registers (their gates
now hang one level down and drive their own trees, so port 1's registers come about 7 ps
after the mean at FF) and 277 at the macros' write pins. Not run here: the function, layout,
drc, lvs, power and ir groups.
