-- ============================================================================
-- ord_pipeline.m    lifford-ord lclk scoreboard and egress pipeline
-- ============================================================================

-- One "lclk cycle" rule is one clock edge. Every decision is taken from the
-- registers as they stand, and then every register is written. The fclk side
-- and the link layer's receive buffer have rules of their own between edges.
--
-- Counts are kept as the true distance from the oldest count of their group
-- (request issued, P left, NP chosen), and the compare as built is taken
-- modulo 2^COUNT_BITS. Every rotation of a group behaves the same, so one is
-- explored, and the true distance checks the compare.
--
-- Left out of this model, to keep the run within five minutes:
--   Cpl, which follows the NP rules with a queue, watermark and credits
--   the RC and GN classes and unordered reads
--   the response filter, apart from a WritePull repeated in the next cycle
--   the slot-return FIFO and its crossing, which take one edge here
--   the second synchronizer stage on every write count
--   the CTRL enables, which stay on
-- The fabric also keeps at most ITEMS requests and TLPs in the block at once.

-- ============================================================================
-- Sizes
-- ============================================================================

const
  SLOTS       : 2;
  EPOCHS      : 2;
  FLAG_LIMIT  : 1;
  P_DEPTH     : 2;
  NP_DEPTH    : 1;
  STAGE_DEPTH : 3;
  WP_DEPTH    : 2;
  P_LINK      : 2;
  NP_LINK     : 1;
  ITEMS       : 3;
  COUNT_BITS  : 2;
  MODULUS     : 4;
  WINDOW      : 2;

type
  Slot       : 0..SLOTS-1;
  Epoch      : 0..EPOCHS-1;
  Distance   : -8..8;
  StageCount : 0..STAGE_DEPTH;
  EpochCount : 0..2*SLOTS;
  ReqClass   : enum { W, RD };
  IoClass    : enum { P, NP };
  Phase      : enum { IDLE, ISSUED, RETIRING };
  Arrival    : enum { ARRIVE_W, ARRIVE_ORDERED_RD, ARRIVE_P, ARRIVE_FLAG, ARRIVE_NP };
  Response   : enum { GO, WRITEPULL, GO_WRITEPULL, GO_WRITEPULL_DROP };
  SlotSet    : array [Slot] of boolean;

  -- Header word and sideband. The tag tells two requests of one slot apart.
  RequestEntry : record
    slot    : Slot;
    class   : ReqClass;
    ordered : boolean;
    epoch   : Epoch;
    p_stamp : Distance;
    tag     : boolean;
  end;

  PostedEntry : record
    flag      : boolean;
    epoch     : Epoch;
    req_stamp : Distance;
    w_owed    : SlotSet;
  end;

  NonpostedEntry : record
    p_stamp : Distance;
  end;

  RequestLine : record
    slot  : Slot;
    class : ReqClass;
    tag   : boolean;
  end;

  DataLine : record
    bogus : boolean;
    slot  : Slot;
    tag   : boolean;
  end;

  PullEntry : record
    bogus : boolean;
    slot  : Slot;
  end;

  -- position: the P count of a P TLP; p_stamp: the P count an NP waits for
  IoLine : record
    class    : IoClass;
    flag     : boolean;
    position : Distance;
    p_stamp  : Distance;
  end;

  ScoreEntry : record
    phase  : Phase;
    class  : ReqClass;
    epoch  : Epoch;
    go     : boolean;
    pulled : boolean;
    sent   : boolean;
    rdone  : boolean;
  end;

  HostRecord : record
    live       : boolean;
    class      : ReqClass;
    tag        : boolean;
    go_sent    : boolean;
    pull_sent  : boolean;
    rdone_sent : boolean;
    line_done  : boolean;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- fclk side
  allocated    : SlotSet;
  store        : SlotSet;
  open_write   : SlotSet;
  fabric_epoch : Epoch;
  flag_credits : 0..FLAG_LIMIT;

  -- request FIFO, held from the choose pointer on
  requests   : array [0..SLOTS-1] of RequestEntry;
  req_write  : Distance;
  req_vis    : Distance;
  req_mark   : Distance;
  req_choose : Distance;

  -- P partition, held from the P chosen count on
  posted   : array [0..P_DEPTH-1] of PostedEntry;
  p_write  : Distance;
  p_vis    : Distance;
  p_mark   : Distance;
  p_choose : Distance;

  -- NP partition, held from the NP chosen count on
  nonposted : array [0..NP_DEPTH-1] of NonpostedEntry;
  np_write  : Distance;
  np_vis    : Distance;
  np_mark   : Distance;

  -- SRAM read registers and output stages
  req_read       : RequestEntry;
  req_read_valid : boolean;
  req_stage      : array [0..STAGE_DEPTH-1] of RequestLine;
  req_count      : StageCount;

  data_read       : DataLine;
  data_read_valid : boolean;
  data_stage      : array [0..STAGE_DEPTH-1] of DataLine;
  data_count      : StageCount;

  io_read       : IoLine;
  io_read_valid : boolean;
  io_stage      : array [0..STAGE_DEPTH-1] of IoLine;
  io_count      : StageCount;
  io_last       : IoClass;
  io_streaming  : boolean;
  io_credits    : array [IoClass] of 0..P_LINK;

  -- scoreboard and response path
  board     : array [Slot] of ScoreEntry;
  counter   : array [Epoch] of EpochCount;
  pulls     : array [0..WP_DEPTH-1] of PullEntry;
  wp_count  : 0..WP_DEPTH;
  rsp_valid : boolean;
  rsp_op    : Response;
  rsp_slot  : Slot;
  rsp_again : boolean;
  rdone_valid : boolean;
  rdone_slot  : Slot;

  -- host and link layer
  host      : array [Slot] of HostRecord;
  link_used : array [IoClass] of 0..P_LINK;

