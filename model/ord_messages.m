-- ============================================================================
-- ord_messages.m    lifford-ord message-level ordering protocol
-- ============================================================================

-- Every transfer is one atomic rule: a west arrival, an east handshake, an
-- H2D response with its lookup and update, or a credit pulse. A stamp is kept
-- as the number of counted events still to come, which is what a watermark
-- computes. The compare itself is checked in ord_pipeline.m.
--
-- Left out of this model:
--   output stages, SRAM reads and clock crossings (in ord_pipeline.m)
--   P order on the wire, which follows from the P queue here
--   Cpl, which follows the NP rules with a queue and credits of its own
--   the ordered bit on RC, which issues by the same rule as on RD
--   w_cqid beats and requests dropped at ingress, whose credit returns at once
--   a second flag credit error of one kind between two datapath resets
--   EPOCH_LIMIT changes, since the register is sampled only at reset

-- ============================================================================
-- Sizes
-- ============================================================================

const
  SLOTS       : 2;
  GENERATIONS : 2;
  EPOCHS      : 2;
  FLAG_LIMIT  : 1;
  P_DEPTH     : 2;
  NP_DEPTH    : 1;
  LINK_DEPTH  : 1;
  WP_DEPTH    : 1;

type
  Slot       : scalarset(SLOTS);
  Generation : 0..GENERATIONS-1;
  Epoch      : 0..EPOCHS-1;
  ReqClass   : enum { W, RD, RC, GN };
  IoClass    : enum { P, NP };
  Response   : enum { GO, WRITEPULL, GO_WRITEPULL, GO_WRITEPULL_DROP, RDONE };
  Phase      : enum { FREE, QUEUED, ISSUED, RETIRING };

  SlotCount  : 0..SLOTS;
  PCount     : 0..P_DEPTH;
  EpochCount : 0..2*SLOTS;
  SlotSet    : array [Slot] of boolean;

  -- Scoreboard slot and the data store line it owns. The line is named by
  -- the generation that wrote it, so a line sent for a stale pull shows.
  SlotEntry : record
    phase  : Phase;
    class  : ReqClass;
    epoch  : Epoch;
    go     : boolean;
    pulled : boolean;
    sent   : boolean;
    rdone  : boolean;
    line   : Generation;
  end;

  RequestEntry : record
    slot    : Slot;
    ordered : boolean;
    p_ahead : PCount;
  end;

  PostedEntry : record
    flag      : boolean;
    epoch     : Epoch;
    req_ahead : SlotCount;
    w_owed    : SlotSet;
  end;

  OrderedEntry : record
    p_ahead : PCount;
  end;

  PullEntry : record
    bogus     : boolean;
    slot      : Slot;
    uqid_gen  : Generation;
    uqid_slot : Slot;
  end;

  -- Host view of one CQID of the current generation
  HostRecord : record
    live       : boolean;
    class      : ReqClass;
    go_sent    : boolean;
    pull_sent  : boolean;
    rdone_sent : boolean;
    line_done  : boolean;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- fabric
  req_credits  : SlotCount;
  p_credits    : PCount;
  np_credits   : 0..NP_DEPTH;
  flag_credits : 0..FLAG_LIMIT;
  p_lost       : boolean;
  flag_lost    : boolean;

  -- block
  generation : Generation;
  epoch      : Epoch;
  counter    : array [Epoch] of EpochCount;
  slots      : array [Slot] of SlotEntry;
  requests   : array [0..SLOTS-1] of RequestEntry;
  req_count  : SlotCount;
  posted     : array [0..P_DEPTH-1] of PostedEntry;
  p_count    : PCount;
  nonposted  : array [0..NP_DEPTH-1] of OrderedEntry;
  np_count   : 0..NP_DEPTH;
  pulls      : array [0..WP_DEPTH-1] of PullEntry;
  wp_count   : 0..WP_DEPTH;
  io_credits : array [IoClass] of 0..LINK_DEPTH;

  -- host and link layer
  host      : array [Slot] of HostRecord;
  late      : array [Generation] of SlotSet;
  link_used : array [IoClass] of 0..LINK_DEPTH;
  link_owed : array [IoClass] of 0..LINK_DEPTH;

-- ============================================================================
-- Helpers
-- ============================================================================

function next_generation(g : Generation) : Generation;
begin
  return (g + 1) % GENERATIONS;
end;

function reads_class(c : ReqClass) : boolean;
begin
  return c = RD | c = RC;
end;

function needs_go(c : ReqClass) : boolean;
begin
  return c != RC;
end;

