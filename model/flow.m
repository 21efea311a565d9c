-- Token and credit protocol with resets

const
  LINKS: 2;
  PORTS: 2;
  IB_DEPTH: 4;
  VQ_DEPTH: 4;
  MAX_BEATS: 2;
  THRESHOLD: 2;
  CTRL_DEPTH: 1;
  SPINE_DEPTH: 1;
  RESETS: 2;
  PACKETS: 3;
  POWER_UP_POINTER: 5;
  POWER_UP_VIEW: 3;

  -- Start with every buffer running and empty instead of at power-up.
  START_RUNNING: false;

  -- Keep a side in DOWN until its own DOWN has been seen by the peer and
  -- the peer's answer has come back. False gives the handshake as first
  -- written, which the model shows to be unsafe.
  HOLD_DOWN: true;

type
  link_t: 0..LINKS-1;
  port_t: 0..PORTS-1;
  ib_ptr_t: 0..2*IB_DEPTH-1;
  vq_ptr_t: 0..2*VQ_DEPTH-1;
  ib_index_t: 0..IB_DEPTH-1;
  vq_index_t: 0..VQ_DEPTH-1;
  seq_t: 1..PACKETS;
  state_t: enum { DOWN, WAIT, RUN };
  slot_state_t: enum { EMPTY, WRITTEN, COMMITTED };

  side_t: record
    state: state_t;
    cleared: boolean;
    settled: boolean;
    flushed: boolean;
    peer_ready: boolean;
    peer_run: boolean;
  end;

  beat_t: record
    link: link_t;
    port: port_t;
    head: boolean;
    tail: boolean;
    seq: seq_t;
  end;

  slot_t: record
    state: slot_state_t;
    beat: beat_t;
  end;

  phy_t: record
    tokens: 0..IB_DEPTH;
    packets: 0..PACKETS;
    active: boolean;
    port: port_t;
    seq: seq_t;
  end;

  link_side_t: record
    side: side_t;
    wp: ib_ptr_t;
    vp: ib_ptr_t;
    fp_view: ib_ptr_t;
    fp_seen: ib_ptr_t;
    issued: boolean;
    in_packet: boolean;
    dropping: boolean;
  end;

  core_side_t: record
    side: side_t;
    fp: ib_ptr_t;
    vp_view: ib_ptr_t;
    limit: ib_ptr_t;
    draining: boolean;
    stream_left: 0..MAX_BEATS;
    stream_port: port_t;
  end;

  spine_t: record
    count: 0..SPINE_DEPTH;
    beat: array [0..SPINE_DEPTH-1] of beat_t;
  end;

  writer_t: record
    side: side_t;
    wp: vq_ptr_t;
    vis: vq_ptr_t;
    fr_view: vq_ptr_t;
    fr_seen: vq_ptr_t;
    port_ready: boolean;
    in_packet: boolean;
    dropping: boolean;
    link: link_t;
    seq: seq_t;
  end;

  reader_t: record
    side: side_t;
    fr: vq_ptr_t;
    vis_view: vq_ptr_t;
    limit: vq_ptr_t;
    draining: boolean;
    credits: 0..CTRL_DEPTH;
  end;

  controller_t: record
    held: 0..CTRL_DEPTH;
    in_packet: boolean;
    link: link_t;
    seq: seq_t;
  end;

var
  crst: boolean;
  lrst: array [link_t] of boolean;
  vrst: array [port_t] of boolean;
  resets_left: 0..RESETS;

  phy: array [link_t] of phy_t;
  ls: array [link_t] of link_side_t;
  cs: array [link_t] of core_side_t;
  ib: array [link_t] of array [ib_index_t] of slot_t;

  credits: array [port_t] of 0..VQ_DEPTH;
  rr: array [port_t] of link_t;
  spine: array [port_t] of spine_t;

  wr: array [port_t] of writer_t;
  rd: array [port_t] of reader_t;
  vq: array [port_t] of array [vq_index_t] of slot_t;
  ctrl: array [port_t] of controller_t;
  vault_ready: array [port_t] of boolean;

  -- last packet delivered from each link to each port
  delivered: array [port_t] of array [link_t] of 0..PACKETS;

-- pointer arithmetic

function ib_next(p: ib_ptr_t): ib_ptr_t;
begin
  return (p + 1) % (2*IB_DEPTH);
end;

