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
