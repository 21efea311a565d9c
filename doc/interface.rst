.. _interface:

Interface
=========

``xbar`` has four link ports on its west edge, sixteen vault ports on its south edge, the core
clock and the register ring on its north edge, and the test ports on the two edges of the notch.
Names are exact, with the index written into the name
(``link2_data``, ``vault13_flit``). Inputs are sampled and outputs launched at the rising edge of
the clock given for them. Vault port V belongs to partition V/2 and its clock VCLK(V/2). The
packet format, the CRC and the framing rules are in :ref:`spec-packet`.

Ports of xbar
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 12 9 44

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``cclk``
     - in
     - 1
     -
     - north
     - core clock
   * - ``crst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``rclk``, ``rrst_n``
     - in
     - 1
     - async
     - north
     - ring clock and its reset
   * - ``lclk<L>``, ``lrst<L>_n``
     - in
     - 1
     - async
     - west
     - clock and reset of link L = 0 to 3, reset shared with the PHY
   * - ``link<L>_valid``
     - in
     - 1
     - LCLK L
     - west
     - a beat is present, allowed only while the PHY holds a token
   * - ``link<L>_start``
     - in
     - 1
     - LCLK L
     - west
     - the beat is the first of a packet
   * - ``link<L>_data``
     - in
     - 256
     - LCLK L
     - west
     - the beat, [127:0] the earlier flit
   * - ``link<L>_token_count``
     - out
     - 3
     - LCLK L
     - west
     - tokens (beats) returned to the PHY in this cycle, 0 to 7
   * - ``vclk<P>``, ``vrst<P>_n``
     - in
     - 1
     - async
     - south
     - clock and reset of partition P = 0 to 7, reset shared with its two controllers
   * - ``vault<V>_valid``
     - out
     - 1
     - VCLK V/2
     - south
     - a flit is present, V = 0 to 15
   * - ``vault<V>_flit``
     - out
     - 128
     - VCLK V/2
     - south
     - the flit
   * - ``vault<V>_credit``
     - in
     - 1
     - VCLK V/2
     - south
     - the controller returns one flit credit
   * - ``vault<V>_ready``
     - out
     - 1
     - VCLK V/2
     - south
     - the port counts credits
   * - ``ring_in_valid``
     - in
     - 1
     - RCLK
     - north
     - a ring word is present
   * - ``ring_in_data``
     - in
     - 42
     - RCLK
     - north
     - the word
   * - ``ring_out_valid``
     - out
     - 1
     - RCLK
     - north
     - a word returns
   * - ``ring_out_data``
     - out
     - 42
     - RCLK
     - north
     - the returned word
   * - ``ring_ready``
     - out
     - 1
     - RCLK
     - north
     - the ring accepts words
   * - ``sclk``
     - in
     - 1
     -
     - notch
     - scan shift clock
   * - ``test_mode``
     - in
     - 1
     - static
     - notch
     - 1 selects ``sclk`` at every clock root and makes every reset follow its pin
   * - ``scan_en``
     - in
     - 1
     - SCLK
     - notch
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - SCLK
     - notch
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - SCLK
     - notch
     - chain outputs, low in the RTL until the chains are stitched

The vault pins are registered in the top's south strip on their VCLK, one vault cycle each way,
so ``vault<V>_valid``, ``vault<V>_flit`` and ``vault<V>_ready`` come from flip-flops and
``vault<V>_credit`` goes straight into one.

Link ports
~~~~~~~~~~

A beat is transferred in every LCLK cycle in which ``link<L>_valid`` is high. Each beat uses one
token, and the PHY may send only while it holds one. ``link<L>_token_count`` gives the tokens
returned in the cycle, which the PHY adds to its count. It may use a token in the cycle in which
``link<L>_token_count`` returns it. The PHY holds no tokens after a link reset, and the link unit
issues all 128 once both sides of its input buffer run.

The PHY must keep the beat alignment of :ref:`spec-packet`. Every packet starts in the low flit
of a beat that carries ``link<L>_start`` high, and an odd packet's last beat has a null flit in
its high half. A beat without the start flag where a header is expected is a stray and is
dropped. A beat sent without a token is dropped and counted as an error. Neither costs the PHY a
token, because the link unit returns the stray's token and never issued one for the other.

Vault ports
~~~~~~~~~~~

The port sends one flit in every VCLK cycle in which ``vault<V>_valid`` is high, and only while
it holds a controller credit. Flits of a packet leave in order, header first, with the source
link in SLID and the CRC regenerated. A packet may have gaps between its flits when credits run
out, but packets never interleave and null flits are never sent. A credit taken at a VCLK edge can
release a flit at the fourth edge after it.