function ib_diff(a: ib_ptr_t; b: ib_ptr_t): 0..2*IB_DEPTH-1;
begin
  return (a + 2*IB_DEPTH - b) % (2*IB_DEPTH);
end;

function vq_next(p: vq_ptr_t): vq_ptr_t;
begin
  return (p + 1) % (2*VQ_DEPTH);
end;

function vq_diff(a: vq_ptr_t; b: vq_ptr_t): 0..2*VQ_DEPTH-1;
begin
  return (a + 2*VQ_DEPTH - b) % (2*VQ_DEPTH);
end;

function ready(s: side_t): boolean;
begin
  return s.state != DOWN;
end;

function run(s: side_t): boolean;
begin
  return s.state = RUN;
end;

-- handshake steps shared by every side

procedure enter_down(var s: side_t);
begin
  s.state := DOWN;
  s.cleared := false;
  s.settled := false;
  s.flushed := false;
end;

-- Synchronizers have no reset, so a reset must outlast them: before it
-- ends, each own synchronizer has held the peer's current flags once.
function flush_ok(s: side_t; peer: side_t): boolean;
begin
  return !s.flushed & s.peer_ready = ready(peer) & s.peer_run = run(peer);
end;

-- The peer has seen this side down and has answered, and this side sees
-- the answer. Stands for a fixed count of own cycles spent in DOWN.
function settle_ok(s: side_t; peer: side_t): boolean;
begin
  return HOLD_DOWN & s.state = DOWN & !s.settled
       & peer.state != RUN & !peer.peer_ready
       & s.peer_ready = ready(peer) & !s.peer_run;
end;

function clear_ok(s: side_t; rst: boolean; flush_done: boolean): boolean;
begin
  return s.state = DOWN & flush_done & !s.peer_run
       & (s.settled | !HOLD_DOWN);
end;

-- derived quantities

function busy(p: port_t): boolean;
begin
  return exists l: link_t do cs[l].stream_left > 0 & cs[l].stream_port = p end;
end;

function in_flight(p: port_t): 0..LINKS*MAX_BEATS+SPINE_DEPTH;
var n: 0..LINKS*MAX_BEATS+SPINE_DEPTH;
begin
  n := spine[p].count;
  for l: link_t do
    if cs[l].stream_left > 0 & cs[l].stream_port = p then
      n := n + cs[l].stream_left;
    endif;
  end;
  return n;
end;

function core_limit(l: link_t): ib_ptr_t;
begin
  if cs[l].side.state = RUN then
    return cs[l].vp_view;
  else
    return cs[l].limit;
  endif;
end;

function core_reading(l: link_t): boolean;
begin
  return cs[l].side.state = RUN | (cs[l].side.state = DOWN & cs[l].draining);
end;

function core_flush_done(l: link_t): boolean;
begin
  return cs[l].stream_left = 0 & (!cs[l].draining | cs[l].fp = cs[l].limit);
end;

function requests(l: link_t; p: port_t): boolean;
begin
  return !crst & core_reading(l) & cs[l].stream_left = 0
       & cs[l].fp != core_limit(l)
       & ib[l][cs[l].fp % IB_DEPTH].state = COMMITTED
       & ib[l][cs[l].fp % IB_DEPTH].beat.port = p;
end;

function winner(p: port_t): link_t;
var l: link_t;
begin
  l := rr[p];
  for i: link_t do
    if requests(l, p) then
      return l;
    endif;
    l := (l + 1) % LINKS;
  end;
  return l;
end;

function reader_limit(p: port_t): vq_ptr_t;
begin
  if rd[p].side.state = RUN then
    return rd[p].vis_view;
  else
    return rd[p].limit;
  endif;
end;

function reader_reading(p: port_t): boolean;
begin
  return rd[p].side.state = RUN | (rd[p].side.state = DOWN & rd[p].draining);
end;

function reader_flush_done(p: port_t): boolean;
begin
  return !rd[p].draining | rd[p].fr = rd[p].limit;
end;

function link_held(l: link_t): 0..2*IB_DEPTH-1;
begin
  if ls[l].side.state = RUN then
    return ib_diff(ls[l].wp, ls[l].fp_seen);
  else
    return 0;
  endif;
end;

-- slot bookkeeping

procedure ib_drop(l: link_t; from: slot_state_t);
begin
  for i: ib_index_t do
    if ib[l][i].state = from then
      ib[l][i].state := EMPTY;
      undefine ib[l][i].beat;
    endif;
  end;
end;