function complete(s : Slot) : boolean;
begin
  alias e : slots[s] do
    switch e.class
      case W:  return e.go & e.sent;
      case RD: return e.go & e.rdone;
      case RC: return e.rdone;
      case GN: return e.go;
    end;
  end;
end;

function host_done(s : Slot) : boolean;
begin
  alias h : host[s] do
    switch h.class
      case W:  return h.go_sent & h.pull_sent & h.line_done;
      case RD: return h.go_sent & h.rdone_sent;
      case RC: return h.rdone_sent;
      case GN: return h.go_sent;
    end;
  end;
end;

function open_w(s : Slot) : boolean;
begin
  return (slots[s].phase = QUEUED | slots[s].phase = ISSUED) & slots[s].class = W;
end;

procedure clear_slot(s : Slot);
begin
  undefine slots[s];
  slots[s].phase := FREE;
end;

procedure clear_host(s : Slot);
begin
  undefine host[s];
  host[s].live := false;
end;

-- A W slot is no longer owed to any flag once its GO and data are both in
procedure retire_check(s : Slot);
begin
  if complete(s) then
    slots[s].phase := RETIRING;
    for i := 0 to P_DEPTH-1 do
      if i < p_count & posted[i].flag then
        posted[i].w_owed[s] := false;
      end;
    end;
  end;
end;

procedure take_counter(s : Slot; n : EpochCount);
begin
  if slots[s].class = W then
    assert counter[slots[s].epoch] >= n "epoch counter below zero";
    counter[slots[s].epoch] := counter[slots[s].epoch] - n;
  end;
end;

-- One P TLP has left east
procedure p_left();
begin
  for i := 0 to SLOTS-1 do
    if i < req_count & requests[i].ordered then
      if requests[i].p_ahead > 0 then
        requests[i].p_ahead := requests[i].p_ahead - 1;
      end;
    end;
  end;
  for i := 0 to NP_DEPTH-1 do
    if i < np_count & nonposted[i].p_ahead > 0 then
      nonposted[i].p_ahead := nonposted[i].p_ahead - 1;
    end;
  end;
end;

-- The host drops a bogus line unread, so its UQID is not kept
procedure push_pull(bogus : boolean; s : Slot; g : Generation);
begin
  assert wp_count < WP_DEPTH "WritePull queue overflow";
  undefine pulls[wp_count];
  pulls[wp_count].bogus := bogus;
  if !bogus then
    pulls[wp_count].slot := s;
    pulls[wp_count].uqid_gen := g;
    pulls[wp_count].uqid_slot := s;
  end;
  wp_count := wp_count + 1;
end;

-- Response lookup, filter and update. The host marks each response good or
-- bad from its own knowledge, and the filter must agree with it exactly.
procedure respond(r : Response; g : Generation; s : Slot; good : boolean);
var accept : boolean;
begin
  accept := g = generation & slots[s].phase = ISSUED;
  if accept then
    alias e : slots[s] do
      switch r
        case GO:
          accept := needs_go(e.class) & !e.go;
        case WRITEPULL:
          accept := e.class = W & !e.pulled;
        case GO_WRITEPULL, GO_WRITEPULL_DROP:
          accept := e.class = W & !e.go & !e.pulled;
        case RDONE:
          accept := reads_class(e.class) & !e.rdone;
      end;
    end;
  end;

  if good then
    assert accept "legal response filtered";
  else
    assert !accept "bad response passed the filter";
  end;

  if accept then
    alias e : slots[s] do
      switch r
        case GO:
          e.go := true;
          take_counter(s, 1);
        case WRITEPULL:
          e.pulled := true;
          push_pull(false, s, g);
        case GO_WRITEPULL:
          e.go := true;
          e.pulled := true;
          take_counter(s, 1);
          push_pull(false, s, g);
        case GO_WRITEPULL_DROP:
          e.go := true;
          e.pulled := true;
          e.sent := true;
          take_counter(s, 2);
        case RDONE:
          e.rdone := true;
      end;
    end;
    retire_check(s);
  elsif r = WRITEPULL | r = GO_WRITEPULL then
    push_pull(true, s, g);
  end;
end;