The controller returns one credit per cycle in which ``vault<V>_credit`` is high. It may do so only
while ``vault<V>_ready`` is high. The port ignores credits while ``vrst<P>_n`` is low, and may count
one given after the release before ``vault<V>_ready`` has risen. ``vault<V>_ready`` falls only in a
vault reset. After a vault reset the port holds no credits, so the controller sends one credit for
each entry once ``vault<V>_ready`` has risen.

Register ring
-------------

The ring carries one 42-bit word at a time through its nodes, in this order: ``ring_in``, the top
node (position 0), ``u_pair0`` (position 1) to ``u_pair7`` (position 8), a pass-through register
at the top, and ``ring_out``.

.. list-table:: Ring word
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - meaning
   * - [31:0]
     - DATA
     - write data, or the read value on return
   * - [35:32]
     - REG
     - register within the node
   * - [39:36]
     - HOP
     - node position, counted down as the word passes nodes
   * - [40]
     - WRITE
     - 1 for a write, 0 for a read
   * - [41]
     - ACK
     - 0 from the requester, set by the node that performs the access

A node takes a word with ACK = 0 and HOP = 0, performs the access and forwards the word with ACK =
1, with DATA holding the read value for a read and unchanged for a write. It holds the word while a
handshake into the counter's clock domain completes. A word with ACK = 0 and HOP > 0 is forwarded
with HOP - 1, and a word with ACK = 1 passes unchanged. A word for no node (HOP 9 to 15) returns
with ACK = 0.

You present a word with ``ring_in_valid`` for one RCLK cycle while ``ring_ready`` is high, and
present the next only after the previous one has returned on ``ring_out_valid``. A word presented
while ``rrst_n`` is low is ignored, and one presented after the release before ``ring_ready`` has
risen may be taken. ``ring_ready`` falls only in a ring reset. Every word returns within 32 RCLK
cycles.

.. list-table:: Registers
   :header-rows: 1
   :widths: 14 8 58 20

   * - node
     - REG
     - register
     - counted on
   * - top (0)
     - 0
     - identifier, reads 0x58420100
     - RCLK
   * - top (0)
     - 1 to 4
     - packets of link REG-1 written to its input buffer, complete or not
     - LCLK REG-1
   * - top (0)
     - 5 to 8
     - ingress errors of link REG-5: error packets, strays and beats sent without a token
     - LCLK REG-5
   * - pair p (p+1)
     - 0, 1
     - packets whose tail flit port 2p or 2p+1 has sent to its controller
     - VCLK p
   * - pair p (p+1)
     - 2, 3
     - error packets written to the queue of port 2p or 2p+1
     - CCLK

Counters are 32 bits wide and wrap. A write to a counter clears it, whatever its DATA. Writes to
other registers do nothing, and registers not in the table read 0. A counter reads 0 while its
clock domain is in reset, and its node still answers. Packets that a link side drops during a
core reset are not written to the buffer and are counted neither as received nor as ingress
errors. Strays and beats sent without a token are counted as usual.

Ports of vault_pair
-------------------

Partition p holds vault ports 2p (port 0 below) and 2p+1 (port 1) and is instance ``u_pair<p>``.
Its clocks come from the top's clock muxes.

.. list-table::
   :header-rows: 1
   :widths: 24 6 7 8 9 46

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``cclk``, ``crst_n``
     - in
     - 1
     - CCLK
     - north
     - core clock, and the core reset already synchronized at the top, registered at the pin
   * - ``rclk``, ``rrst_n``
     - in
     - 1
     - RCLK
     - north
     - ring clock, and the ring reset already synchronized at the top, registered at the pin
   * - ``vclk``, ``vrst_n``
     - in
     - 1
     - async
     - south
     - vault clock (VCLK) and the raw vault reset, synchronized inside
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     -
     - north
     - as at the top
   * - ``scan_in``
     - in
     - 4
     - SCLK
     - north
     - chain inputs
   * - ``scan_out``
     - out
     - 4
     - SCLK
     - north
     - chain outputs, low in the RTL
   * - ``spine_data``
     - in
     - 1024
     - CCLK
     - north
     - lane l in bits [256l+255:256l]
   * - ``spine_head``
     - in
     - 4
     - CCLK
     - north
     - lane l's beat is a header beat
   * - ``spine_tail``
     - in
     - 4
     - CCLK
     - north
     - lane l's beat holds the tail
   * - ``spine_full``
     - in
     - 4
     - CCLK
     - north
     - lane l's beat holds two flits (0 for one, the low flit)
   * - ``spine_error``
     - in
     - 4
     - CCLK
     - north
     - lane l's packet has an ingress error, on every beat of the packet
   * - ``spine_dest``
     - in
     - 8
     - CCLK
     - north
     - bit 2l set: lane l's beat is for port 0, bit 2l+1 set: for port 1
   * - ``queue_free``
     - out
     - 2
     - CCLK
     - north
     - one pulse per beat freed in the queue of port 0 or 1, registered at the pin
   * - ``queue_ready``
     - out
     - 2
     - CCLK
     - north
     - port 0 or 1 is ready, registered at the pin
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 42
     - RCLK
     - north
     - ring word from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 42
     - RCLK
     - north
     - ring word to the next node
   * - ``vault0_valid``, ``vault0_flit``
     - out
     - 1, 128
     - VCLK
     - south
     - port 0 flit
   * - ``vault0_credit``
     - in
     - 1
     - VCLK
     - south
     - port 0 controller credit
   * - ``vault0_ready``
     - out
     - 1
     - VCLK
     - south
     - port 0 counts credits
   * - ``vault1_valid``, ``vault1_flit``, ``vault1_credit``, ``vault1_ready``
     - out, out, in, out
     - 1, 128, 1, 1
     - VCLK
     - south
     - the same for port 1