-- ============================================================================
-- Helpers
-- ============================================================================

function link_depth(c : IoClass) : 0..P_LINK;
begin
  if c = P then return P_LINK; end;
  return NP_LINK;
end;

function wrap(d : Distance) : 0..MODULUS-1;
begin
  return ((d % MODULUS) + MODULUS) % MODULUS;
end;

-- Stamp compare as built, checked against the true distance
function reached(count : Distance; stamp : Distance) : boolean;
var built : boolean;
begin
  built := wrap(count - stamp) < WINDOW;
  assert built = (count - stamp >= 0) "stamp compare outside its window";
  return built;
end;

-- Rebase of a stamp. Once the watermark has passed its entry, only its sign
-- is still read, so it is kept at 0 from then on.
function rebase(stamp : Distance; passed : boolean) : Distance;
begin
  if passed & stamp <= 1 then
    return 0;
  end;
  return stamp - 1;
end;

function complete(s : Slot) : boolean;
begin
  alias e : board[s] do
    if e.class = W then
      return e.go & e.sent;
    else
      return e.go & e.rdone;
    end;
  end;
end;

function host_done(s : Slot) : boolean;
begin
  alias h : host[s] do
    if h.class = W then
      return h.go_sent & h.pull_sent & h.line_done;
    else
      return h.go_sent & h.rdone_sent;
    end;
  end;
end;

-- Response inputs are numbered from 1 by slot and opcode, and 0 is none
function response_of(n : 0..4*SLOTS) : Response;
begin
  switch (n + 3) % 4
    case 0: return GO;
    case 1: return WRITEPULL;
    case 2: return GO_WRITEPULL;
    case 3: return GO_WRITEPULL_DROP;
  end;
end;

function slot_of(n : 0..4*SLOTS) : Slot;
begin
  if n = 0 then return 0; end;
  return (n - 1) / 4;
end;

function pull_kind(r : Response) : boolean;
begin
  return r = WRITEPULL | r = GO_WRITEPULL;
