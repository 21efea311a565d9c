Integration notes
=================

Rawanga-XBAR is delivered as one hard block, ``xbar``, with its eight ``vault_pair`` partitions
inside. Its outline is a 2:1 rectangle of 523.8 x 261.9 um with a notch at the north-east
corner for the die's test and thermal-sensor controller. The link PHYs must stand against its
west edge, the vault controllers along its south edge and the test controller in the notch. You
supply every clock and reset from outside, and power from above over the whole block.

Release 1.3 (commit fdce144, layouts of runs vault_pair_17 and xbar_40) is signed off: in its
release run (record "Release 1.3") both levels pass sign-off, and every own check passes except
the check of release 1.2's own power targets, one of which, the top's logic power, is missed
(see Power). Its layouts are release 1.2's (commit 184b0f5, runs vault_pair_15 and xbar_37) with
more cells raised to higher thresholds, the same footprints and wires, and the same timing views
of the partition; release 1.2 is the previous signed-off release, and release 1.1 (commit
6a35021, runs vault_pair_12 and xbar_24) the one before. Figures of sections below that name
release 1.2's runs were measured on its layouts, which release 1.3 keeps but for thresholds;
those that name run xbar_11 or xbar_24 come from earlier signed-off layouts and were not measured
again. See Known limits and open items.

Pins
----

Signal pins are 0.3 um long and end on the die edge, except the test pins, which end 0.1 um
inside the notch's edges. Coordinates are in um from the die's south-west corner, in the
signed-off layout.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 18 30 8 10 34

   * - edge
     - pins
     - layer
     - pitch
     - place
   * - west
     - ``link<L>_valid``, ``link<L>_start``, ``link<L>_data``, ``link<L>_token_count``,
       ``lclk<L>``, ``lrst<L>_n`` (1,052)
     - M4
     - 0.096 um
     - each link in its own quarter of the edge above the partition row, link 0 northmost
       (y 231.6 to 256.7 for link 0, 136.7 to 161.8 for link 3)
   * - south
     - ``vault<V>_flit``, ``vault<V>_valid``, ``vault<V>_ready``, ``vault<V>_credit``,
       ``vclk<P>``, ``vrst<P>_n`` (264 a partition)
     - M5
     - 0.192 um
     - within partition P's span, port 2P west of ``vclk<P>`` and ``vrst<P>_n`` and port
       2P+1 east of them (x 17.3 to 67.8 for partition 0, then 62.64 um further a partition)
   * - north
     - ``cclk``, ``crst_n``, ``rclk``, ``rrst_n``, ``ring_in_*``, ``ring_out_*``,
       ``ring_ready`` (91)
     - M5
     - 0.192 um
     - x 253.3 to 270.5, with ``cclk`` at the die's centre line (x 261.9)
   * - notch, south edge
     - ``sclk``, ``test_mode``, ``scan_en``, ``scan_in[7:0]`` (11)
     - M5
     - 0.96 um
     - x 376.7 to 386.3, at y 196.56
   * - notch, west edge
     - ``scan_out[7:0]`` (8)
     - M4
     - 0.96 um
     - y 206.6 to 213.3, at x 366.66
   * - whole area
     - ``VDD``, ``VSS``
     - M7
     - 10.8 um
     - straps over the whole block (see Power)

Each link's clock and reset stand in the middle of its data pins, so that your link clock can
be routed with the beats. The link, vault and ring ports are specified in :ref:`interface`.

Clocks
------

Every clock is asynchronous to every other. Each pin drives its own tree from a clock mux that
selects ``sclk`` in test mode. The figures below are from flat timing of the release layouts
(runs vault_pair_17 and xbar_40, record "Release 1.3"; release 1.2's flat timing gives the same
clock figures) with the partitions' netlists and
parasitics. Latency is
taken from the clock pin to every register clock pin of both levels, midway between early and
late, with clock gates and SRAMs left out. Insertion is the latest of these.

