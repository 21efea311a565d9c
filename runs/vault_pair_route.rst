vault_pair: route, repair and sign-off timing
=============================================

The partition routes from the clock stage to GDS in about a minute with six threads: global
route on M2 to M6, repair on its wires, detailed route, a repair stage on extracted wires,
fill, and the GDS merged by KLayout with the queue macros as empty cells. Global route ended
without overflow (the first routes were 2,789 tracks short on 784 gcell edges, and the
tightest gcell stands at 116% of what detailed routing can fill). The router left no violation,
and the technology LEF's antenna rules found none.

.. code-block:: text

   Total          1009836        277049           27.44%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0001] Found 0 pin violations.

The first routed layout was run through sign-off's timing groups (slack, electrical, clocks,
sdc, constrained, exceptions) with the routed DEF and GDS. Clocks, constrained and exceptions
passed. It failed on:

.. code-block:: text

   fail port_buffers: 113 ports meet logic with no buffer or pad between: ring_in_valid, scan_out[3], spine_data[103] ...
   fail hold/func/FF: -0.002438 ns (at least 0), crst_n to core_rst$_DFF_P_/D; 4 of 6076 endpoints miss
   fail hold/shift/FF: -0.028659 ns (at least 0), u_ring_node.counter_req[2]$_DFFE_PP_/QN to u_port0.u_error_counter.u_req_sync.stage1$_DFF_P_/D; 47 of 6124 endpoints miss
   fail input_delay/func: scan_in[0], scan_in[1], scan_in[2]: no [[timing.port]] gives input_ns
   fail driver/func: cclk, rclk, scan_in[0] and 5 more: driven by BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver

Placement now buffers every port, and the routed repair stage always runs, with a hold margin
of 6 ps for the few picoseconds by which the sign-off extraction reads hold worse. The shift
mode's hold misses are between the three trees, which share SCLK in shift: a synchronizer's
first stage or a chain link clocked from one tree is fed from another. A second repair session
on the shift constraints cleared them in the flow's timer, but its 493 hold buffers sat on
functional paths too and took functional setup at SS to -41 ps (TNS -4,293 ps), so it was
dropped. The scan ports' budgets, loads and the clock ports' drivers need entries in the
sign-off configuration.

===============================  ===================  ===================
figure                           first routed         ports buffered, ECO
===============================  ===================  ===================
setup WNS SS / FF                +3.4 / +76.4 ps      +4.2 / +71.8 ps
hold WNS SS / FF (flow)          +12.0 / +4.5 ps      +25.2 / +5.6 ps
hold buffers (share of area)     2,502 (5.79%)        2,232 (4.93%)
SLVT share of cells              27.3%                27.2%
cell area                        2,936 um2            2,988 um2
overflow, router violations      0, 0                 0, 0
sign-off setup slack (worst)     +14.9 ps             +1.6 ps
sign-off hold, func (worst)      -2.4 ps (4 ends)     met
sign-off hold, shift (worst)     -28.7 ps (47 ends)   -36.1 ps (5 ends)
sign-off electrical              113 unbuffered       pass
===============================  ===================  ===================

The second routed layout passes electrical, clocks, constrained and exceptions. Five shift-mode
ends still miss hold, all a ring node's counter request into a counter's synchronizer in the
vault or core domain (RCLK tree against the deeper trees under SCLK). The sdc group fails only
on the missing port entries of the scan and clock ports.

Not run here: sign-off's layout, drc, lvs, power, ir and function groups. The macros' paths rest
on their typical view and are estimates. The top's floorplan was not rebuilt with the narrower
partition.