end;

-- e_rsp_ready, from registers. The response in the input register may still
-- push a pull, so one entry is kept for it.
function rsp_ready() : boolean;
var pending : 0..1;
begin
  pending := 0;
  if rsp_valid & pull_kind(rsp_op) then pending := 1; end;
  return wp_count + pending < WP_DEPTH;
end;

-- The host may repeat a WritePull once, in the cycle right after it, so that
-- the repeat meets the first one in the response register.
function pull_waiting(s : Slot) : boolean;
begin
  return rsp_valid & rsp_slot = s & rsp_op = WRITEPULL & !rsp_again;
end;

function host_may(s : Slot; r : Response) : boolean;
begin
  alias h : host[s] do
    if !h.live then return false; end;
    switch r
      case GO:
        return !h.go_sent;
      case WRITEPULL:
        return h.class = W & (!h.pull_sent | pull_waiting(s));
      case GO_WRITEPULL, GO_WRITEPULL_DROP:
        return h.class = W & !h.go_sent & !h.pull_sent;
    end;
  end;
end;

function p_eligible() : boolean;
begin
  if p_choose >= p_mark | io_credits[P] = 0 then return false; end;
  if posted[0].flag then
    return counter[posted[0].epoch] = 0;
  end;
  return true;
end;

function np_eligible() : boolean;
begin
  return 0 < np_mark & io_credits[NP] > 0;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "reset"
begin
  for s : Slot do
    allocated[s] := false;
    undefine store[s];
    open_write[s] := false;
    undefine board[s];
    board[s].phase := IDLE;
    undefine host[s];
    host[s].live := false;
  end;
  fabric_epoch := 0;
  flag_credits := FLAG_LIMIT;

  undefine requests;
  req_write := 0;
  req_vis := 0;
  req_mark := 0;
  req_choose := 0;
  undefine posted;
  p_write := 0;
  p_vis := 0;
  p_mark := 0;
  p_choose := 0;
  undefine nonposted;
  np_write := 0;
  np_vis := 0;
  np_mark := 0;

  undefine req_read;
  req_read_valid := false;
  undefine req_stage;
  req_count := 0;
  undefine data_read;
  data_read_valid := false;
  undefine data_stage;
  data_count := 0;
  undefine io_read;
  io_read_valid := false;
  undefine io_stage;
  io_count := 0;
  io_last := NP;
  io_streaming := false;
  for c : IoClass do
    io_credits[c] := link_depth(c);
    link_used[c] := 0;
  end;

  for e : Epoch do counter[e] := 0; end;
  undefine pulls;
  wp_count := 0;
  rsp_valid := false;
  undefine rsp_op;
  undefine rsp_slot;
  undefine rsp_again;
  rdone_valid := false;
  undefine rdone_slot;
end;

-- ============================================================================
-- fclk side: arrivals
-- ============================================================================

-- The fabric keeps at most ITEMS requests and TLPs in the block at once
function items() : 0..SLOTS+P_DEPTH+2*NP_DEPTH+STAGE_DEPTH+1;
var n : 0..SLOTS+P_DEPTH+2*NP_DEPTH+STAGE_DEPTH+1;
begin
  n := p_write + np_write;
  for s : Slot do
    if allocated[s] then n := n + 1; end;
  end;
  if io_read_valid then
    if io_read.class = NP then n := n + 1; end;
  end;
  for i := 0 to STAGE_DEPTH-1 do
    if i < io_count then
      if io_stage[i].class = NP then n := n + 1; end;
    end;
  end;
  return n;
end;