A spine lane carries no valid bit of its own. A lane's beat is for a port exactly when the port's
destination bit is set, and the allocator sets a given port's bit on at most one lane in a cycle.
Every partition sees a lane after the same latency, so packets granted back to back to one port
never overlap at it. ``queue_free`` is low while the port's ``queue_ready`` is low. A freed beat
may be reported a few cycles after it was freed, because the partition reports at most one per
cycle and keeps a count of the rest.

Where requests meet
-------------------

.. list-table:: One resource, two requests
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - two or more links request one vault port in a cycle
     - one is granted, round robin from the link after the last winner, and the others wait, so
       links that keep a packet waiting for the port are served in turn. Packets never interleave
       at the port, and the order between links is otherwise free.
   * - two packets of one link for one port
     - delivered in the order received
   * - a grant and a ``queue_free`` pulse for one port in one cycle
     - both count, and the credit becomes credit - k + 1 for a k-beat packet
   * - a port with exactly 5 credits and a 5-beat packet
     - granted, and the credit becomes 0
   * - a port granted a k-beat packet in cycle t
     - can be granted again from cycle t+k
   * - a ring read and a counter event in one cycle of the counter's clock
     - the value read includes the event
   * - a ring write (clear) and a counter event in one cycle
     - the counter becomes 0 and the event is lost
   * - a ring word while ``ring_ready`` is low
     - forbidden; ignored while ``rrst_n`` is low, and may be taken between the release and the
       rise of ``ring_ready``
   * - a ring access to a counter whose domain is in reset
     - answered, a read returns 0

.. list-table:: A reset and a transfer
   :header-rows: 1
   :widths: 22 78

   * - reset
     - outcome at the ports
   * - core
     - Link ports keep taking beats and returning tokens, including the tokens of every packet
       held in the input buffers. The link side stops running within 8 CCLK + 8 LCLK cycles after
       ``crst_n`` falls and runs again at most 50 CCLK + 50 LCLK cycles after it rises. A packet
       whose header arrives in between is dropped whole, and a later one is delivered. Every
       packet already visible to the vault side, among them every packet whose header flit has
       left the port, is delivered; other packets that reached their link before the reset may
       be lost. Vault ports keep counting credits. Counters on CCLK read 0.
   * - link L
     - The PHY resets with the link, and the packet being received is lost.
       ``link<L>_token_count`` is 0 until both sides run. Packets of link L already visible to
       the core side are still delivered, among them every packet of b beats whose last beat
       reached the link pins (b + 4) LCLK + 6 CCLK cycles or more before ``lrst<L>_n`` fell.
   * - vault pair P
     - ``vault<V>_valid`` and ``vault<V>_ready`` of both ports fall, and a packet partly sent is
       lost together with the controller's state. Beats granted to the ports are dropped whole,
       and no further packets are granted to them until they are ready again. A packet for the
       port whose last beat reaches its link pins 6 VCLK + 16 CCLK cycles or more after
       ``vrst<P>_n`` falls is delivered once the port is ready; earlier ones not yet delivered
       may be lost.
   * - ring
     - A word on the ring is lost and does not return. ``ring_ready`` is low, and counters keep
       counting.

.. list-table:: First cycle after a reset ends
   :header-rows: 1
   :widths: 22 78

   * - reset
     - outcome when ``<reset>_n`` has just risen
   * - core
     - Nothing changes at the pins. A port is ready 16 core cycles after both sides of its queue
       run, and the first packet delivered through it is one whose header reached its link unit
       after the link side ran again.
   * - link L
     - A beat in this cycle is dropped and not counted, because the link side is still in
       reset. The first tokens appear within 48 LCLK cycles when the core side holds no packets
       of the link, or once it has delivered those it holds.
   * - vault pair P
     - ``vault<V>_ready`` rises within 8 VCLK cycles. A credit in the first cycle in which it is
       high is counted.
   * - ring
     - ``ring_ready`` rises within 8 RCLK cycles. A word presented in the first cycle in which it
       is high is taken.