procedure vq_drop(p: port_t; from: slot_state_t);
begin
  for i: vq_index_t do
    if vq[p][i].state = from then
      vq[p][i].state := EMPTY;
      undefine vq[p][i].beat;
    endif;
  end;
end;

-- resets of each domain

procedure core_reset_effects();
begin
  for l: link_t do
    enter_down(cs[l].side);
    cs[l].stream_left := 0;
    undefine cs[l].stream_port;
    cs[l].draining := false;
    undefine cs[l].limit;
  end;
  for p: port_t do
    credits[p] := VQ_DEPTH;
    rr[p] := 0;
    spine[p].count := 0;
    undefine spine[p].beat;
    enter_down(wr[p].side);
    wr[p].port_ready := false;
    wr[p].in_packet := false;
    wr[p].dropping := false;
    undefine wr[p].link;
    undefine wr[p].seq;
  end;
end;

procedure link_reset_effects(l: link_t);
begin
  phy[l].tokens := 0;
  phy[l].active := false;
  undefine phy[l].port;
  undefine phy[l].seq;
  enter_down(ls[l].side);
  ls[l].issued := false;
  ls[l].in_packet := false;
  ls[l].dropping := false;
end;

procedure vault_reset_effects(p: port_t);
begin
  enter_down(rd[p].side);
  rd[p].draining := false;
  undefine rd[p].limit;
  rd[p].credits := 0;
  ctrl[p].held := 0;
  ctrl[p].in_packet := false;
  undefine ctrl[p].link;
  undefine ctrl[p].seq;
  vault_ready[p] := false;
end;

procedure running(var s: side_t);
begin
  s.state := RUN;
  s.cleared := true;
  s.settled := true;
  s.flushed := true;
  s.peer_ready := true;
  s.peer_run := true;
end;

procedure start_running();
begin
  crst := false;
  for l: link_t do
    lrst[l] := false;
    phy[l].tokens := IB_DEPTH;
    running(ls[l].side);
    running(cs[l].side);
    ls[l].issued := true;
    ls[l].wp := 0;
    ls[l].vp := 0;
    ls[l].fp_view := 0;
    ls[l].fp_seen := 0;
    cs[l].fp := 0;
    cs[l].vp_view := 0;
  end;
  for p: port_t do
    vrst[p] := false;
    running(wr[p].side);
    running(rd[p].side);
    wr[p].port_ready := true;
    wr[p].wp := 0;
    wr[p].vis := 0;
    wr[p].fr_view := 0;
    wr[p].fr_seen := 0;
    rd[p].fr := 0;
    rd[p].vis_view := 0;
    rd[p].credits := CTRL_DEPTH;
    vault_ready[p] := true;
  end;
end;

-- power-up: every reset asserted, pointers and synchronizers arbitrary

ruleset published: POWER_UP_POINTER..POWER_UP_POINTER;
        seen: POWER_UP_VIEW..POWER_UP_VIEW; flag: boolean do
startstate "power-up"
  crst := true;
  resets_left := RESETS;
  for l: link_t do
    lrst[l] := true;
    link_reset_effects(l);
    phy[l].packets := 0;
    ls[l].side.peer_ready := flag;
    ls[l].side.peer_run := flag;
    ls[l].wp := published;
    ls[l].vp := published;
    ls[l].fp_view := seen;
    ls[l].fp_seen := published;
    cs[l].side.peer_ready := flag;
    cs[l].side.peer_run := flag;
    cs[l].fp := published;
    cs[l].vp_view := seen;
    for i: ib_index_t do
      ib[l][i].state := EMPTY;
      undefine ib[l][i].beat;
    end;
  end;
  for p: port_t do
    vrst[p] := true;
    vault_reset_effects(p);
    for l: link_t do
      delivered[p][l] := 0;
    end;
    wr[p].side.peer_ready := flag;
    wr[p].side.peer_run := flag;
    wr[p].wp := published;
    wr[p].vis := published;
    wr[p].fr_view := seen;
    wr[p].fr_seen := published;
    rd[p].side.peer_ready := flag;
    rd[p].side.peer_run := flag;
    rd[p].fr := published;
    rd[p].vis_view := seen;
    for i: vq_index_t do
      vq[p][i].state := EMPTY;
      undefine vq[p][i].beat;
    end;
  end;
  core_reset_effects();
  if START_RUNNING then
    start_running();
  endif;
end;
end;

-- reset pins

