Protocol model
==============

The token and credit protocol of the crossbar, with its two-clock buffer handshakes and every
reset, is checked in Murphi with the model ``model/flow.m``. You run it with ``make model``, which
needs the Debian package ``rumur`` and a C compiler. It is not part of CI. Each check is built
single-threaded with ``-O2 -mcx16`` and must finish within five minutes. The logs are kept in
``build/model/``.

What the model contains
-----------------------

The model holds, at a small size, every unit that takes part in the flow of tokens and credits.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - unit
     - in the model
   * - link PHY
     - holds tokens and sends packets of one or two beats, beat by beat, only while it holds a
       token. A link reset takes all its tokens.
   * - link side (LCLK)
     - frames packets, writes accepted beats, publishes the visible pointer when a tail arrives
       (the header is written in the same step), returns tokens as the freed pointer advances,
       drops whole every packet whose header arrives while it is not running and returns those
       tokens at once, issues all tokens when it first runs after a link reset, and returns the
       tokens of every held beat when it stops because the core side reset.
   * - core side of the input buffer (CCLK)
     - requests the port of its oldest visible packet, streams a granted packet one beat per step
       and frees each beat as it is read. When the link side resets it latches the visible
       pointer and drains what was visible, requesting grants as usual.
   * - allocator (CCLK)
     - one credit counter per port, round robin over requesting links, grant only to a ready port
       with at least ``THRESHOLD`` credits that is not taking another packet. Credits are held at
       the queue size while the port is not ready.
   * - spine
     - a first-in first-out pipe per port of ``SPINE_DEPTH`` beats. A core reset empties it.
   * - core side of the vault queue (CCLK)
     - writes beats while the port is ready, drops whole every packet whose head arrives while it
       is not, publishes the visible pointer at each tail and turns the reader's freed pointer
       into credits. It reports the port ready only when no granted beat is still on its way,
       which stands for the quiet period.
   * - vault side of the vault queue (VCLK)
     - sends one beat per controller credit. When the core side resets it latches the visible
       pointer and keeps sending what was visible.
   * - vault controller
     - holds ``CTRL_DEPTH`` beats, takes them at any time and returns one credit per free entry
       while ``vault_ready`` is high. A vault reset empties it.
   * - ``buffer_handshake``
     - one on each side of every buffer, with the states DOWN, WAIT and RUN, the ``cleared`` flag
       and the clear step of the specification, plus the hold in DOWN described below.

Every clock domain steps on its own, so all interleavings of the domains are explored. Each
crossing (ready, run and each Gray pointer) is a delayed copy that takes the current value of its
source at any later step, so a short pulse can be missed. Two timing facts are built in, because
the design guarantees them and the model would otherwise report false failures:

* A flag is never seen ahead of a pointer that changed before it. Any update of a ready or run
  copy also updates the pointer copy from the same side.
* A reset lasts long enough for its own synchronizers to take the peer's current flags once, and
  for every peer to see the side's ready fall. A reset is released only after both have happened.

A flit is modelled as a beat, so the controller's credits count beats. Framing errors, CRC and the
register ring are not modelled.

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - property
     - checked as
   * - token conservation
     - once the tokens are issued, PHY tokens plus the beats that the link side holds (written
       and not yet returned) equal the buffer size. Before they are issued the PHY holds none.
   * - credit conservation
     - while the port is ready, allocator credits plus beats granted and not yet written plus
       beats in the queue not yet returned equal the queue size. While it is not ready the
       counter holds the queue size.
   * - no overwrite
     - a write finds its entry empty (read, or abandoned by a clear of the side that held it).
   * - no read of an unwritten entry
     - every entry below the reader's limit holds a complete packet, and the limit is at most
       the buffer size ahead of the reader.
   * - order and wholeness
     - each packet carries its number on its link. At every controller the numbers from one link
       rise strictly (no reordering, no duplicate). The tail follows its own header at the
       vault port and at the controller (no cut, no interleaving), and a stream's last beat is a
       tail.
   * - controller overrun
     - beats held plus credits held never exceed the controller's entries.
   * - deadlock freedom
     - from every reachable state, a state can be reached in which no reset is asserted, every
       handshake runs, every buffer, queue, pipe and controller is empty, the PHY holds all
       tokens and the allocator all credits. The rule ``traffic stops`` spends the remaining
       reset and packet budgets, so the drain is checked without further resets.

Checks and results
------------------

The whole model at two links, two ports, four-beat buffers and unbounded traffic is too large to
explore in five minutes (more than 40 million states were seen without the end in sight), so
``make model`` runs it in the configurations below. Each sets the constants at the top of the
file. The packet and reset budgets count over the whole run. Times are on one core of the build
machine.

