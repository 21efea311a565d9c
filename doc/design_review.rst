Design review
=============

The plan was reviewed before design work began, by working concrete cases through it (traffic,
errors and resets step by step, area and pin counts against the floorplan, and timing budgets
across the partition edge). Findings 1 to 12 were found on the first plan and 13 to 17 on a
second pass over the fixed plan. Findings 18 to 24 were found while the sizes, budgets and reset
rules of :ref:`spec-floorplan` and :ref:`spec-resets` were derived. Each finding was then fixed in
the plan or the specification.

A row is open until its test or run exists and passes. Runs named ``test=NAME`` are testbench
runs (see :ref:`spec-verification`); all twelve pass on the current RTL in sign-off's bench check,
and the four-state reset simulation passes on both levels.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 10

   * - no.
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - 1
     - Port 4 holds 40 beats and a 5-beat packet is in flight (19 credits). A vault reset empties
       the queue but the count stays 19, every later grant is dropped, and below 5 credits a
       9-flit packet blocks its link for good.
     - high
     - Each port reports ``queue_ready``. The allocator grants a port that is not ready nothing
       and reloads 64 credits when it is ready. Beats on their way are dropped head to tail.
     - ``test=reset_vault``
     - closed
   * - 2
     - A 10-cycle core reset loses about 10 link beats, including the middle of a packet. The
       link then reads payload as headers, and the tokens of the lost beats never return.
     - high
     - The link side keeps framing through a core reset, drops whole packets and returns their
       tokens. A link reset is shared with the PHY, and 128 tokens are issued once both sides
       run.
     - ``test=reset_core``, ``test=reset_link``
     - closed
   * - 3
     - A core reset after flit 4 of a 9-flit packet resets the vault side's read pointer, so
       flits 5 to 9 never reach the controller, which frames the next packet wrongly.
     - high
     - The vault side sees only complete packets and keeps sending them through a core reset.
     - ``test=reset_core`` at every flit of a 9-flit packet
     - closed
   * - 4
     - A core reset zeroes a read pointer of 100. Four Gray bits change at once, the link side
       reads 27 and returns 183 tokens too many.
     - high
     - A reset never clears a pointer that a running side samples. The handshake clears it only
       while the peer does not run, and no count comes from a pointer difference across a reset.
     - ``test=reset_core``, ``test=reset_link``, ``test=reset_vault``
     - closed
   * - 5
     - Links 0 to 2 send one-flit packets and link 3 nine-flit packets to port 5. One-beat
       packets win at every single credit, and link 3 stops for good.
     - high
     - One threshold of 5 credits for every packet.
     - ``test=contention``
     - closed
   * - 6
     - The top has no VCLK register, so the 360 ps vault output budget counts through the mux and
       the partition's tree: about 550 ps against 419 ps.
     - high
     - Vault pins registered in the top's south strip, one vault cycle each way.
     - top sign-off timing of the ``vault*`` budgets (whole sign-off of run xbar_11), flat timing
       of run xbar_11 (functional mode passes at SS, TT and FF)
     - closed
   * - 7
     - A tag compare, select and 256-bit fanout take about 234 ps against the partition's 180 ps
       of logic in its 248 ps share.
     - high
     - One-hot destination decoded at the launch register, two bits per lane to each partition,
       so the select is an AND-OR of about 205 ps.
     - placed timing of ``vault_pair`` with its spine budget
     - closed
   * - 8
     - A committed write pointer that jumps by a whole packet changes several Gray bits at once.
     - high
     - The writer counts complete packets in a Gray counter that steps by at most one.
     - ``test=workload`` with one-flit streams, crossing check (whole sign-off of both levels)
     - closed
   * - 9
     - A vault-queue pointer stepping 2, 3, 4 with bit 0 on a 780 ps path and bit 2 on 40 ps is
       briefly read as 5 under an 800 ps bound.
     - medium
     - Every Gray bus bounded by the smaller period, its bits placed together.
     - early and full sign-off timing of the bounds (whole sign-off of run xbar_11)
     - closed
   * - 10
     - One link's four input-buffer SRAMs stacked need 134 um against a 130 um band and block
       M1 to M4 over the spine's start.
     - medium
     - Back-to-back pairs, two links to a column, the lowest 40 um of the band kept free.
     - placement of ``xbar``, picture and congestion map
     - closed
   * - 11
     - A PHY that packs a one-flit packet into a high flit misframes every later packet.
     - medium
     - Beat alignment and the null flit required of the PHY.
     - ``test=crc_errors`` with odd lengths, no null flit forwarded
     - closed
   * - 12
     - A wide register whose clock gate opens only on valid gets no edge in a synchronous reset
       and leaves an unknown valid bit.
     - medium
     - Every clock-gate enable includes the reset.
     - four-state reset simulation
     - closed
   * - 13
     - A bit error turns LNG 2 into 15. The link takes seven more beats of other packets as body,
       then reads payload as a header, and the allocator grants the 8-beat packet on 5 credits.
     - high
     - ``link<L>_start`` marks every packet and reframes the link. Invalid lengths and
       truncations are ingress errors with a corrected LNG.
     - ``test=crc_errors`` with LNG bit errors
     - closed
   * - 14
     - A stalled controller leaves 60 beats in a queue. After a core reset the writer restarts at
       entry 0 with 64 credits and overwrites them.
     - high
     - The vault side drains what it holds before the queue restarts, the port is not ready
       until then, and both pointers then start at zero with 64 credits.
     - ``test=reset_core`` with a stalled controller and a full queue
     - closed
   * - 15
     - Link 0 holds 100 beats of complete packets and its PHY 28 tokens. A core reset discards
       the 100 beats without returning their tokens, and a second one can leave the PHY none.
     - high
     - Each link side returns the tokens of every beat it holds when the core side resets.
     - ``test=reset_core`` with a nearly full buffer, 128 tokens after
     - closed
   * - 16
     - At power-up the pointers of one buffer are 37 and 90. Both resets end together, no side is
       running, and nothing sets the pointers equal.
     - high
     - The handshake clears both sides when neither runs, with no master side.
     - ``test=reset_all`` from a random start state
     - closed
   * - 17
     - A 16-entry controller leaving reset pulses 16 credits at once, and the first two reach a
       port still in reset and are lost for good.
     - high
     - ``vault<V>_ready`` added. The vault reset is shared with the controller, which sends
       credits only while ready is high.
     - ``test=reset_vault``, ``test=first_access``
     - closed
   * - 18
     - A header with LNG 0 is followed by four more beats before the next start. The rule
       "2 x beats received" delivers LNG 10 and ten flits, a length no controller accepts.
     - medium
     - Delivered LNG is min(2 x beats, 9), and the fifth beat's high flit becomes the null flit.
     - ``test=crc_errors`` with LNG 0 and 10 to 15 on 5-beat bodies
     - closed
   * - 19
     - After a short vault reset the writer runs again about 6 core cycles after the port fell.
       With 3 registers on the ready path, a packet granted just before the allocator saw the
       fall reaches the writer in cycle 7, is written, and the reloaded 64 credits overfill the
       queue by up to 5 beats.
     - high
     - The port is ready only 16 core cycles after both sides run, the writer takes a head only
       while ready, and the ready path has at most 4 registers.
     - ``test=reset_vault`` with grants in each of the last cycles before the fall
     - closed
   * - 20
     - West of the middle bank the spine runs both ways, east to the bank and back west to
       ``u_pair0`` to ``u_pair3``: about 2,150 wires against 1,458 M4 and M6 tracks in the 40 um
       kept free under the SRAMs.
     - medium
     - Lane launch at the east side of the SRAM block, so only the 1,056-wire branch to
       ``u_pair0`` and ``u_pair1`` passes under the SRAMs (72%).
     - placement of ``xbar``, congestion map
     - closed
   * - 21
     - VCLK now drives the strip registers at the top as well as the partition. Strip sinks
       behind a mux and a buffer (under 100 ps) against a 200 ps partition tree miss the 60 ps
       skew target, and the credit path into the partition needs hold buffers for the gap.
     - medium
     - Strip sinks balanced to the partition's VCLK latency from its abstract, skew measured
       across both levels.
     - clock tree of ``xbar``, VCLK skew across strip and partition (51.9 ps at SS on run
       xbar_11, and 46.6 ps flat), flat timing at FF (functional hold +7.8 ps)
     - closed
   * - 22
     - The row of eight partitions leaves 8.2 um of the top's width. A 64 um core inside 2 um
       margins makes the row 572 um against 548 um, and the kit's default 10 um macro halo makes
       it 652 um.
     - medium
     - The partition's outline, not its core, is at most 64.0 um wide, and its halo at most
       2 um.
     - floorplan of ``xbar``, floorplan check of channels and keep-outs
     - closed
   * - 23
     - The seven planned pipeline registers give 8 cycles, not 7, from the read-address edge to
       the queue macro's write edge. A fixed-latency check of 7 would fail, and registering the
       request one edge late reaches the limit of 9.
     - low
     - Planned latency stated as 8 cycles, the bound as 9, with the request decoded in the
       read-register edge.
     - ``test=latency``
     - closed
   * - 24
     - A ring reset drops a word in flight. A requester that sends the next word only after the
       previous returns then waits forever.
     - low
     - When ``ring_ready`` falls with a word out, the requester presents it again once
       ``ring_ready`` is high.
     - ``test=reset_ring``
     - closed
   * - 25
     - The link side runs and publishes a one-beat packet while the core side waits. A link reset
       clears the link side's pointer in its first cycle, because the core side is not running;
       the core side, on a ready flag it has not yet seen fall, enters RUN and reads the abandoned
       entry, then sees its pointer move backwards.
     - high
     - Each side stays down 16 of its own cycles before it clears (``buffer_handshake``).
     - protocol model, run ``stale-ready`` finds the case without the hold and ``reset`` passes
       with it; ``test=reset_link``, ``test=reset_core``
     - closed
   * - 26
     - A minimum-length ring reset of 4 cycles ends before ``ring_ready`` falls, so a word in the
       first cycle after it is taken by a ring still in reset and lost.
     - medium
     - Every reset lasts at least 8 cycles of its own clock, and the ring's requester shares
       ``rrst_n``.
     - ``test=first_access``
     - closed
   * - 27
     - With one middle bank for all eight partitions, 2,200 spine wires run both ways west of the
       bank, east to it and back to ``u_pair0`` to ``u_pair3``. The top's first global routes
       overflowed over the partition row, the router detoured spine nets up to seven times their
       span, and detailed routing left 3,011 violations there.
     - high
     - The launch registers feed the western four partitions, one east bank the eastern four, so
       the spine crosses the band once. A partition's own four lanes still arrive alike.
     - top global and detailed route (``runs/xbar_route.rst``, ``runs/xbar_closure.rst``: no
       violation is left in the band over the row), ``test=workload``, ``test=contention``
     - closed