rule "core reset asserted"
  !crst & resets_left > 0
==>
  resets_left := resets_left - 1;
  crst := true;
  core_reset_effects();
end;

-- A reset ends only after every peer has seen this domain's ready low,
-- which the minimum reset length guarantees.
ruleset l: link_t do
  rule "core side synchronizers flushed"
    crst & flush_ok(cs[l].side, ls[l].side)
  ==>
    cs[l].side.flushed := true;
  end;

  rule "link side synchronizers flushed"
    lrst[l] & flush_ok(ls[l].side, cs[l].side)
  ==>
    ls[l].side.flushed := true;
  end;
end;

ruleset p: port_t do
  rule "writer synchronizers flushed"
    crst & flush_ok(wr[p].side, rd[p].side)
  ==>
    wr[p].side.flushed := true;
  end;

  rule "reader synchronizers flushed"
    vrst[p] & flush_ok(rd[p].side, wr[p].side)
  ==>
    rd[p].side.flushed := true;
  end;
end;

rule "core reset released"
  crst
  & (forall l: link_t do cs[l].side.flushed end)
  & (forall p: port_t do wr[p].side.flushed end)
  & (forall l: link_t do !ls[l].side.peer_ready end)
  & (forall p: port_t do !rd[p].side.peer_ready end)
==>
  crst := false;
end;

ruleset l: link_t do
  rule "link reset asserted"
    !lrst[l] & resets_left > 0
  ==>
    resets_left := resets_left - 1;
    lrst[l] := true;
    link_reset_effects(l);
  end;

  rule "link reset released"
    lrst[l] & !cs[l].side.peer_ready & ls[l].side.flushed
  ==>
    lrst[l] := false;
  end;
end;

ruleset p: port_t do
  rule "vault reset asserted"
    !vrst[p] & resets_left > 0
  ==>
    resets_left := resets_left - 1;
    vrst[p] := true;
    vault_reset_effects(p);
  end;

  rule "vault reset released"
    vrst[p] & !wr[p].side.peer_ready & rd[p].side.flushed
  ==>
    vrst[p] := false;
  end;
end;

-- Spend what is left of both budgets at once, so that the drain check
-- starts from every reachable state.
rule "traffic stops"
  resets_left > 0 | (exists l: link_t do phy[l].packets < PACKETS end)
==>
  resets_left := 0;
  for l: link_t do
    phy[l].packets := PACKETS;
  end;
end;

-- synchronizers: a view takes the current value at any later time, and a
-- flag is never seen ahead of a pointer that changed before it

ruleset l: link_t do
  rule "link ready to core"
    cs[l].side.peer_ready != ready(ls[l].side)
  ==>
    cs[l].side.peer_ready := ready(ls[l].side);
    cs[l].vp_view := ls[l].vp;
  end;

  rule "link run to core"
    cs[l].side.peer_run != run(ls[l].side)
  ==>
    cs[l].side.peer_run := run(ls[l].side);
    cs[l].vp_view := ls[l].vp;
  end;

  rule "visible pointer to core"
    cs[l].vp_view != ls[l].vp
  ==>
    cs[l].vp_view := ls[l].vp;
  end;

  rule "core ready to link"
    ls[l].side.peer_ready != ready(cs[l].side)
  ==>
    ls[l].side.peer_ready := ready(cs[l].side);
    ls[l].fp_view := cs[l].fp;
  end;

  rule "core run to link"
    ls[l].side.peer_run != run(cs[l].side)
  ==>
    ls[l].side.peer_run := run(cs[l].side);
    ls[l].fp_view := cs[l].fp;
  end;

  rule "freed pointer to link"
    ls[l].fp_view != cs[l].fp
  ==>
    ls[l].fp_view := cs[l].fp;
  end;
end;

ruleset p: port_t do
  rule "writer ready to reader"
    rd[p].side.peer_ready != ready(wr[p].side)
  ==>
    rd[p].side.peer_ready := ready(wr[p].side);
    rd[p].vis_view := wr[p].vis;
  end;

  rule "writer run to reader"
    rd[p].side.peer_run != run(wr[p].side)
  ==>
    rd[p].side.peer_run := run(wr[p].side);
    rd[p].vis_view := wr[p].vis;
  end;

  rule "visible pointer to reader"
    rd[p].vis_view != wr[p].vis
  ==>
    rd[p].vis_view := wr[p].vis;
  end;

  rule "reader ready to writer"
    wr[p].side.peer_ready != ready(rd[p].side)
  ==>
    wr[p].side.peer_ready := ready(rd[p].side);
    wr[p].fr_view := rd[p].fr;
  end;

  rule "reader run to writer"
    wr[p].side.peer_run != run(rd[p].side)
  ==>
    wr[p].side.peer_run := run(rd[p].side);
    wr[p].fr_view := rd[p].fr;
  end;

  rule "freed pointer to writer"
    wr[p].fr_view != rd[p].fr
  ==>
    wr[p].fr_view := rd[p].fr;
  end;