-- Every datapath reset, whichever clock it starts in. Queued requests, TLPs
-- and pulls are lost, and the fabric and the link layer start their credit
-- counts again. The host may still answer the CQIDs it holds, late.
procedure datapath_reset(g : Generation);
begin
  for s : Slot do
    clear_slot(s);
    if host[s].live then
      late[generation][s] := true;
    end;
    clear_host(s);
  end;
  for i := 0 to SLOTS-1 do undefine requests[i]; end;
  for i := 0 to P_DEPTH-1 do undefine posted[i]; end;
  for i := 0 to NP_DEPTH-1 do undefine nonposted[i]; end;
  for i := 0 to WP_DEPTH-1 do undefine pulls[i]; end;
  req_count := 0;
  p_count := 0;
  np_count := 0;
  wp_count := 0;
  for e : Epoch do counter[e] := 0; end;
  epoch := 0;
  generation := g;

  req_credits := SLOTS;
  p_credits := P_DEPTH;
  np_credits := NP_DEPTH;
  flag_credits := FLAG_LIMIT;
  p_lost := false;
  flag_lost := false;

  for c : IoClass do
    io_credits[c] := 0;
    link_owed[c] := LINK_DEPTH - link_used[c];
  end;
end;

procedure power_on();
begin
  for s : Slot do clear_host(s); end;
  for g : Generation do
    for s : Slot do late[g][s] := false; end;
  end;
  for c : IoClass do link_used[c] := 0; end;
  generation := 0;
  datapath_reset(0);
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "power on"
begin
  power_on();
end;

-- ============================================================================
-- West: fabric arrivals
-- ============================================================================

ruleset c : ReqClass; ordered : boolean; s : Slot do
  rule "request"
    req_credits > 0 & slots[s].phase = FREE & (ordered -> c = RD)
  ==>
  begin
    req_credits := req_credits - 1;
    slots[s].phase := QUEUED;
    slots[s].class := c;
    slots[s].go := false;
    slots[s].pulled := false;
    slots[s].sent := false;
    slots[s].rdone := false;
    if c = W then
      slots[s].epoch := epoch;
      slots[s].line := generation;
    end;

    undefine requests[req_count];
    requests[req_count].slot := s;
    requests[req_count].ordered := ordered;
    if ordered then
      requests[req_count].p_ahead := p_count;
    end;
    req_count := req_count + 1;
  end;
endruleset;

rule "posted"
  p_credits > 0
==>
begin
  p_credits := p_credits - 1;
  undefine posted[p_count];
  posted[p_count].flag := false;
  p_count := p_count + 1;
end;

rule "flag"
  p_credits > 0 & flag_credits > 0
==>
begin
  p_credits := p_credits - 1;
  flag_credits := flag_credits - 1;
  undefine posted[p_count];
  posted[p_count].flag := true;
  posted[p_count].epoch := epoch;
  posted[p_count].req_ahead := req_count;
  for s : Slot do
    posted[p_count].w_owed[s] := open_w(s);
  end;
  p_count := p_count + 1;
  epoch := (epoch + 1) % EPOCHS;
end;

-- A flag without a flag credit is dropped, and the P credit that it spent is
-- lost until the next datapath reset. The fabric errs once per reset here.
rule "flag without flag credit"
  p_credits > 0 & flag_credits = 0 & !p_lost
==>
begin
  p_credits := p_credits - 1;
  p_lost := true;
end;

rule "nonposted"
  np_credits > 0
==>
begin
  np_credits := np_credits - 1;
  undefine nonposted[np_count];
  nonposted[np_count].p_ahead := p_count;
  np_count := np_count + 1;
end;

-- w_io_flag on a non-posted TLP. The TLP goes on as an NP, and the flag
-- credit that the fabric spent is lost until the next datapath reset.
rule "nonposted with flag"
  np_credits > 0 & flag_credits > 0 & !flag_lost
==>
begin
  np_credits := np_credits - 1;
  flag_credits := flag_credits - 1;
  flag_lost := true;
  undefine nonposted[np_count];
  nonposted[np_count].p_ahead := p_count;
  np_count := np_count + 1;
end;

-- ============================================================================
-- East: request issue
-- ============================================================================

rule "issue request"
  req_count > 0 & (requests[0].ordered -> requests[0].p_ahead = 0)
==>
var s : Slot;
begin
  s := requests[0].slot;
  alias e : slots[s] do
    assert e.phase = QUEUED "issue of a slot that is not queued";
    e.phase := ISSUED;
    if e.class = W then
      assert counter[e.epoch] <= 2*SLOTS - 2 "epoch counter overflow";
      counter[e.epoch] := counter[e.epoch] + 2;
    end;

    assert !host[s].live "CQID issued while outstanding";
    assert !late[generation][s] "CQID issued while a late answer may come";
    host[s].live := true;
    host[s].class := e.class;
    host[s].go_sent := false;
    host[s].pull_sent := false;
    host[s].rdone_sent := false;
    host[s].line_done := false;
  end;

  for i := 0 to SLOTS-1 do
    if i + 1 < SLOTS then
      requests[i] := requests[i+1];
    end;
  end;
  undefine requests[SLOTS-1];
  req_count := req_count - 1;

  for i := 0 to P_DEPTH-1 do
    if i < p_count & posted[i].flag & posted[i].req_ahead > 0 then
      posted[i].req_ahead := posted[i].req_ahead - 1;
    end;
  end;