.. list-table:: Clocks at their pins
   :header-rows: 1
   :widths: 13 16 10 10 13 13 25

   * - clock
     - pin
     - edge
     - period
     - skew SS (FF)
     - insertion SS (FF)
     - limit (skew, insertion)
   * - CCLK
     - ``cclk``
     - north
     - 709 ps
     - 105.6 (74.4) ps
     - 460.8 (302.3) ps
     - 120 ps, 650 ps
   * - LCLK0 to LCLK3
     - ``lclk0`` to ``lclk3``
     - west
     - 1066 ps
     - 15.1 (20.9) ps
     - 273.3 (179.2) ps
     - 60 ps, 380 ps
   * - VCLK0 to VCLK7
     - ``vclk0`` to ``vclk7``
     - south
     - 800 ps
     - 47.3 (37.5) ps
     - 231.3 (150.3) ps
     - 60 ps, 380 ps
   * - RCLK
     - ``rclk``
     - north
     - 10 ns
     - 103.5 (55.7) ps
     - 427.7 (271.2) ps
     - none
   * - SCLK
     - ``sclk``
     - notch
     - 10 ns
     - 152.3 (109.7) ps
     - 855.8 (478.6) ps
     - none

Every port budget counts from the
mean arrival of its clock at the block's registers behind the port, not from the pin, so you must
bring the PHY's or the controller's clock to that arrival within your own margin. The functional
clocks' mean arrivals at the top's registers are not recorded, and the insertion figures above
bound them.

Every clock must run while its reset is asserted. ``cclk``, ``lclk<L>`` and ``vclk<P>`` must also
run whenever the ring reads a counter in their domain, because the ring node waits for the
counter's handshake. At other times a clock may stop, and the block goes on when it runs again.

Resets
------

Each reset pin is active low, asynchronous at the pin and synchronized inside by two flops of
its own clock, so its release needs no timing against the clock. Hold each reset for at least 8
cycles of its own clock, with that clock running. At power-up assert all of them together, for
at least 8.6 ns (8 LCLK cycles) on the core, link and vault resets and 80 ns on ``rrst_n``. After
that you may reset any domain alone at any time.

.. list-table:: A reset of one domain alone
   :header-rows: 1
   :widths: 16 14 70

   * - reset
     - minimum
     - what the ports do
   * - ``crst_n``
     - 8 CCLK, 5.7 ns
     - Link ports keep taking beats and returning tokens. A packet whose header arrives before
       the core side runs again is dropped whole. Vault ports keep sending the packets already
       in their queues and keep counting credits. Counters on CCLK read 0.
   * - ``lrst<L>_n``
     - 8 LCLK, 8.6 ns
     - Reset the PHY with it, because it then holds no tokens. The packet being received is
       lost. ``link<L>_token_count`` stays 0 until both sides run. The first tokens appear
       within 48 LCLK cycles if the core side holds no packets of the link, or else once it
       has delivered those it holds.
   * - ``vrst<P>_n``
     - 8 VCLK, 6.4 ns
     - Reset the partition's two controllers with it, because the ports then hold no credits.
       ``vault<V>_valid`` and ``vault<V>_ready`` fall on both ports and a packet partly sent is
       lost. ``vault<V>_ready`` rises within 8 VCLK cycles of the release.
   * - ``rrst_n``
     - 8 RCLK, 80 ns
     - A word on the ring is lost and ``ring_ready`` is low. Counters keep counting.
       ``ring_ready`` rises within 8 RCLK cycles of the release.

With ``test_mode`` high every synchronized reset follows its pin. The full rules are in
:ref:`spec-resets`, and the outcome at the ports in the interface's reset tables.

Port budgets
------------

A budget is the part of the clock period taken outside the block, as input or output delay. The
minimum delay is 0 on every port, so your side must hold each input until the clock edge that
samples it, and the block's outputs change no earlier than the edge that launches them.

.. list-table:: Functional mode
   :header-rows: 1
   :widths: 30 14 10 14 14 18

   * - ports
     - clock
     - edge
     - input
     - output
     - other side
   * - ``link<L>_valid``, ``link<L>_start``, ``link<L>_data`` in, ``link<L>_token_count`` out
     - LCLK L
     - west
     - 430 ps
     - 430 ps
     - the PHY
   * - ``vault<V>_credit`` in, ``vault<V>_valid``, ``vault<V>_flit``, ``vault<V>_ready`` out
     - VCLK V/2
     - south
     - 360 ps
     - 360 ps
     - the controller
   * - ``ring_in_*`` in, ``ring_out_*``, ``ring_ready`` out
     - RCLK
     - north
     - 5 ns
     - 5 ns
     - the ring requester
   * - ``scan_out``
     - CCLK
     - notch
     -
     - 354.5 ps
     - the test controller
   * - resets
     - none
     -
     - asynchronous
     -
     -