end;

-- input buffer, link side (LCLK)

ruleset l: link_t do
  rule "link side settles"
    settle_ok(ls[l].side, cs[l].side)
  ==>
    ls[l].side.settled := true;
  end;

  rule "link side clears"
    clear_ok(ls[l].side, lrst[l], true)
    & (ls[l].wp != 0 | ls[l].vp != 0 | ls[l].fp_seen != 0
       | (!lrst[l] & !ls[l].side.cleared))
  ==>
    ls[l].wp := 0;
    ls[l].vp := 0;
    ls[l].fp_seen := 0;
    ib_drop(l, WRITTEN);
    if !cs[l].draining then
      ib_drop(l, COMMITTED);
    endif;
    if !lrst[l] then
      ls[l].side.cleared := true;
    endif;
  end;

  rule "link side waits"
    ls[l].side.state = DOWN & ls[l].side.cleared & !lrst[l]
  ==>
    ls[l].side.state := WAIT;
  end;

  rule "link side runs"
    ls[l].side.state = WAIT & ls[l].side.peer_ready & !lrst[l]
  ==>
    ls[l].side.state := RUN;
    if !ls[l].issued then
      assert phy[l].tokens = 0 "tokens issued twice";
      phy[l].tokens := IB_DEPTH;
      ls[l].issued := true;
    endif;
  end;

  -- The core side has reset, so every beat held is lost.
  rule "link side stops"
    ls[l].side.state = RUN & !ls[l].side.peer_ready & !lrst[l]
  ==>
    phy[l].tokens := phy[l].tokens + link_held(l);
    enter_down(ls[l].side);
    if ls[l].in_packet then
      ls[l].dropping := true;
    endif;
  end;

  rule "link side returns tokens"
    ls[l].side.state = RUN & !lrst[l] & ls[l].fp_view != ls[l].fp_seen
  ==>
    assert ib_diff(ls[l].fp_view, ls[l].fp_seen) <= link_held(l)
      "freed pointer ahead of written beats";
    phy[l].tokens := phy[l].tokens + ib_diff(ls[l].fp_view, ls[l].fp_seen);
    ls[l].fp_seen := ls[l].fp_view;
  end;
end;

-- link beat into the link side, which cannot refuse it

procedure link_receive(l: link_t; b: beat_t);
begin
  assert b.head = !ls[l].in_packet "framing lost";
  if b.head then
    ls[l].in_packet := true;
    ls[l].dropping := ls[l].side.state != RUN;
  endif;

  if ls[l].dropping then
    phy[l].tokens := phy[l].tokens + 1;
  else
    assert ib[l][ls[l].wp % IB_DEPTH].state = EMPTY
      "input buffer entry overwritten before it was read";
    ib[l][ls[l].wp % IB_DEPTH].state := WRITTEN;
    ib[l][ls[l].wp % IB_DEPTH].beat := b;
    ls[l].wp := ib_next(ls[l].wp);
  endif;

  if b.tail then
    if !ls[l].dropping then
      while ls[l].vp != ls[l].wp do
        ib[l][ls[l].vp % IB_DEPTH].state := COMMITTED;
        ls[l].vp := ib_next(ls[l].vp);
      end;
    endif;
    ls[l].in_packet := false;
    ls[l].dropping := false;
  endif;
end;

ruleset l: link_t; p: port_t; beats: 1..MAX_BEATS do
  rule "link sends a header beat"
    !lrst[l] & !phy[l].active & phy[l].tokens > 0
    & phy[l].packets < PACKETS
  ==>
  var b: beat_t;
  begin
    phy[l].tokens := phy[l].tokens - 1;
    phy[l].packets := phy[l].packets + 1;
    b.link := l;
    b.port := p;
    b.head := true;
    b.tail := beats = 1;
    b.seq := phy[l].packets;
    if beats > 1 then
      phy[l].active := true;
      phy[l].port := p;
      phy[l].seq := b.seq;
    endif;
    link_receive(l, b);
  end;