ruleset a : Arrival do
  rule "fclk arrival"
    items() < ITEMS &
    (((a = ARRIVE_W | a = ARRIVE_ORDERED_RD) & exists s : Slot do !allocated[s] end) |
     (a = ARRIVE_P & p_write - p_choose < P_DEPTH) |
     (a = ARRIVE_FLAG & p_write - p_choose < P_DEPTH & flag_credits > 0) |
     (a = ARRIVE_NP & np_write < NP_DEPTH))
  ==>
  var s : Slot;
      found : boolean;
      tag : boolean;
  begin
    switch a
      case ARRIVE_W, ARRIVE_ORDERED_RD:
        found := false;
        for t : Slot do
          if !found & !allocated[t] then
            s := t;
            found := true;
          end;
        end;
        allocated[s] := true;

        -- A fresh slot takes tag true. The other value is used only when the
        -- host still holds the slot, which is an error that the tag exposes.
        tag := true;
        if host[s].live then
          tag := !host[s].tag;
        end;

        assert req_write - req_choose < SLOTS "request FIFO overrun";
        alias e : requests[req_write - req_choose] do
          e.slot := s;
          e.tag := tag;
          e.ordered := a = ARRIVE_ORDERED_RD;
          if a = ARRIVE_W then
            e.class := W;
            e.epoch := fabric_epoch;
            store[s] := tag;
            open_write[s] := true;
          else
            e.class := RD;
          end;
          if e.ordered then
            e.p_stamp := p_write;
          end;
        end;
        req_write := req_write + 1;

      case ARRIVE_P, ARRIVE_FLAG:
        alias e : posted[p_write - p_choose] do
          e.flag := a = ARRIVE_FLAG;
          if e.flag then
            e.epoch := fabric_epoch;
            e.req_stamp := req_write;
            e.w_owed := open_write;
            fabric_epoch := (fabric_epoch + 1) % EPOCHS;
            flag_credits := flag_credits - 1;
          end;
        end;
        p_write := p_write + 1;

      case ARRIVE_NP:
        nonposted[np_write].p_stamp := p_write;
        np_write := np_write + 1;
    end;
  end;
endruleset;

-- ============================================================================
-- lclk edge
-- ============================================================================

procedure lclk_edge(req_ready : boolean; data_ready : boolean; io_ready : boolean;
                    rsp_in : boolean; rsp_in_op : Response; rsp_in_slot : Slot;
                    rdone_in : boolean; rdone_in_slot : Slot);
var
  req_fire, line_fire, io_fire : boolean;
  req_pick, data_pick, p_pick, np_pick : boolean;
  req_step, p_step, np_step : boolean;
  issued, p_left, np_chosen, streaming, accept : boolean;
  delta : array [Epoch] of -2*SLOTS..2*SLOTS;
  back : 0..SLOTS;
  old_req_write, old_p_write, old_np_write : Distance;