Checks that found no fault
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - result
   * - 1,152 partition north pins on 64 um, M3 and M5
     - 3,110 tracks, 37%, or 74% at two-track spacing
   * - 1,052 link pins on the 130 um west edge of the north band
     - 101 um at two M4 tracks a pin
   * - spine under the notch, 61.6 um
     - 1,072 wires on 2,246 M4 and M6 tracks, 48%
   * - middle bank to the far partition, 270 um, against 440 ps
     - about 250 ps at SS (estimate)
   * - south strip, about 270 cells a partition
     - about 100 um2 of the 544 um2 under each partition
   * - scan hop between CCLK and LCLK or VCLK trees, up to 270 ps in ``shift``
     - covered by a lockup latch at the end of every chain segment
   * - SRAM hold at FF, 1,280 pins at the top
     - 224 um2 of hold buffers against 273 um2 unless the write clocks run early, which the hold
       plan does

East bank gate on the eastern destination bits
----------------------------------------------

This change came after the RTL freeze. Each link again launches its lanes from one register
(``lane_data``), as in release 1.1. The east bank of the spine (``spine_lane``) opens its data
clock gate only while the lane carries a destination bit of ``u_pair4`` to ``u_pair7``, in place
of the removed ``lane_active``. The read side's request registers sit behind a gate that opens on
``output_header``, and the stream's sideband behind one that opens while ``request_dest`` is not
zero. The read-latency assertion takes a nonzero ``lane_dest`` as its antecedent. The claim is
that every port of the top behaves as in release 1.1, that the latency stays at 6 and 7 core
cycles, and that the east bank holds its last beat while the lane carries a beat for the west.