end;

-- ============================================================================
-- East: TLP egress
-- ============================================================================

rule "send posted"
  p_count > 0 & io_credits[P] > 0 &
  (posted[0].flag -> posted[0].req_ahead = 0 & counter[posted[0].epoch] = 0)
==>
begin
  if posted[0].flag then
    assert forall s : Slot do !posted[0].w_owed[s] end "flag passed an open write";
    flag_credits := flag_credits + 1;
  end;

  io_credits[P] := io_credits[P] - 1;
  assert link_used[P] < LINK_DEPTH "link P buffer overrun";
  link_used[P] := link_used[P] + 1;
  p_left();

  for i := 0 to P_DEPTH-1 do
    if i + 1 < P_DEPTH then
      posted[i] := posted[i+1];
    end;
  end;
  undefine posted[P_DEPTH-1];
  p_count := p_count - 1;
  p_credits := p_credits + 1;
end;

rule "send nonposted"
  np_count > 0 & io_credits[NP] > 0 & nonposted[0].p_ahead = 0
==>
begin
  io_credits[NP] := io_credits[NP] - 1;
  assert link_used[NP] < LINK_DEPTH "link NP buffer overrun";
  link_used[NP] := link_used[NP] + 1;
  for i := 0 to NP_DEPTH-1 do
    if i + 1 < NP_DEPTH then
      nonposted[i] := nonposted[i+1];
    end;
  end;
  undefine nonposted[NP_DEPTH-1];
  np_count := np_count - 1;
  np_credits := np_credits + 1;
end;

-- ============================================================================
-- East: write data
-- ============================================================================

rule "send line"
  wp_count > 0
==>
var s : Slot;
begin
  if !pulls[0].bogus then
    s := pulls[0].slot;
    assert pulls[0].uqid_gen = generation "line sent for a stale pull";
    assert pulls[0].uqid_slot = s & slots[s].line = generation "line of another request";
    alias h : host[s] do
      assert h.live & h.class = W & h.pull_sent & !h.line_done "line without a pull";
      h.line_done := true;
      if host_done(s) then
        clear_host(s);
      end;
    end;
    slots[s].sent := true;
    take_counter(s, 1);
    retire_check(s);
  end;

  for i := 0 to WP_DEPTH-1 do
    if i + 1 < WP_DEPTH then
      pulls[i] := pulls[i+1];
    end;
  end;
  undefine pulls[WP_DEPTH-1];
  wp_count := wp_count - 1;
end;

-- ============================================================================
-- Slot return
-- ============================================================================

ruleset s : Slot do
  rule "return slot"
    slots[s].phase = RETIRING
  ==>
  begin
    clear_slot(s);
    req_credits := req_credits + 1;
  end;
endruleset;

-- ============================================================================
-- Host: responses
-- ============================================================================

-- e_rsp_ready is low while the WritePull queue is full, for every opcode.
-- Duplicates and responses of the wrong class leave the host record alone.
-- A GO_WritePull with one legal half is rejected whole, so the host is taken
-- to send that half again.
ruleset s : Slot; r : Response do
  rule "response"
    host[s].live & (r = RDONE | wp_count < WP_DEPTH)
  ==>
  var first : boolean;
  begin
    alias h : host[s] do
      switch r
        case GO:
          first := needs_go(h.class) & !h.go_sent;
        case WRITEPULL:
          first := h.class = W & !h.pull_sent;
        case GO_WRITEPULL, GO_WRITEPULL_DROP:
          first := h.class = W & !h.go_sent & !h.pull_sent;
        case RDONE:
          first := reads_class(h.class) & !h.rdone_sent;
      end;

      if first then
        switch r
          case GO:
            h.go_sent := true;
          case WRITEPULL:
            h.pull_sent := true;
          case GO_WRITEPULL:
            h.go_sent := true;
            h.pull_sent := true;
          case GO_WRITEPULL_DROP:
            h.go_sent := true;
            h.pull_sent := true;
            h.line_done := true;
          case RDONE:
            h.rdone_sent := true;
        end;
      end;
    end;

    respond(r, generation, s, first);
    if host_done(s) then
      clear_host(s);
    end;
  end;