begin
  -- ------------------------------------------------------------------
  -- Decisions from registers
  -- ------------------------------------------------------------------

  req_fire := req_count > 0 & req_ready;
  line_fire := data_count > 0 & data_ready;
  io_fire := io_count > 0 & io_ready;

  req_pick := req_choose < req_mark & req_count + (req_read_valid ? 1 : 0) < STAGE_DEPTH;
  data_pick := wp_count > 0 & data_count + (data_read_valid ? 1 : 0) < STAGE_DEPTH;

  -- A channel that chose in the last cycle without a stall must be able to
  -- choose again, or three entries do not carry one line per cycle.
  if io_streaming then
    assert io_count + (io_read_valid ? 1 : 0) < STAGE_DEPTH "output stage below full rate";
  end;

  p_pick := false;
  np_pick := false;
  if io_count + (io_read_valid ? 1 : 0) < STAGE_DEPTH then
    if p_eligible() & np_eligible() then
      p_pick := io_last = NP;
      np_pick := io_last = P;
    else
      p_pick := p_eligible();
      np_pick := np_eligible();
    end;
  end;
  streaming := (p_pick | np_pick) & (io_ready | io_count = 0);

  -- watermarks, one entry each per cycle
  req_step := false;
  if req_mark < req_vis then
    alias e : requests[req_mark - req_choose] do
      req_step := !e.ordered | reached(0, e.p_stamp);
    end;
  end;
  p_step := false;
  if p_mark < p_vis then
    alias e : posted[p_mark - p_choose] do
      p_step := !e.flag | reached(0, e.req_stamp);
    end;
  end;
  np_step := false;
  if np_mark < np_vis then
    np_step := reached(p_choose, nonposted[np_mark].p_stamp);
  end;

  back := SLOTS;
  for s : Slot do
    if back = SLOTS & board[s].phase = RETIRING then back := s; end;
  end;

  old_req_write := req_write;
  old_p_write := p_write;
  old_np_write := np_write;
  for e : Epoch do delta[e] := 0; end;
  issued := false;
  p_left := false;
  np_chosen := false;

  -- ------------------------------------------------------------------
  -- East handshakes
  -- ------------------------------------------------------------------

  if req_fire then
    alias r : req_stage[0] do
      assert !host[r.slot].live "CQID issued while outstanding";
      host[r.slot].live := true;
      host[r.slot].class := r.class;
      host[r.slot].tag := r.tag;
      host[r.slot].go_sent := false;
      host[r.slot].pull_sent := false;
      host[r.slot].rdone_sent := false;
      host[r.slot].line_done := false;
    end;
    for i := 0 to STAGE_DEPTH-1 do
      if i + 1 < STAGE_DEPTH then req_stage[i] := req_stage[i+1]; end;
    end;
    undefine req_stage[STAGE_DEPTH-1];
    req_count := req_count - 1;
  end;

  if line_fire then
    alias d : data_stage[0] do
      if !d.bogus then
        alias h : host[d.slot] do
          assert h.live & h.class = W & h.pull_sent & !h.line_done "line without a pull";
          assert d.tag = h.tag "line of another request";
          h.line_done := true;
        end;
        assert board[d.slot].phase = ISSUED & !board[d.slot].sent "data event on a closed slot";
        board[d.slot].sent := true;
        delta[board[d.slot].epoch] := delta[board[d.slot].epoch] - 1;
      end;
    end;
    for i := 0 to STAGE_DEPTH-1 do
      if i + 1 < STAGE_DEPTH then data_stage[i] := data_stage[i+1]; end;
    end;
    undefine data_stage[STAGE_DEPTH-1];
    data_count := data_count - 1;
  end;

  if io_fire then
    alias t : io_stage[0] do
      assert link_used[t.class] < link_depth(t.class) "link buffer overrun";
      link_used[t.class] := link_used[t.class] + 1;
      if t.class = P then
        assert t.position = 0 "posted TLPs out of order";
        p_left := true;
        if t.flag then
          flag_credits := flag_credits + 1;
        end;
      else
        assert t.p_stamp <= 0 "NP passed a P TLP";
      end;
    end;
    for i := 0 to STAGE_DEPTH-1 do
      if i + 1 < STAGE_DEPTH then io_stage[i] := io_stage[i+1]; end;
    end;
    undefine io_stage[STAGE_DEPTH-1];
    io_count := io_count - 1;
  end;

  -- ------------------------------------------------------------------
  -- Load into the output stages; a request issues here
  -- ------------------------------------------------------------------

  if req_read_valid then
    assert req_count < STAGE_DEPTH "request stage overrun";
    req_stage[req_count].slot := req_read.slot;
    req_stage[req_count].class := req_read.class;
    req_stage[req_count].tag := req_read.tag;
    req_count := req_count + 1;

    alias b : board[req_read.slot] do
      assert b.phase = IDLE "issue of a busy slot";
      b.phase := ISSUED;
      b.class := req_read.class;
      b.go := false;
      b.pulled := false;
      b.sent := false;
      b.rdone := false;
      if b.class = W then
        b.epoch := req_read.epoch;
        delta[b.epoch] := delta[b.epoch] + 2;
      end;
    end;
    issued := true;
  end;

  if data_read_valid then
    assert data_count < STAGE_DEPTH "data stage overrun";
    data_stage[data_count] := data_read;
    data_count := data_count + 1;
  end;

  if io_read_valid then
    assert io_count < STAGE_DEPTH "io stage overrun";
    io_stage[io_count] := io_read;
    io_count := io_count + 1;
  end;

  -- ------------------------------------------------------------------
  -- Choose: the SRAM samples the read address
  -- ------------------------------------------------------------------

  undefine req_read;
  req_read_valid := req_pick;
  if req_pick then
    req_read := requests[0];
    if req_read.ordered then
      assert req_read.p_stamp <= 0 "ordered read passed a P TLP";
    end;
    undefine req_read.p_stamp;
    for i := 0 to SLOTS-1 do
      if i + 1 < SLOTS then requests[i] := requests[i+1]; end;
    end;
    undefine requests[SLOTS-1];
    req_choose := req_choose + 1;
  end;

  undefine data_read;
  data_read_valid := data_pick;
  if data_pick then
    data_read.bogus := pulls[0].bogus;
    if !pulls[0].bogus then
      data_read.slot := pulls[0].slot;
      data_read.tag := store[pulls[0].slot];
    end;
    for i := 0 to WP_DEPTH-1 do
      if i + 1 < WP_DEPTH then pulls[i] := pulls[i+1]; end;
    end;
    undefine pulls[WP_DEPTH-1];
    wp_count := wp_count - 1;
  end;

  undefine io_read;
  io_read_valid := p_pick | np_pick;
  if p_pick then
    alias e : posted[0] do
      if e.flag then
        assert forall s : Slot do !e.w_owed[s] end "flag passed an open write";
        assert e.req_stamp <= 0 "flag passed an unissued request";
      end;
      io_read.class := P;
      io_read.flag := e.flag;
      io_read.position := p_choose;
    end;
    for i := 0 to P_DEPTH-1 do
      if i + 1 < P_DEPTH then posted[i] := posted[i+1]; end;
    end;
    undefine posted[P_DEPTH-1];
    p_choose := p_choose + 1;
    io_credits[P] := io_credits[P] - 1;
    io_last := P;
  elsif np_pick then
    io_read.class := NP;
    io_read.flag := false;
    io_read.p_stamp := nonposted[0].p_stamp;
    for i := 0 to NP_DEPTH-1 do
      if i + 1 < NP_DEPTH then nonposted[i] := nonposted[i+1]; end;
    end;
    undefine nonposted[NP_DEPTH-1];
    np_chosen := true;
    io_credits[NP] := io_credits[NP] - 1;
    io_last := NP;
  end;

  io_streaming := streaming;

  if req_step then req_mark := req_mark + 1; end;
  if p_step then p_mark := p_mark + 1; end;
  if np_step then np_mark := np_mark + 1; end;

  -- ------------------------------------------------------------------
  -- Response path: apply the registered response, then sample the pins
  -- ------------------------------------------------------------------

  -- A WritePull that the host repeats is filtered, and answered with a bogus
  -- line. The filter must agree with the host.
  if rsp_valid then
    alias b : board[rsp_slot] do
      accept := b.phase = ISSUED & b.class = W & !b.pulled;
      switch rsp_op
        case GO:
          assert b.phase = ISSUED & !b.go "unexpected GO";
          b.go := true;
          if b.class = W then delta[b.epoch] := delta[b.epoch] - 1; end;
        case WRITEPULL:
          assert accept = !rsp_again "WritePull filter disagrees with the host";
          if accept then b.pulled := true; end;
        case GO_WRITEPULL:
          assert accept & !b.go "unexpected GO_WritePull";
          b.go := true;
          b.pulled := true;
          delta[b.epoch] := delta[b.epoch] - 1;
        case GO_WRITEPULL_DROP:
          assert accept & !b.go "unexpected GO_WritePull_Drop";
          b.go := true;
          b.pulled := true;
          b.sent := true;
          delta[b.epoch] := delta[b.epoch] - 2;
      end;
    end;
    if pull_kind(rsp_op) then
      assert wp_count < WP_DEPTH "WritePull queue overflow";
      pulls[wp_count].bogus := !accept;
      if accept then
        pulls[wp_count].slot := rsp_slot;
      end;
      wp_count := wp_count + 1;
    end;
  end;

  if rdone_valid then
    alias b : board[rdone_slot] do
      assert b.phase = ISSUED & b.class = RD & !b.rdone "unexpected e_rdone";
      b.rdone := true;
    end;
  end;

  rsp_valid := rsp_in;
  undefine rsp_op;
  undefine rsp_slot;
  undefine rsp_again;
  if rsp_in then
    rsp_op := rsp_in_op;
    rsp_slot := rsp_in_slot;
    alias h : host[rsp_in_slot] do
      rsp_again := rsp_in_op = WRITEPULL & h.pull_sent;
      switch rsp_in_op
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
      end;
    end;
  end;

  rdone_valid := rdone_in;
  undefine rdone_slot;
  if rdone_in then
    rdone_slot := rdone_in_slot;
    host[rdone_in_slot].rdone_sent := true;
  end;

  for s : Slot do
    if host[s].live then
      if host_done(s) then
        undefine host[s];
        host[s].live := false;
      end;
    end;
  end;

  -- ------------------------------------------------------------------
  -- Epoch counters: issue, GO and data of one epoch may meet here
  -- ------------------------------------------------------------------

  for e : Epoch do
    assert counter[e] + delta[e] >= 0 "epoch counter below zero";
    assert counter[e] + delta[e] <= 2*SLOTS "epoch counter overflow";
    counter[e] := counter[e] + delta[e];
  end;

  -- ------------------------------------------------------------------
  -- Retire and slot return
  -- ------------------------------------------------------------------

  if back < SLOTS then
    undefine board[back];
    board[back].phase := IDLE;
    allocated[back] := false;
    undefine store[back];
  end;

  for s : Slot do
    if board[s].phase = ISSUED then
      if complete(s) then
        board[s].phase := RETIRING;
      end;
    end;
  end;

  -- A write stops holding back its flag once its GO and data are both in
  for s : Slot do
    if open_write[s] & board[s].phase != IDLE then
      if board[s].go & board[s].sent then
        open_write[s] := false;
        for i := 0 to P_DEPTH-1 do
          if !isundefined(posted[i].flag) then
            if posted[i].flag then posted[i].w_owed[s] := false; end;
          end;
        end;
      end;
    end;
  end;

  -- ------------------------------------------------------------------
  -- Write count synchronizers
  -- ------------------------------------------------------------------

  req_vis := old_req_write;
  p_vis := old_p_write;
  np_vis := old_np_write;

  -- ------------------------------------------------------------------
  -- Rebase each count group on its oldest count
  -- ------------------------------------------------------------------

  if issued then
    req_write := req_write - 1;
    req_vis := req_vis - 1;
    req_mark := req_mark - 1;
    req_choose := req_choose - 1;
    for i := 0 to P_DEPTH-1 do
      if !isundefined(posted[i].flag) then
        if posted[i].flag then
          posted[i].req_stamp := rebase(posted[i].req_stamp, i < p_mark - p_choose);
        end;
      end;
    end;
  end;

  if p_left then
    p_write := p_write - 1;
    p_vis := p_vis - 1;
    p_mark := p_mark - 1;
    p_choose := p_choose - 1;
    for i := 0 to SLOTS-1 do
      if !isundefined(requests[i].ordered) then
        if requests[i].ordered then
          requests[i].p_stamp := rebase(requests[i].p_stamp, i < req_mark - req_choose);
        end;
      end;
    end;
    for i := 0 to NP_DEPTH-1 do
      if !isundefined(nonposted[i].p_stamp) then
        nonposted[i].p_stamp := rebase(nonposted[i].p_stamp, i < np_mark);
      end;
    end;
    if io_read_valid then
      if io_read.class = P then
        io_read.position := io_read.position - 1;
      else
        io_read.p_stamp := rebase(io_read.p_stamp, true);
      end;
    end;
    for i := 0 to STAGE_DEPTH-1 do
      if i < io_count then
        if io_stage[i].class = P then
          io_stage[i].position := io_stage[i].position - 1;
        else
          io_stage[i].p_stamp := rebase(io_stage[i].p_stamp, true);
        end;
      end;
    end;
  end;

  if np_chosen then
    np_write := np_write - 1;
    np_vis := np_vis - 1;
    np_mark := np_mark - 1;
  end;