An earlier scheme with a west and an east launch register per lane was merged and then
withdrawn, because the second register doubled the spine's wires past the macros of links 2 and
3. Its review found four minor faults. Only the power breakdown's lookups still apply (row 29),
with other names. The others concerned the second register and went with it.

The change was worked cycle by cycle from its RTL through ``link_read``, ``spine``,
``spine_lane`` and the partition's lane select (``vault_lane_select``), against release 1.1. No
fault of the RTL was found. No case gives wrong data, a lost or repeated packet, a stale beat
taken as new, a changed latency or an unknown output. The four findings below concern the
specification and the project's own checks. Minor means a fault of documentation, verification
or margin.

What was run on this RTL:

- sign-off's lock, design and bench checks (29 of 29 items, all twelve bench runs pass,
  ``FIGURE link_beats_pct`` 100, worst latency 25,022 ps as at release 1.1)
- ``make spine-compare``, after the fix of row 30 (12 of 12 runs agree with release 1.1 at every
  port and clock edge, over 165,143 core cycles and 71,887 partition lanes with a beat), and
  ``make spine-compare-catch`` after the fix of row 31
- ``make spine-review`` (9 of 9 runs) and ``make spine-review-catch``
- ``make four-state`` (6 of 6 runs, both levels)

The review bench (``tests/spine_review``) puts the four read sides and the spine beside release
1.1's. In every cycle it compares the read sides' outputs, the spine's sideband and each
partition's lane data wherever the partition has a destination bit set. It also checks that the
launch register holds the launched buffer entry, that the east bank holds the beat launched one
cycle before wherever an eastern bit is set, that the bank does not change in a cycle without an
eastern bit outside reset and test enable, and that a nonzero ``lane_dest`` equals release 1.1's
``lane_active``. Its six random runs of 100,000 cycles each hold grants off 2,513 to 3,777 times
for 5 to 40 cycles, as when a port's credits run out. Each also contains 55 to 71 core resets,
26 to 33 link resets and 21 to 39 test-enable shifts followed by a reset. Two runs start from a
random register state and one from unknown buffer contents. The catch target opens the bank's
gate without port 8's bit, and the bench then reports the stale beat.