endruleset;

-- Any response to a CQID of an earlier generation, any number of times
ruleset g : Generation; s : Slot; r : Response do
  rule "late response"
    late[g][s] & (r = RDONE | wp_count < WP_DEPTH)
  ==>
  begin
    respond(r, g, s, false);
  end;

  rule "late CQID settled"
    late[g][s]
  ==>
  begin
    late[g][s] := false;
  end;
endruleset;

-- A response whose CQID the block never issued in this generation
ruleset s : Slot; r : Response do
  rule "response to an unissued CQID"
    !host[s].live & (r = RDONE | wp_count < WP_DEPTH)
  ==>
  begin
    respond(r, generation, s, false);
  end;
endruleset;

-- ============================================================================
-- Link layer credits
-- ============================================================================

ruleset c : IoClass do
  rule "link takes a TLP"
    link_used[c] > 0
  ==>
  begin
    link_used[c] := link_used[c] - 1;
    assert io_credits[c] < LINK_DEPTH "link credit overrun";
    io_credits[c] := io_credits[c] + 1;
  end;

  -- Credits for the entries that were free when e_up rose
  rule "link credit after reset"
    link_owed[c] > 0
  ==>
  begin
    link_owed[c] := link_owed[c] - 1;
    assert io_credits[c] < LINK_DEPTH "link credit overrun";
    io_credits[c] := io_credits[c] + 1;
  end;
endruleset;

-- ============================================================================
-- Resets
-- ============================================================================

-- A reset may end only once no late answer can come for a CQID of the
-- generation that it brings back.
rule "datapath reset"
  forall s : Slot do !late[next_generation(generation)][s] end
==>
begin
  datapath_reset(next_generation(generation));
end;

-- Power-on clears the host and the link layer with the block
rule "power-on reset"
  true
==>
begin
  power_on();
end;

-- ============================================================================
-- Invariants
-- ============================================================================

function busy_slots() : SlotCount;
var n : SlotCount;
begin
  n := 0;
  for s : Slot do
    if slots[s].phase != FREE then n := n + 1; end;
  end;
  return n;
end;

function flags_queued() : PCount;
var n : PCount;
begin
  n := 0;
  for i := 0 to P_DEPTH-1 do
    if i < p_count & posted[i].flag then n := n + 1; end;
  end;
  return n;
end;

function epoch_load(e : Epoch) : EpochCount;
var n : EpochCount;
begin
  n := 0;
  for s : Slot do
    alias x : slots[s] do
      if x.phase = ISSUED & x.class = W & x.epoch = e then
        n := n + 2;
        if x.go then n := n - 1; end;
        if x.sent then n := n - 1; end;
      end;
    end;
  end;
  return n;
end;

-- A credit in hand always finds a free slot
invariant "request credit without a slot"
  req_credits > 0 -> exists s : Slot do slots[s].phase = FREE end;

invariant "request credits conserved"
  req_credits + busy_slots() = SLOTS;

invariant "P credits conserved"
  p_credits + p_count + (p_lost ? 1 : 0) = P_DEPTH;

invariant "NP credits conserved"
  np_credits + np_count = NP_DEPTH;

invariant "flag credits conserved"
  flag_credits + flags_queued() + (flag_lost ? 1 : 0) = FLAG_LIMIT;

invariant "link credits conserved"
  forall c : IoClass do io_credits[c] + link_used[c] + link_owed[c] = LINK_DEPTH end;

invariant "epoch counter matches its slots"
  forall e : Epoch do counter[e] = epoch_load(e) end;

-- A write of an older epoch is always behind a queued flag of that epoch
invariant "write epoch outside the flag window"
  forall s : Slot do
    open_w(s) & slots[s].epoch != epoch ->
      exists i : 0..P_DEPTH-1 do
        i < p_count & posted[i].flag & posted[i].epoch = slots[s].epoch
      end
  end;

invariant "issued slot has its host record"
  forall s : Slot do
    slots[s].phase = ISSUED -> host[s].live
  end;

-- ============================================================================
-- Drain
-- ============================================================================

liveness "drains when the host answers"
  req_count = 0 & p_count = 0 & np_count = 0 & wp_count = 0 &
  (forall s : Slot do slots[s].phase = FREE & !host[s].live end) &
  (forall g : Generation do forall s : Slot do !late[g][s] end end) &
  (forall c : IoClass do link_used[c] = 0 & link_owed[c] = 0 end);