In functional mode ``test_mode``, ``scan_en`` and ``scan_in`` must be held low. The constraints
take them as constant, so nothing times them.

.. list-table:: Shift mode
   :header-rows: 1
   :widths: 46 14 20 20

   * - ports
     - clock
     - input
     - output
   * - ``scan_in`` and every functional input, resets included
     - SCLK
     - 5 ns
     -
   * - ``scan_out`` and every functional output
     - SCLK
     -
     - 5 ns
   * - ``test_mode``, ``scan_en``
     - static
     - held high
     -

Scan shift
----------

With ``test_mode`` high, the clock mux at each of the fourteen clock roots selects ``sclk``, so
SCLK reaches every tree through the muxes and no functional clock is needed. The block has
eight chains, from ``scan_in[c]`` to ``scan_out[c]``. Each chain takes in turn part of one link's
receive flops, the four chains of ``u_pair<c>``, part of the ring flops, the vault strip of
partition c and part of the core flops. A lockup latch stands at each of the chain's three
changes of clock domain at the top. Inside a partition its chains follow each other without
one.

The test controller must keep to this timing:

* Set ``test_mode`` and ``scan_en`` before the first shift edge and hold them through the shift.
* Drive ``scan_in`` and hold every functional input (link, vault credit, ring and resets) through
  the shift, and change them only on the falling edge of SCLK, 5 ns after the rising edge. Both
  edges count from the clock pin's mean arrival at the registers, the reference of every shift
  budget.
* Sample ``scan_out`` on the rising edge of SCLK.

The shift constraints of both levels time every input from the falling edge, so a change on
the rising edge is outside what sign-off checked. Capture (``scan_en`` low with ``test_mode``
high) is not a timed mode.

Shift window inside the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the top SCLK reaches each partition's three clock pins (``cclk``, ``vclk``, ``rclk``) through
three clock muxes and trees, so the three pins do not see it at the same time. In shift the
crossings between a partition's core, vault and ring registers are hold paths of one clock. The
arrival at each pin is therefore held to a window: SCLK, late and derated, may reach a pin at
most the pin's window after it reaches either of the other two, early and derated. The
partition's shift constraints carry the window as source latency, so that its own sign-off
closes every crossing for any arrival inside it, and the top's window check
(``make xbar-shift-window``) holds every copy's pins to it at each corner.

.. list-table:: Shift window at a partition's clock pins (ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - capturing pin
     - SS
     - TT
     - FF
   * - ``cclk`` (core)
     - 140
     - 125
     - 115
   * - ``vclk`` (vault)
     - 130
     - 90
     - 60
   * - ``rclk`` (ring)
     - 160
     - 135
     - 125

The window lies inside the block and asks nothing of you beyond SCLK at the ``sclk`` pin. Its
derivation is in the specification's section Clock trees and hold.

PHY obligations
---------------

* Send a beat only while holding a token, and add ``link<L>_token_count`` to your count in every
  cycle. Hold no tokens after a link reset.
* Start every packet in the low flit of a beat with ``link<L>_start`` high.
* Fill the high flit of an odd packet's last beat with a null flit (any value).

A beat sent without a token is dropped and counted as an error. A damaged length field costs
only its own packet, because the next start flag reframes the link.

Vault-controller obligations
----------------------------

* Accept one flit in every cycle in which ``vault<V>_valid`` is high. The port sends only against
  your credits, so there is no back-pressure.
* Return one credit per freed entry by pulsing ``vault<V>_credit``, only while
  ``vault<V>_ready`` is high. After a vault reset send one credit per entry once
  ``vault<V>_ready`` has risen.
* Hold 1 to 255 entries.
* With fewer than 9 entries, free each entry without waiting for the rest of its packet.

A packet with an ingress error arrives with its CRC inverted, and you should treat it as you
treat a packet with a CRC error on the link.