Not run: the equivalence targets, synthesis and every layout check, since no netlist or layout
of this change exists. The gate-level scan shift was not run either. Timing figures below are
estimates from release 1.1's sign-off.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 10

   * - no.
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - 28
     - The specification's section "Spine activity" still describes the withdrawn west and east
       launch registers. Its table gives 948,788 west data toggles in the ``workload`` run (50%
       less than release 1.1) and 961,943 for the east bank's inputs and outputs. ``make
       spine-compare`` now reads 1,907,042 for the west data and the bank's inputs, as at release
       1.1, and 961,943 only for the bank's outputs. The saving of 20.9 to about 10.5 mW assumes
       that both trees from the launch registers halve. Only the tree from the bank to
       ``u_pair4`` to ``u_pair7`` and the bank's own registers do. Record "Power at release 1.1"
       puts that, with the spine inputs of those partitions, at 7.05 mW (its case (a), estimate). Release 1.2's top target needs 13.36 mW
       (20% of 66.817 mW). The section also gives the copies' cost (44,898 cells) and says that
       ``make equivalence-release`` ends with no answer because the copies have no partner.
     - medium
     - Rewrite the section for one launch register and the bank's gate on the eastern bits, with
       the toggles above, the record's 7.05 mW as the estimate, and the remaining power plan
       for release 1.2's target. Run ``make equivalence-release`` again or give its present
       reason.
     - ``make spine-compare`` (toggle line of each run); the section was rewritten for one
       launch register (commit c6e62eb), and ``make equivalence-release`` was run again and
       ended with no answer after 868 s, a listed miss in ``signoff/pending``
     - closed
   * - 29
     - ``make power-breakdown`` on any layout of this change. The script reads
       ``u_link<L>.u_read.lane_active`` for each lane's beats, in the spine table and in the
       input-buffer table, and the change removed that register. It then stops with "no
       activity for u_link0.u_read.lane_active" or a lookup error (read from the script, not
       run), so this change's spine saving cannot be measured by the project's own breakdown.
     - minor
     - Take a lane's beat duty as the sum of its 16 ``lane_dest`` duties, which are one-hot,
       and count the bank's loads from its gate's output.
     - ``make power-breakdown`` on the first layout of this change (runs vault_pair_15 and
       xbar_34, record "Power recovery for release 1.2"): the lane table reads each lane's busy
       share from its destination bits (commit 49e9c54)
     - closed
   * - 30
     - ``make spine-compare`` bound the comparison's bank input to ``lane_east_data``, which the
       change removed. The simulator took the name as an undriven implicit one-bit wire, so all
       twelve runs printed 0 toggles for the east bank's inputs and passed.
     - minor
     - The bind takes ``lane_data``, which feeds the bank, and the bind file sets
       ``default_nettype none`` so that an undeclared name fails the build (commit 179fd6a).
     - ``make spine-compare``: 1,907,042 of 1,907,042 bank input toggles in ``workload``
     - closed
   * - 31
     - ``make spine-compare-catch`` edited a line of ``link_read.sv`` that no longer exists and
       stopped before the build ("the fault could not be put into rtl/link_read.sv"), so the
       comparison had no working catch on this RTL.
     - minor
     - The fault now opens the bank's gate without port 8's bit (commit 179fd6a).
     - ``make spine-compare-catch``: "partition 4, lane 3: beat differs" in 11 of 12 runs
     - closed

