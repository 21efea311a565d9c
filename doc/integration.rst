Integration notes
=================

Rawanga-XBAR is delivered as one hard block, ``xbar``, with its eight ``vault_pair`` partitions
inside. Its outline is a 2:1 rectangle with a notch at the north-east corner, 30% of the width by
25% of the height, for the die's test and thermal-sensor controller. The link PHYs must stand
against its west edge, the vault controllers along its south edge, and the test controller in the
notch. The hand-off contains GDS, an abstract LEF, Liberty views, the netlist, SPEF and the SDC for
each mode, built by ``make``.

Clocks and resets
-----------------

.. list-table:: Clocks you provide
   :header-rows: 1
   :widths: 20 14 12 54

   * - port
     - frequency
     - edge
     - notes
   * - ``cclk``
     - 1.41 GHz
     - north
     - enters near the middle of the north edge, west of the notch
   * - ``lclk0`` to ``lclk3``
     - 937.5 MHz
     - west
     - the PHY's clock, the one its beats and tokens are timed against
   * - ``vclk0`` to ``vclk7``
     - 1.25 GHz
     - south
     - under its partition, the clock of the two controllers of that partition
   * - ``rclk``
     - 100 MHz
     - north
     - the clock of the ring requester
   * - ``sclk``
     - 100 MHz
     - notch
     - scan shift only

All clocks may be mutually asynchronous. Every clock must run while its reset is asserted, and
``lclk``, ``vclk`` and ``cclk`` must run whenever the ring reads a counter in their domain,
because the ring waits for the counter's handshake.

Each reset is active low, asynchronous at the pin and synchronized inside. Hold it for at least 8
cycles of its own clock. At power-up assert all resets together for at least 8.6 ns (8 LCLK
cycles), and ``rrst_n`` for at least 80 ns. The ring's requester must share ``rrst_n``. After that you may reset any domain alone at any time.
The link reset must also reset that link's PHY, and a vault reset must also reset the two vault
controllers of that partition, because the crossbar restarts their tokens and credits from zero.
What each reset does is given in :ref:`spec-resets`.

PHY obligations
---------------

* Send a beat only while holding a token, and add ``link<L>_token_count`` to your count in every
  cycle. Hold no tokens after a link reset.
* Start every packet in the low flit of a beat with ``link<L>_start`` high.
* Fill the high flit of an odd packet's last beat with a null flit (any value).
* Meet 430 ps of input and output delay on LCLK at the west edge.

A beat sent without a token is dropped and counted as an error. A damaged length field costs
only its own packet, because the next start flag reframes the link.

Vault-controller obligations
----------------------------

* Accept one flit in every cycle in which ``vault<V>_valid`` is high. The port sends only against
  your credits, so there is no back-pressure.
* Return one credit per freed entry by pulsing ``vault<V>_credit``, only while
  ``vault<V>_ready`` is high. After a vault reset send one credit per entry once
  ``vault<V>_ready`` has risen.
* Meet 360 ps of input and output delay on VCLK at the south edge, within the partition's span.

A packet with an ingress error arrives with its CRC inverted, and you should treat it as you
treat a packet with a CRC error on the link.

Ring requester
--------------

Present one word at a time, for one RCLK cycle while ``ring_ready`` is high, and wait for it on
``ring_out_valid`` before presenting the next. If ``ring_ready`` falls while a word is out, the word
is lost, so present it again once ``ring_ready`` is high. The ring word and the registers are in
:ref:`interface`.

Scan
----

With ``test_mode`` high every clock root takes ``sclk`` and every reset follows its pin. The
eight chains run from ``scan_in`` to ``scan_out``, and every chain segment ends in a lockup latch
on its last flip-flop's clock, so a chain may hop between clock trees of any depth. Keep
``scan_en`` and ``scan_in`` low and ``test_mode`` static in functional operation. Only shift is
timed, at 100 MHz.

Partition abstracts
-------------------

The top is built against an abstract of ``vault_pair``: its LEF (outline, pins on M3 and M5 at the
north and south edges, supply pins on M6, obstructions up to M6) and its Liberty view for each
corner, whose timing arcs include the delay of its own CCLK, VCLK and RCLK trees. The outline must
stay at most 64.0 um wide, or the row of eight no longer fits (see :ref:`spec-floorplan`). The top
balances its CCLK tree and the strip's VCLK sinks against the latencies in the abstract, so a
partition rebuilt with another tree needs the top's clock tree rebuilt too.

The LEF closes M1 to M6 over the core. In the 0.54 um band between the core and each pin edge it
shows the partition's wires as routed, not merged into one shape. The partition keeps its own
wires off the M3 and M5 tracks on either side of every pin, over the pin's length and two track
pitches more, so your wire can come down onto any pin from outside the block. If you replace the
abstract, keep the band's shapes exact, since a merged obstruction covers the pins.

Power
-----

The block's supply pins are the top's M7 straps. Connect them from above over the whole area, so
that the 3% static IR-drop limit per rail is left to the block, 2% at the top and 1% in
each partition. The SRAMs alone draw 108.8 mW (32 mW in the input buffers and 9.6 mW in each
partition's queues). The logic's power is not yet measured and will be given from the workload
run's activity.

Floorplan at the die
--------------------

The four link ports, with their clocks and resets, lie on the northern 130 um of the west edge,
link 0 northmost. Each partition's vault clock, reset and two vault ports lie on the south edge
within the partition's own span. ``cclk``, ``crst_n``, ``rclk``, ``rrst_n`` and the ring lie on
the north edge west of the notch, and the test ports on the notch's two edges.

Nothing of the block lies in the notch, and its abstract marks the notch as outside the block.