end;

ruleset l: link_t do
  rule "link sends a tail beat"
    !lrst[l] & phy[l].active & phy[l].tokens > 0
  ==>
  var b: beat_t;
  begin
    b.link := l;
    b.port := phy[l].port;
    b.head := false;
    b.tail := true;
    b.seq := phy[l].seq;
    phy[l].tokens := phy[l].tokens - 1;
    phy[l].active := false;
    undefine phy[l].port;
    undefine phy[l].seq;
    link_receive(l, b);
  end;
end;

-- input buffer, core side (CCLK)

ruleset l: link_t do
  rule "core side settles"
    settle_ok(cs[l].side, ls[l].side)
  ==>
    cs[l].side.settled := true;
  end;

  rule "core side clears"
    clear_ok(cs[l].side, crst, core_flush_done(l))
    & (cs[l].fp != 0 | cs[l].draining | (!crst & !cs[l].side.cleared))
  ==>
    cs[l].fp := 0;
    cs[l].draining := false;
    undefine cs[l].limit;
    ib_drop(l, COMMITTED);
    if !crst then
      cs[l].side.cleared := true;
    endif;
  end;

  rule "core side waits"
    cs[l].side.state = DOWN & cs[l].side.cleared & !crst
  ==>
    cs[l].side.state := WAIT;
  end;

  rule "core side runs"
    cs[l].side.state = WAIT & cs[l].side.peer_ready & !crst
  ==>
    cs[l].side.state := RUN;
  end;

  -- The link side has reset. Drain the packets already visible.
  rule "core side stops"
    cs[l].side.state = RUN & !cs[l].side.peer_ready & !crst
  ==>
    cs[l].limit := cs[l].vp_view;
    cs[l].draining := true;
    enter_down(cs[l].side);
  end;

  rule "core side streams a beat"
    !crst & cs[l].stream_left > 0
    & spine[cs[l].stream_port].count < SPINE_DEPTH
  ==>
  var p: port_t;
  var b: beat_t;
  begin
    p := cs[l].stream_port;
    assert ib[l][cs[l].fp % IB_DEPTH].state = COMMITTED
      "input buffer entry read before it was written";
    b := ib[l][cs[l].fp % IB_DEPTH].beat;
    assert b.port = p "beat streamed to the wrong port";
    assert b.tail = (cs[l].stream_left = 1) "packet length lost in the stream";
    ib[l][cs[l].fp % IB_DEPTH].state := EMPTY;
    undefine ib[l][cs[l].fp % IB_DEPTH].beat;
    cs[l].fp := ib_next(cs[l].fp);
    spine[p].beat[spine[p].count] := b;
    spine[p].count := spine[p].count + 1;
    cs[l].stream_left := cs[l].stream_left - 1;
    if cs[l].stream_left = 0 then
      undefine cs[l].stream_port;
    endif;
  end;
end;

-- allocator (CCLK)

ruleset p: port_t do
  rule "allocator grants"
    !crst & wr[p].port_ready & credits[p] >= THRESHOLD & !busy(p)
    & (exists l: link_t do requests(l, p) end)
  ==>
  var l: link_t;
  var beats: 1..MAX_BEATS;
  begin
    l := winner(p);
    if ib[l][cs[l].fp % IB_DEPTH].beat.tail then
      beats := 1;
    else
      beats := 2;
    endif;
    credits[p] := credits[p] - beats;
    cs[l].stream_left := beats;
    cs[l].stream_port := p;
    rr[p] := (l + 1) % LINKS;
  end;
end;

-- vault queue, core side (CCLK)