Ring requester
--------------

Present one word at a time, for one RCLK cycle while ``ring_ready`` is high, and wait for it on
``ring_out_valid`` before presenting the next. If ``ring_ready`` falls while a word is out, the
word is lost, so present it again once ``ring_ready`` is high. The ring word and the registers
are in :ref:`interface`.

The LEF closes M1 to M6 over the core. In the 0.54 um band between the core and each pin edge it
shows the partition's wires as routed, not merged into one shape. The partition keeps its own
wires off the M3 and M5 tracks on either side of every pin, over the pin's length and two track
pitches more, so your wire can come down onto any pin from outside the block. Each pin's shapes
include the partition's own wire on the pin's layer from the pin to its first via (up to the
core's edge, 0.54 um in), so a pin in the LEF can reach further in than the 0.084 um drawn at
the edge; that metal is the pin's net, and your wire may end anywhere on it. If you replace the
abstract, keep the band's shapes exact, since a merged obstruction covers the pins, and keep
each pin's own wire in the pin, since as an obstruction it breaks M5's end-of-line keep-out at
the end of your wire (896 markers on run xbar_17).

Power
-----

The supply nets are ``VDD`` and ``VSS``. The top's grid ends in M7 straps, 0.544 um wide, one
``VDD`` and ``VSS`` pair every 10.8 um, and these are the block's supply pins. Below them the
grid has M6 and M5 straps at 5.4 um, M5 straps at 1.08 um over the SRAMs, one more M5 pair
within 1 um of each row end beside an SRAM that the regular straps leave further away, and M1
and M2 rails.
Each partition's own grid ends in M6 straps at 5.4 um, which the top joins to its M7 straps. The
block routes no signal above M7, so connect your grid from M8 down onto the M7 straps over the
whole area.

The static IR-drop limit is 3% per rail in all, shared between the levels because their drops
add: 2% at the top (14 mV at 0.7 V) and 1% in a partition (7 mV). Sign-off feeds each net at its
M7 pins, so the drop in your own grid above them is not part of the block's share.

.. list-table:: Power and static IR drop (release 1.3)
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - ``xbar``
     - ``vault_pair``
     - limit
   * - power at TT, ``workload`` run (estimate)
     - 392.1 mW (release 1.2: 392.5, release 1.1: 403.9)
     - 26.1 mW (26.1, 26.2)
     -
   * - of it, SRAMs: views and adders (estimate)
     - 95.5 + 32.0 mW, and the partitions' 8 x 20.2 mW
     - 10.6 + 9.6 mW
     -
   * - of it, logic (own instances less SRAM views)
     - 55.8 mW (56.0, 66.8)
     - 5.87 mW (5.90, 5.97)
     -
   * - of the logic, clock trees with their gates
     - 11.34 mW: CCLK 5.31, LCLK0-3 4.15, VCLK0-7 1.80, RCLK 0.06, SCLK 0.02
     - 1.44 mW: CCLK 0.91, VCLK 0.52, RCLK 0.01
     -
   * - of the logic, data buffers and delay cells / registers / combinational
     - 17.68 / 16.42 / 10.37 mW
     - 0.62 / 2.24 / 1.56 mW
     -
   * - logic leakage, SS (100 C) / TT / FF
     - 1,146.5 / 172.1 / 110.2 uW (SS at release 1.2: 1,316.9; at release 1.1: 3,345.3)
     - 537.0 / 82.1 / 52.2 uW (609.7, 754.2)
     -
   * - of it, SLVT cells
     - 945.2 / 155.7 / 100.1 uW
     - 443.6 / 73.2 / 47.1 uW
     -
   * - SRAM views' leakage, every corner (estimate)
     - 2,062.4 uW
     - 1,031.2 uW
     -
   * - static IR drop
     - 0.86% on the worst rail (6.0 mV)
     - 0.58% on the worst rail (4.0 mV)
     - 2%, 1%

The top's figure is the whole block, with each partition counted at its own 26.1 mW, of which its
eight SRAMs take 20.2 mW. The figures are from the release run of release 1.3 (record "Release
1.3"), split by ``make power-breakdown``, whose sums equal sign-off's. The activity comes from the
testbench's ``workload`` run (seed 1; all four links at one beat per link clock, random packets
to random vaults), which sign-off simulates on the final netlist with extracted parasitics and
CCLK at 1.41 GHz (709.1 ps), over the whole run of 5,496.8 ns (7,751 core cycles), without cell
delays, so glitch power is left out. In it each spine lane carries a valid beat in 60.5% of core
cycles, and the spine's data nets toggle 0.24 times a core cycle on the mean west of the east
bank and 0.12 times east of it. The power figures rest on the SRAMs' typical-only Liberty views
and the specification's 2.0 mW per 128x64 and 1.2 mW per 64x64 SRAM on top of them, so they are
estimates; the logic leakage rests on the cells' Liberty values alone. Take the hot corner's
leakage (SS, 100 C) for the thermal budget. The worst drops of the two levels add up to 1.44%
against the 3%.

Notch for the test and thermal-sensor controller
------------------------------------------------

The notch takes the die's north-east corner from x = 366.66 um and y = 196.56 um, about 30% of
the width and 25% of the height (157.1 x 65.3 um). The block's outline is a polygon without it.
No row, cell, pin or wire of the block lies in the notch. The test pins stand on its two edges,
facing the controller: ``sclk``, ``test_mode``, ``scan_en`` and ``scan_in`` on its south edge,
and ``scan_out`` on its west edge. Below the notch the block carries the whole spine of the four
links in the 63 um band between the partition row and the notch (record "xbar: floorplan at 56%
starting utilization"), so keep the controller and its wiring inside the notch.

Known limits and open items
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 36 30 34

   * - item
     - figure
     - run or record
   * - The top's timing view read back against the routed top at SS: 145 link input checks
       more than 12 ps apart, setup pessimistic and hold optimistic. Every port is within 12 ps
       at FF.
     - up to 25.3 ps (setup) and 18.9 ps (hold) apart
     - runs xbar_37 and xbar_40, records "Release 1.2" and "Release 1.3"
   * - First global route over its adjusted capacity. Detailed routing closes with no
       violation.
     - 4,392 tracks (M6 3,168, M2 1,027)
     - runs xbar_37 and xbar_40; 3,614 tracks on runs xbar_19, xbar_20 and xbar_24, record "xbar: global
       route and the spine's congestion"
   * - The DRC deck runs on the windows that sign-off picks.
     - 287 of 1,431 windows
     - record "Both levels: whole sign-off from one make signoff"
   * - The SRAMs have a typical-only Liberty view, so their paths carry a 10% derate and every
       figure through them is an estimate.
     -
     -
   * - The top's own sign-off times each partition from its timing view. Flat timing of both
       levels stands in for the paths across the boundary.
     -
     - record "Flat timing across the hierarchy"
   * - Recovery, removal and pulse width are not judged by flat timing.
     -
     - record "Flat timing across the hierarchy"

Hand-off views
--------------

``make handoff`` builds the views of both levels from each level's final routed database into
``build/handoff/xbar`` and ``build/handoff/vault_pair``. The top's views are what you take into
the chip. The partition's are what the top takes, and the top's flow reads the same files from the
partition's own build folder. Each folder holds a ``manifest.txt``, generated by
``scripts/handoff_manifest.py``, with the size and SHA-256 of every file in it.

.. list-table:: Views of each level (``<level>`` is ``xbar`` or ``vault_pair``)
   :header-rows: 1
   :widths: 30 12 12 46

   * - file
     - corner
     - mode
     - contents
   * - ``<level>.gds``
     - any
     - any
     - layout, merged with the cells' GDS (and at the top with the partitions' GDS); the register
       files are empty cells, because the kit has no layout for them
   * - ``<level>.lef``
     - any
     - any
     - abstract of the routed layout
   * - ``<level>.v``
     - any
     - any
     - final netlist, without filler cells
   * - ``<level>_func_<corner>.lib``
     - SS, TT, FF
     - ``func``
     - Liberty timing view
   * - ``<level>_shift_<corner>.lib``
     - SS, TT, FF
     - ``shift``
     - Liberty timing view
   * - ``<level>_<corner>.spef``
     - SS, TT, FF
     - any
     - extracted parasitics; the kit has one set of extraction rules, so the three files hold the
       same wires and agree to the fifth digit
   * - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - any
     - one each
     - the constraints of the mode as the level was signed off, with the project files that they
       source written in place

Each Liberty view is written in a session of its own, with one corner loaded, from constraints
without ``set_driving_cell``. Your timer adds the driver of each input, clock ports included, and
a view written with the block's own drivers would count them twice. The arcs carry no OCV
derate, so apply your own (the block is signed off with 5%). The SDC files still source
``/opt/signoff/sdc.tcl``, which counts the port budgets from the mean clock arrival at the
block's registers.

A view counts its budgets from the clock at its pin, and its arcs hold the block's clock tree.
Read back under the top's own constraints, the top's slow functional view gives the routed top's
port slacks once the top's clock arrival at its reference register is added and its
reconvergence credit against that register is taken off. The figures below come from that
read-back on the layouts built at commit 8f1bcf2 (record "Hand-off views"), and on releases
1.2's and 1.3's where a bullet says so; release 1.3's read-backs equal release 1.2's (record
"Release 1.3"). Note the following
limits of the views:

* An output port gets no reconvergence credit through a view, so its setup and hold slack read
  worse than in the top's own timing, by up to 50 ps at ``scan_out`` and 39 ps at the vault
  ports at SS.
* An input pin's view holds the whole wire to its first buffer as one capacitance, so your
  driver's delay into it differs from its delay into the routed wire. On the link pins of the
  release 1.2 and 1.3 layouts (runs xbar_37 and xbar_40) setup reads up to 25.3 ps worse and hold up to 18.9 ps better
  than in the top's own timing at SS, both at ``link3_data[14]``; 145 port checks are more than
  12 ps apart, every one at a link input. At FF every port check is within 12 ps. Release 1.1's
  layout (run xbar_24) was 12.5 ps worse and 10.8 ps better (21.2 ps worse and 15.6 ps better on
  xbar_17). Keep 26 ps of setup and 19 ps of hold margin on the ``link<L>_data``,
  ``link<L>_start`` and ``link<L>_valid`` inputs when you time the chip with the top's slow view,
  or take their hold from the FF view or from the top's parasitics.
* In the shift mode the partition's window at its three clock pins is left out of its views,
  which carry one clock on the three pins.
* The reset pins (``crst_n``, ``rrst_n``, ``lrst<L>_n``, ``vrst<P>_n``) are bounded with
  ``-ignore_clock_latency``, which an arc cannot express. Through a view their setup slack reads
  better by the clock tree's insertion delay (175 to 403 ps at SS), so take the block's own
  figures for them.
* Every arc of ``vault_pair_shift_<corner>.lib`` therefore refers to ``cclk``. The skew between
  the top's shift trees at a partition's ``cclk``, ``vclk`` and ``rclk`` pins is not seen through
  these views, and the top's window check holds it.
* The top's shift views are timed with the partition's functional views, as the top's sign-off
  times them.
* The views leave out path exceptions given with ``-through`` or ``-to`` (the bounds through the
  top's scan lockup latches), so those paths are timed without them.

The register files have a typical timing view only. Every figure of these views on a path
through a register file, and every slack computed from one, is an estimate.

Abstracts
~~~~~~~~~

An abstract keeps the outline, every signal pin with its shapes and layer, the supply pins and
obstructions. It blocks every routing layer up to the level's top layer over the whole core, M1 to
M7 at the top and M1 to M6 in the partition, and leaves the band between the core and the die
edge open, so that your wires reach the pins from outside (1.08 um wide at the top, 0.54 um in the
partition). You route over the block only above its top layer.

A LEF outline is a rectangle, so the top's abstract is 523.8 x 261.9 um and obstructs the notch
on every layer from the wells to M9. Place the test controller in the notch as an overlap that
your floorplan checks allow. The test pins stand 0.1 um inside the notch's edges, and the open
band along those edges joins the block's north and east edges, so your wires reach the test pins
through that band and not across the notch. The abstracts leave out the cells, the wires inside the
obstructions and all antenna information (no gate or diffusion area on the pins). Each level's
own sign-off checks its antennas, but your antenna check cannot see the gates behind a pin, so
give every wire that you connect to a pin its own margin or diode.