end;

-- Inputs of one edge. An e_rdone is numbered by slot plus 1, and 0 is none.
ruleset req_ready : boolean; data_ready : boolean; io_ready : boolean;
        rsp_in : 0..4*SLOTS; rdone_in : 0..SLOTS do
  rule "lclk cycle"
    (req_ready -> req_count > 0) &
    (data_ready -> data_count > 0) &
    (io_ready -> io_count > 0) &
    (rdone_in > 0 -> host[rdone_in - 1].live & host[rdone_in - 1].class = RD &
                     !host[rdone_in - 1].rdone_sent) &
    (rsp_in > 0 -> rsp_ready() & host_may(slot_of(rsp_in), response_of(rsp_in)))
  ==>
  begin
    lclk_edge(req_ready, data_ready, io_ready,
              rsp_in > 0, response_of(rsp_in), slot_of(rsp_in),
              rdone_in > 0, slot_of(4 * rdone_in));
  end;
endruleset;

-- The link layer takes a TLP and returns its credit, between two edges
ruleset c : IoClass do
  rule "link takes a TLP"
    link_used[c] > 0
  ==>
  begin
    link_used[c] := link_used[c] - 1;
    assert io_credits[c] < link_depth(c) "link credit overrun";
    io_credits[c] := io_credits[c] + 1;
  end;