ruleset p: port_t do
  rule "spine delivers a beat"
    !crst & spine[p].count > 0
  ==>
  var b: beat_t;
  begin
    b := spine[p].beat[0];
    for i: 0..SPINE_DEPTH-1 do
      if i + 1 < spine[p].count then
        spine[p].beat[i] := spine[p].beat[i + 1];
      endif;
    end;
    spine[p].count := spine[p].count - 1;
    undefine spine[p].beat[spine[p].count];

    if b.head then
      assert !wr[p].in_packet "packet cut at the vault port";
      wr[p].in_packet := true;
      wr[p].dropping := !wr[p].port_ready;
      wr[p].link := b.link;
      wr[p].seq := b.seq;
    else
      assert wr[p].in_packet & wr[p].link = b.link & wr[p].seq = b.seq
        "packets interleaved at the vault port";
    endif;

    if !wr[p].dropping then
      assert vq[p][wr[p].wp % VQ_DEPTH].state = EMPTY
        "vault queue entry overwritten before it was read";
      vq[p][wr[p].wp % VQ_DEPTH].state := WRITTEN;
      vq[p][wr[p].wp % VQ_DEPTH].beat := b;
      wr[p].wp := vq_next(wr[p].wp);
    endif;

    if b.tail then
      if !wr[p].dropping then
        while wr[p].vis != wr[p].wp do
          vq[p][wr[p].vis % VQ_DEPTH].state := COMMITTED;
          wr[p].vis := vq_next(wr[p].vis);
        end;
      endif;
      wr[p].in_packet := false;
      wr[p].dropping := false;
      undefine wr[p].link;
      undefine wr[p].seq;
    endif;
  end;

  rule "writer settles"
    settle_ok(wr[p].side, rd[p].side)
  ==>
    wr[p].side.settled := true;
  end;

  rule "writer clears"
    clear_ok(wr[p].side, crst, true)
    & (wr[p].wp != 0 | wr[p].vis != 0 | wr[p].fr_seen != 0
       | (!crst & !wr[p].side.cleared))
  ==>
    wr[p].wp := 0;
    wr[p].vis := 0;
    wr[p].fr_seen := 0;
    vq_drop(p, WRITTEN);
    if !rd[p].draining then
      vq_drop(p, COMMITTED);
    endif;
    if !crst then
      wr[p].side.cleared := true;
    endif;
  end;

  rule "writer waits"
    wr[p].side.state = DOWN & wr[p].side.cleared & !crst
  ==>
    wr[p].side.state := WAIT;
  end;

  rule "writer runs"
    wr[p].side.state = WAIT & wr[p].side.peer_ready & !crst
  ==>
    wr[p].side.state := RUN;
  end;

  -- The port reports ready only after a quiet period, so no beat granted
  -- before the reset is still on its way.
  rule "port ready"
    !crst & wr[p].side.state = RUN & !wr[p].port_ready
    & spine[p].count = 0 & !busy(p)
  ==>
    assert credits[p] = VQ_DEPTH "credits not reloaded";
    wr[p].port_ready := true;
  end;

  -- The vault side has reset. Its queue and the rest of the packet are lost.
  rule "writer stops"
    wr[p].side.state = RUN & !wr[p].side.peer_ready & !crst
  ==>
    enter_down(wr[p].side);
    wr[p].port_ready := false;
    credits[p] := VQ_DEPTH;
    if wr[p].in_packet then
      wr[p].dropping := true;
    endif;
  end;

  rule "writer returns credits"
    !crst & wr[p].side.state = RUN & wr[p].fr_view != wr[p].fr_seen
  ==>
    assert vq_diff(wr[p].fr_view, wr[p].fr_seen) <= vq_diff(wr[p].wp, wr[p].fr_seen)
      "freed pointer ahead of written beats";
    if wr[p].port_ready then
      credits[p] := credits[p] + vq_diff(wr[p].fr_view, wr[p].fr_seen);
    endif;
    wr[p].fr_seen := wr[p].fr_view;
  end;
end;

-- vault queue, vault side (VCLK), and the vault controller