.. list-table::
   :header-rows: 1
   :widths: 18 42 14 12 14

   * - check
     - configuration
     - states
     - time
     - result
   * - ``power-up``
     - one link, one port, every reset asserted at the start with arbitrary pointers and
       synchronizers, one packet, no further reset
     - 1,431,693
     - 82 s
     - pass
   * - ``reset``
     - one link, one port, running start, one packet, one reset of any domain at any step
     - 812,073
     - 41 s
     - pass
   * - ``collide``
     - two links, two ports, running start, one packet per link to either port, no reset
     - 157,038
     - 12 s
     - pass
   * - ``stale-ready``
     - as ``power-up`` with one reset of any domain, without the hold in DOWN
     - 757,533
     - 14 s
     - counterexample, as expected

Buffers and queues hold four beats in every check, packets have one or two beats, the
threshold is two beats (the largest packet), the controller holds one beat and the spine one
beat per port.

``stale-ready`` keeps the handshake as it was first written. It must fail with the invariant
``visible input beats are written``, and the make target fails if it does not, so the check is
seen to catch the fault.

What the checks leave out
-------------------------

* Power-up starts from one set of arbitrary values (published pointers 5, pointer copies 3, flag
  copies all high or all low) rather than from every value. No side reads a pointer before it is
  cleared, so only equality with zero and with the copies matters.
* At most one reset follows power-up or the running start. A second reset of the same or another
  domain, and a reset between two packets of one link, are not covered.
* Each link sends one packet in a check. Two packets per link on one port, and two links on one
  port with a reset, ran past five minutes (7.5 and 10 million states) and were cut.
* Two ports with a reset are not covered.
* The spine holds one beat per port, so the allocator cannot run ahead of the writer by more than
  one beat. The grant, debit and return within one core cycle are not modelled at the cycle
  level. The allocator applies them one at a time, and its RTL assertions cover the cycle.

What had to be decided
----------------------

* A side clears its published pointers and leaves DOWN only after a hold of 16 cycles of its own
  clock since it entered DOWN (or since its reset ended). See the counterexample below.
* The vault-queue writer reports the port ready only when no granted beat for the port is in
  flight, and it accepts a packet only if its head arrives while the port is ready.
* Synchronizers have no reset, so a reset must run its clock long enough to flush them. Without
  that, the model shows a reader that leaves power-up on a synchronizer's power-up value of
  ``peer_ready`` and reads an unwritten entry.
* The link side returns the tokens of every beat it holds when it stops, including those whose
  return had not yet been seen, and then ignores the freed pointer until it runs again.
* Packets abandoned by a clear of their writer (not yet visible when the reader stopped) are
  lost. Complete packets that were visible to the reader when it stopped are delivered.

Counterexample: stale ready
---------------------------

With the clear rule ``clear = flush_done & ~peer_run`` alone, the model finds this trace on the
input buffer (the vault queue has the same fault with a core reset):

#. Both sides leave power-up and wait. The link side sees the core side ready and runs.
#. The PHY sends a one-beat packet. The link side writes entry 0 and publishes a visible
   pointer of 1, which reaches the core side's synchronizer, together with ready.
#. A link reset starts. In its first cycle the link side clears (the core side does not run) and
   abandons the packet.
#. The core side, still in WAIT, sees the old ready of the link side and runs. It uses the
   visible pointer 1 for an entry that its writer has abandoned and will overwrite. When the
   cleared pointer 0 arrives, the pointer has moved backwards and the core side counts seven
   visible beats.

The clear rule assumed that a peer that does not run will not sample the pointers, but a peer in
WAIT can still start running on a ready that has not yet fallen in its synchronizer. The reverse
case also exists: a side that resets while its peer has just started running may never see the
peer's run, clears at once and later runs on the peer's ready from before the reset. The length of
the reset does not help, because the clear happens in its first cycle.

The fix holds a side in DOWN, neither clearing nor becoming ready, until its fall has reached the
peer, the peer has reacted and the reaction has come back. That takes at most
4 x T(peer) / T(own) + 3 own cycles (three cycles of the peer's synchronizer, one of its state
register and three of the own synchronizer), or 9.0 cycles of CCLK against LCLK, the worst pair.
The hold is set to 16 cycles of the side's own clock for every buffer. In the model the hold ends
at some step at which both directions have caught up, and the peer's later changes are not
waited for, as with a counter.

Tests from the model
--------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - finding
     - testbench run that covers it
   * - stale ready on the input buffer
     - a link reset asserted in each of the first 6 core cycles after the core side of that
       link reaches WAIT with one complete packet written, then a check that no beat is read
       from the abandoned packet and that the token count returns to 128
   * - stale ready on the vault queue
     - a core reset asserted in each of the first 6 vault cycles after the vault side reaches
       WAIT with a packet committed, then a check of the packets delivered and of the credits
   * - synchronizers flushed by the reset
     - power-up at the minimum reset length from a random start state, then traffic with
       token and credit checks
   * - quiet period
     - a vault reset of the shortest length while a packet is granted to the port, then a check
       that no headless packet reaches the controller and that the credits reload to 64