endruleset;

-- ============================================================================
-- Invariants
-- ============================================================================

function epoch_load(e : Epoch) : EpochCount;
var n : EpochCount;
begin
  n := 0;
  for s : Slot do
    alias b : board[s] do
      if b.phase = ISSUED & b.class = W & b.epoch = e then
        n := n + 2;
        if b.go then n := n - 1; end;
        if b.sent then n := n - 1; end;
      end;
    end;
  end;
  return n;
end;

invariant "epoch counter matches its slots"
  forall e : Epoch do counter[e] = epoch_load(e) end;

invariant "counts in order"
  0 <= req_choose & req_choose <= req_mark & req_mark <= req_vis & req_vis <= req_write &
  0 <= p_choose & p_choose <= p_mark & p_mark <= p_vis & p_vis <= p_write &
  0 <= np_mark & np_mark <= np_vis & np_vis <= np_write;

function in_flight(c : IoClass) : 0..STAGE_DEPTH+1;
var n : 0..STAGE_DEPTH+1;
begin
  n := 0;
  if io_read_valid then
    if io_read.class = c then n := n + 1; end;
  end;
  for i := 0 to STAGE_DEPTH-1 do
    if i < io_count then
      if io_stage[i].class = c then n := n + 1; end;
    end;
  end;
  return n;
end;

invariant "link credits conserved"
  forall c : IoClass do
    io_credits[c] + in_flight(c) + link_used[c] = link_depth(c)
  end;

-- ============================================================================
-- Drain
-- ============================================================================

liveness "drains, every stamp reached"
  req_write = 0 & p_write = 0 & np_write = 0 &
  !req_read_valid & !data_read_valid & !io_read_valid &
  req_count = 0 & data_count = 0 & io_count = 0 & wp_count = 0 &
  !rsp_valid & !rdone_valid &
  (forall s : Slot do !allocated[s] & !host[s].live end) &
  (forall c : IoClass do link_used[c] = 0 end);