ruleset p: port_t do
  rule "reader settles"
    settle_ok(rd[p].side, wr[p].side)
  ==>
    rd[p].side.settled := true;
  end;

  rule "reader clears"
    clear_ok(rd[p].side, vrst[p], reader_flush_done(p))
    & (rd[p].fr != 0 | rd[p].draining | (!vrst[p] & !rd[p].side.cleared))
  ==>
    rd[p].fr := 0;
    rd[p].draining := false;
    undefine rd[p].limit;
    vq_drop(p, COMMITTED);
    if !vrst[p] then
      rd[p].side.cleared := true;
    endif;
  end;

  rule "reader waits"
    rd[p].side.state = DOWN & rd[p].side.cleared & !vrst[p]
  ==>
    rd[p].side.state := WAIT;
  end;

  rule "reader runs"
    rd[p].side.state = WAIT & rd[p].side.peer_ready & !vrst[p]
  ==>
    rd[p].side.state := RUN;
  end;

  -- The core side has reset. Keep sending the packets already visible.
  rule "reader stops"
    rd[p].side.state = RUN & !rd[p].side.peer_ready & !vrst[p]
  ==>
    rd[p].limit := rd[p].vis_view;
    rd[p].draining := true;
    enter_down(rd[p].side);
  end;

  rule "reader sends a beat"
    !vrst[p] & reader_reading(p) & rd[p].fr != reader_limit(p)
    & rd[p].credits > 0
  ==>
  var b: beat_t;
  begin
    assert vq[p][rd[p].fr % VQ_DEPTH].state = COMMITTED
      "vault queue entry read before it was written";
    b := vq[p][rd[p].fr % VQ_DEPTH].beat;
    vq[p][rd[p].fr % VQ_DEPTH].state := EMPTY;
    undefine vq[p][rd[p].fr % VQ_DEPTH].beat;
    rd[p].fr := vq_next(rd[p].fr);
    rd[p].credits := rd[p].credits - 1;
    ctrl[p].held := ctrl[p].held + 1;

    assert b.port = p "packet delivered to the wrong port";
    if b.head then
      assert !ctrl[p].in_packet "packet cut at the controller";
      ctrl[p].in_packet := !b.tail;
      ctrl[p].link := b.link;
      ctrl[p].seq := b.seq;
      assert b.seq > delivered[p][b.link]
        "packet delivered twice or out of order";
      delivered[p][b.link] := b.seq;
    else
      assert ctrl[p].in_packet & ctrl[p].link = b.link & ctrl[p].seq = b.seq
        "beat outside its packet at the controller";
      ctrl[p].in_packet := false;
    endif;
    if !ctrl[p].in_packet then
      undefine ctrl[p].link;
      undefine ctrl[p].seq;
    endif;
  end;

  rule "vault ready"
    !vrst[p] & !vault_ready[p]
  ==>
    vault_ready[p] := true;
  end;

  rule "controller returns a credit"
    !vrst[p] & vault_ready[p] & ctrl[p].held + rd[p].credits < CTRL_DEPTH
  ==>
    rd[p].credits := rd[p].credits + 1;
  end;

  rule "controller takes a beat"
    !vrst[p] & ctrl[p].held > 0
  ==>
    ctrl[p].held := ctrl[p].held - 1;
  end;
end;

-- properties

invariant "token conservation"
  forall l: link_t do
    (ls[l].issued -> phy[l].tokens + link_held(l) = IB_DEPTH)
    & (!ls[l].issued -> phy[l].tokens = 0)
  end;

invariant "credit conservation"
  forall p: port_t do
    (wr[p].port_ready
       -> credits[p] + in_flight(p) + vq_diff(wr[p].wp, wr[p].fr_seen) = VQ_DEPTH)
    & (!wr[p].port_ready -> credits[p] = VQ_DEPTH)
  end;

-- The next entry a side will read, and its distance to the limit, stand
-- for the whole visible range because entries are read in order.
invariant "visible input beats are written"
  forall l: link_t do
    (core_reading(l) & cs[l].fp != core_limit(l)) ->
      (ib_diff(core_limit(l), cs[l].fp) <= IB_DEPTH
       & ib[l][cs[l].fp % IB_DEPTH].state = COMMITTED)
  end;

invariant "visible queue beats are written"
  forall p: port_t do
    (reader_reading(p) & rd[p].fr != reader_limit(p)) ->
      (vq_diff(reader_limit(p), rd[p].fr) <= VQ_DEPTH
       & vq[p][rd[p].fr % VQ_DEPTH].state = COMMITTED)
  end;

invariant "controller never overrun"
  forall p: port_t do ctrl[p].held + rd[p].credits <= CTRL_DEPTH end;

liveness "traffic drains"
  resets_left = 0 & !crst
  & (forall l: link_t do
       !lrst[l] & phy[l].packets = PACKETS & !phy[l].active
       & phy[l].tokens = IB_DEPTH
       & ls[l].side.state = RUN & cs[l].side.state = RUN
       & cs[l].stream_left = 0 & cs[l].fp = ls[l].wp & ls[l].fp_seen = ls[l].wp
     end)
  & (forall p: port_t do
       !vrst[p] & spine[p].count = 0 & wr[p].port_ready
       & credits[p] = VQ_DEPTH & rd[p].side.state = RUN
       & rd[p].fr = wr[p].wp & wr[p].fr_seen = wr[p].wp
       & ctrl[p].held = 0 & rd[p].credits = CTRL_DEPTH
     end);