Cases of this change that found no fault
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The traces are lane 0 of the directed runs of ``make spine-review``, whose logs it leaves in
``build/spine_review``. Beats are named packet.beat, and a cycle shows the registers after its
edge.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - result
   * - A header waits while its port has no credits (packet 1, western, grant held off in
       cycles 29 to 36)
     - The header is in ``lane_data`` from cycle 30 with no destination bit, granted in 37 and
       launched with its bit in 38. The east bank does not load in those cycles, since no
       eastern bit is set. A body beat already granted streams on whatever the credits do,
       because only the grant depends on them.
   * - West beat followed directly by an east beat, and the reverse (packets 5, 6 and 7 in
       cycles 49 to 55)
     - Beat 5.2 (west) is on the lane in 51 and 6.0 (east) in 52. The bank holds 3.4, the last
       eastern beat, through 48 to 52 and has 6.0 with its eastern bit in 53. Then 7.0 (west) is
       on the lane in 54 and the bank keeps 6.0. The bank's destination bits and data are loaded on the
       same edge from the same ``in_dest``, so a bit is never set over a beat that was not
       loaded. With port 8's bit left out of the gate, the bench sees 3.4 under 6.0's bit in 53.
   * - A packet's body after its header on the same lane (packet 3, eastern, 5 beats)
     - The bank loads 3.0 to 3.4 in 43 to 47, one beat an edge, because ``stream_dest`` holds the
       header's destination for the body.
   * - Core reset mid-packet (beat 3.2 on the lane in cycle 44)
     - ``lane_dest``, ``body_left`` and the bank's destination bits clear at the first edge of
       the reset. The bank loads in every reset cycle (the reset opens its gate) and ends with
       4.0, a header read ahead and lost with the reset. After the reset the first packet (11,
       western) passes with the bank still holding 4.0 and no eastern bit, and the first eastern
       beat (12.0) is loaded with its bit. The random runs check 210 to 282 first eastern beats
       after a reset each.
   * - Link reset mid-packet
     - The core side streams the visible packets to their tails, as in normal traffic, and
       clears after it drains. The bank behaves as in normal traffic.
   * - Vault reset mid-packet
     - It changes only what the allocator grants, like a lack of credits. The bench run
       ``test=reset_vault`` agrees with release 1.1 at every port in ``make spine-compare``.
   * - Test enable (``scan_en``) during a shift, then a reset
     - Every gate is open, so the bank, the request and stream registers and ``lane_data`` load
       in every cycle, like release 1.1's. The reset that follows clears every destination bit
       and loads the bank, so the functional enables start from reset state. The first beat of
       each lane after it is right.
   * - Test enable pulsed in traffic without a reset
     - Outside functional use, since the test controller keeps ``scan_en`` low then. The open
       lane gate loads the spinning body beat over a header that waits for its grant, so the
       header is launched wrong, in release 1.1 alike (35 to 67 beats a run). Every output still
       equals release 1.1's. The request gate is safe because ``load`` still selects, and the
       stream gate because a grant still selects.
   * - Request and stream gates
     - ``load`` implies ``output_header``, and a grant implies a nonzero ``request_dest``
       (``a_grant_needs_request``), so these registers hold what release 1.1's held. The 15 to
       30 grants a run in the first cycle of a reset load ``stream_dest`` because the reset opens
       its gate.
   * - The read-latency assertion's antecedent
     - A nonzero ``lane_dest`` equals release 1.1's ``lane_active`` in every cycle of every
       review run, so the assertion holds in the same cycles.
   * - Latency of 6 and 7 core cycles
     - No register was added or removed on the data path, and every port equals release 1.1's
       at every edge in the twelve compared runs, ``test=latency`` included.
   * - East bank gate's enable, now an OR of the lane's eight eastern ``lane_dest`` bits
     - In release 1.1's sign-off at SS, ``lane_active`` reached the bank's gate enable with
       +153.9 ps (lane 1), and the eastern ``lane_dest`` bits reached the bank's destination
       registers with +190.4 ps or more. For one lane the gate's check costs about 40 ps more
       than a register's (+153.9 against +195.1 ps). The OR adds two gate levels, so about
       +100 ps is left (estimate, no layout).
