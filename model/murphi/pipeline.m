-- SIZES
const
  PSN_MOD  : 8;
  BITMAP   : 4;
  GROUP    : 2;
  WINDOW   : 2;
  BLOCKS   : 2;            -- fewer than two QPs can hold, so the pool runs dry
  QPS      : 2;
  STAGING  : 2;            -- granted packets waiting in host staging
  STAGES   : 1;            -- engine cycles after issue until write-back
  DATA_CAP : 1;

  -- run.sh turns these off for two QPs, which are too large with them
  COMMANDS : true;
  LOSS     : true;
  DELAYED  : true;         -- the peer's delayed acknowledgment
  EARLY    : true;         -- deadlines may pass while frames of the QP are in flight

  HALF     : PSN_MOD / 2;
  MAPS     : BITMAP / GROUP;
  GROUPS   : PSN_MOD / GROUP;

type
  psn_t   : 0..PSN_MOD-1;
  bit_t   : 0..BITMAP-1;
  slot_t  : 0..GROUP-1;
  group_t : 0..GROUPS-1;
  map_t   : 0..MAPS-1;
  qp_t    : scalarset(QPS);
  block_t : scalarset(BLOCKS);
  stage_t : 0..STAGES-1;
  count_t : 0..BLOCKS;
  staged_t : 0..STAGING;

  qp_state_t : enum { QS_RESET, QS_OPEN };
  kind_t : enum { K_ACK, K_NAK_QUEUE, K_TIMEOUT_QUEUE, K_ROUND_ROBIN, K_COMMIT,
                  K_GRANT, K_TIMER, K_RESET, K_OPEN };

  incarnation_t : boolean;

  -- payload identity, so that a stale slot or an old incarnation shows
  payload_t : record
    qp    : qp_t;
    psn   : psn_t;
    epoch : incarnation_t;
  end;

  data_msg : record
    body      : payload_t;
    ack_req   : boolean;
    redundant : boolean;   -- resend of a PSN acknowledged since its lookup
  end;

  ack_msg : record
    qp    : qp_t;
    cum   : psn_t;
    high  : psn_t;
    nak   : boolean;
    bits  : array[bit_t] of boolean;
  end;

  context_t : record
    state      : qp_state_t;
    base       : psn_t;
    next       : psn_t;
    grant      : psn_t;
    high       : psn_t;
    mark       : psn_t;
    round_open : boolean;
    timeout_round : boolean;
    timeout_end : psn_t;   -- next at the expiry, undefined outside a timeout round
    epoch      : incarnation_t;  -- for the checks only
    sacked     : psn_t;    -- highest SACKed as acknowledgments alone move it, for the checks only
    staged     : staged_t; -- granted and not yet committed
    discard    : staged_t; -- of those, granted before the last RESET
    nak_queued : boolean;
    timeout_queued : boolean;
    has_holes  : boolean;  -- the pick's hint vector
    acked      : array[bit_t] of boolean;
    resent     : array[bit_t] of boolean;
    block_map  : array[map_t] of block_t;
  end;

  block_rec : record
    owner : qp_t;
    group : group_t;
    slot  : array[slot_t] of payload_t;
  end;

  staged_rec : record
    qp    : qp_t;
    psn   : psn_t;
    epoch : incarnation_t;
    block : block_t;
    ack_req : boolean;
  end;

  frame_rec : record       -- txsel, offered to the builder
    resend : boolean;
    qp     : qp_t;
    psn    : psn_t;
    block  : block_t;
    body   : payload_t;    -- what a first transmission writes
    ack_req : boolean;
  end;

  event_rec : record
    kind  : kind_t;
    qp    : qp_t;
    stage : stage_t;
    ack   : ack_msg;
    start : psn_t;
  end;

  pick_rec : record
    kind : kind_t;
    qp   : qp_t;
  end;

  command_rec : record
    qp    : qp_t;
    open  : boolean;
    start : psn_t;
  end;

  receiver_rec : record
    owes  : boolean;       -- a packet waits for the delayed acknowledgment
    cum   : psn_t;
    high  : psn_t;
    bits  : array[bit_t] of boolean;
  end;

  data_i : scalarset(DATA_CAP);

var
  ctx        : array[qp_t] of context_t;
  blocks     : array[block_t] of block_rec;
  free_list  : array[0..BLOCKS-1] of block_t;
  free_count : count_t;

  staged       : array[0..STAGING-1] of staged_rec;
  staged_count : staged_t;
  nak_queue    : array[0..QPS-1] of qp_t;
  nak_count    : 0..QPS;
  timeout_queue : array[0..QPS-1] of qp_t;
  timeout_count : 0..QPS;

  event      : event_rec;  -- undefined while the engine is idle
  pick       : pick_rec;   -- frame request from the scheduler, undefined when none
  txsel      : frame_rec;
  next_req   : boolean;    -- the wire will soon need a frame

  ack_in     : ack_msg;    -- in flight from the peer to the engine, undefined when none
  command_in : command_rec;
  timer_due  : array[qp_t] of boolean;

  receiver : array[qp_t] of receiver_rec;
  data_net : array[data_i] of data_msg;

-- SERIAL ARITHMETIC
function dist(a: psn_t; b: psn_t): psn_t;
begin
  return (b + PSN_MOD - a) % PSN_MOD;
end;

function before(a: psn_t; b: psn_t): boolean;
begin
  return dist(a, b) >= 1 & dist(a, b) < HALF;
end;

function within(p: psn_t; low: psn_t; high: psn_t): boolean;
begin
  return dist(low, p) < dist(low, high);
end;

function add(a: psn_t; n: 0..PSN_MOD): psn_t;
begin
  return (a + n) % PSN_MOD;
end;

function group_of(p: psn_t): group_t;
begin
  return p / GROUP;
end;

function map_of(p: psn_t): map_t;
begin
  return (p / GROUP) % MAPS;
end;

function live(q: qp_t): boolean;
begin
  return ctx[q].state = QS_OPEN;
end;

-- HOLE SEARCH
function hole_end(q: qp_t): psn_t;
begin
  if ctx[q].timeout_round then
    if before(ctx[q].high, ctx[q].timeout_end) then
      return ctx[q].timeout_end;
    end;
  end;
  return ctx[q].high;
end;

function has_hole(q: qp_t): boolean;
var
  p : psn_t;
begin
  for i: bit_t do
    p := add(ctx[q].base, i);
    if within(p, ctx[q].base, hole_end(q)) & !ctx[q].acked[p % BITMAP] & !ctx[q].resent[p % BITMAP] then
      return true;
    end;
  end;
  return false;
end;

function first_hole(q: qp_t): psn_t;
var
  p : psn_t;
begin
  for i: bit_t do
    p := add(ctx[q].base, i);
    if within(p, ctx[q].base, hole_end(q)) & !ctx[q].acked[p % BITMAP] & !ctx[q].resent[p % BITMAP] then
      return p;
    end;
  end;
  error "no hole";
end;

-- FREE LIST
procedure push_free(b: block_t);
begin
  assert free_count < BLOCKS "free list overflow";
  undefine blocks[b];
  free_list[free_count] := b;
  free_count := free_count + 1;
end;

function pop_free(): block_t;
var
  b : block_t;
begin
  assert free_count > 0 "free list empty";
  b := free_list[0];
  for i: 0..BLOCKS-1 do
    if i + 1 < free_count then
      free_list[i] := free_list[i + 1];
    end;
  end;
  free_count := free_count - 1;
  undefine free_list[free_count];
  return b;
end;

procedure release_blocks(q: qp_t; all: boolean);
var
  b : block_t;
begin
  for m: map_t do
    if !isundefined(ctx[q].block_map[m]) then
      b := ctx[q].block_map[m];
      if all | ctx[q].base = ctx[q].grant
         | before(add(blocks[b].group * GROUP, GROUP - 1), ctx[q].base) then
        push_free(b);
        undefine ctx[q].block_map[m];
      end;
    end;
  end;
end;

-- QUEUES
procedure enqueue_nak(q: qp_t);
begin
  if !ctx[q].nak_queued then
    ctx[q].nak_queued := true;
    nak_queue[nak_count] := q;
    nak_count := nak_count + 1;
  end;
end;

procedure enqueue_timeout(q: qp_t);
begin
  if !ctx[q].timeout_queued then
    ctx[q].timeout_queued := true;
    timeout_queue[timeout_count] := q;
    timeout_count := timeout_count + 1;
  end;
end;

procedure pop_nak();
begin
  ctx[nak_queue[0]].nak_queued := false;
  for i: 0..QPS-1 do
    if i + 1 < nak_count then
      nak_queue[i] := nak_queue[i + 1];
    end;
  end;
  nak_count := nak_count - 1;
  undefine nak_queue[nak_count];
end;

procedure pop_timeout();
begin
  ctx[timeout_queue[0]].timeout_queued := false;
  for i: 0..QPS-1 do
    if i + 1 < timeout_count then
      timeout_queue[i] := timeout_queue[i + 1];
    end;
  end;
  timeout_count := timeout_count - 1;
  undefine timeout_queue[timeout_count];
end;

procedure drop_staged_head();
begin
  for i: 0..STAGING-1 do
    if i + 1 < staged_count then
      staged[i] := staged[i + 1];
    end;
  end;
  staged_count := staged_count - 1;
  undefine staged[staged_count];
end;

-- NETWORK HELPERS
function data_count(): 0..DATA_CAP;
var
  n : 0..DATA_CAP;
begin
  n := 0;
  for i: data_i do
    if !isundefined(data_net[i].ack_req) then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure put_data(body: payload_t; ack_req: boolean; redundant: boolean);
begin
  for i: data_i do
    if isundefined(data_net[i].ack_req) then
      data_net[i].body := body;
      data_net[i].ack_req := ack_req;
      data_net[i].redundant := redundant;
      return;
    end;
  end;
  error "wire full";
end;

-- Frames live in the network for less time than the sender takes to move
-- half the PSN space.
procedure purge_stale(q: qp_t);
begin
  for i: data_i do
    if !isundefined(data_net[i].ack_req) then
      if data_net[i].body.qp = q & dist(data_net[i].body.psn, ctx[q].grant) >= HALF then
        undefine data_net[i];
      end;
    end;
  end;
  if !isundefined(ack_in.qp) then
    if ack_in.qp = q & dist(ack_in.cum, ctx[q].grant) >= HALF then
      undefine ack_in;
    end;
  end;
end;

-- RECEIVER HELPERS
function receiver_missing(q: qp_t): boolean;
var
  p : psn_t;
begin
  for i: bit_t do
    p := add(receiver[q].cum, i);
    if within(p, receiver[q].cum, add(receiver[q].high, 1)) & !receiver[q].bits[p % BITMAP] then
      return true;
    end;
  end;
  return false;
end;

function receiver_has(q: qp_t; p: psn_t): boolean;
begin
  return before(p, receiver[q].cum)
       | within(p, receiver[q].cum, add(receiver[q].cum, BITMAP)) & receiver[q].bits[p % BITMAP];
end;

procedure send_ack(q: qp_t);
var
  a : ack_msg;
begin
  receiver[q].owes := false;
  if isundefined(ack_in.qp) then
    a.qp := q;
    a.cum := receiver[q].cum;
    a.high := receiver[q].high;
    a.nak := receiver_missing(q);
    for i: bit_t do
      a.bits[i] := receiver[q].bits[i];
    end;
    ack_in := a;
  end;
end;

-- SYMMETRY
-- Moving every PSN of one QP by BITMAP keeps bitmap bits, block-map
-- entries and slots where they are, so such states are the same. Each live
-- QP is kept with its base below BITMAP.
function shift(p: psn_t): psn_t;
begin
  return add(p, PSN_MOD - BITMAP);
end;

procedure normalize(q: qp_t);
begin
  if !live(q) then
    return;
  end;
  if ctx[q].base < BITMAP then
    return;
  end;

  ctx[q].base := shift(ctx[q].base);
  ctx[q].next := shift(ctx[q].next);
  ctx[q].grant := shift(ctx[q].grant);
  ctx[q].high := shift(ctx[q].high);
  ctx[q].sacked := shift(ctx[q].sacked);
  if !isundefined(ctx[q].mark) then
    ctx[q].mark := shift(ctx[q].mark);
  end;
  if !isundefined(ctx[q].timeout_end) then
    ctx[q].timeout_end := shift(ctx[q].timeout_end);
  end;
  receiver[q].cum := shift(receiver[q].cum);
  receiver[q].high := shift(receiver[q].high);

  for b: block_t do
    if !isundefined(blocks[b].owner) then
      if blocks[b].owner = q then
        blocks[b].group := (blocks[b].group + GROUPS - BITMAP / GROUP) % GROUPS;
      end;
    end;
    for s: slot_t do
      if !isundefined(blocks[b].slot[s].qp) then
        if blocks[b].slot[s].qp = q then
          blocks[b].slot[s].psn := shift(blocks[b].slot[s].psn);
        end;
      end;
    end;
  end;
  for i: 0..STAGING-1 do
    if i < staged_count then
      if staged[i].qp = q then
        staged[i].psn := shift(staged[i].psn);
      end;
    end;
  end;
  if !isundefined(txsel.qp) then
    if txsel.qp = q then
      txsel.psn := shift(txsel.psn);
      txsel.body.psn := shift(txsel.body.psn);
    end;
  end;
  if !isundefined(event.kind) then
    if event.kind = K_ACK & event.qp = q then
      event.ack.cum := shift(event.ack.cum);
      event.ack.high := shift(event.ack.high);
    end;
  end;
  if !isundefined(ack_in.qp) then
    if ack_in.qp = q then
      ack_in.cum := shift(ack_in.cum);
      ack_in.high := shift(ack_in.high);
    end;
  end;
  for i: data_i do
    if !isundefined(data_net[i].ack_req) then
      if data_net[i].body.qp = q then
        data_net[i].body.psn := shift(data_net[i].body.psn);
      end;
    end;
  end;
end;

-- ENGINE EVENTS
-- Each runs at write-back on the context as the issue cycle read it. With
-- one event in flight nothing else writes in between, which the write-back
-- checks.
procedure do_ack(a: ack_msg);
var
  q : qp_t;
  new_base : psn_t;
  p : psn_t;
  old_high : psn_t;
  old_sacked : psn_t;
  starts : boolean;
  raised : boolean;
  over_hole : boolean;
  timeout_case : boolean;
begin
  q := a.qp;
  if !live(q) then
    return;
  end;
  timeout_case := false;
  assert !before(ctx[q].next, a.cum) "acknowledgment beyond next";

  new_base := ctx[q].base;
  if before(ctx[q].base, a.cum) then
    new_base := a.cum;
  end;
  while ctx[q].base != new_base do
    ctx[q].acked[ctx[q].base % BITMAP] := false;
    ctx[q].resent[ctx[q].base % BITMAP] := false;
    ctx[q].base := add(ctx[q].base, 1);
  end;

  for j: bit_t do
    p := add(new_base, j);
    if within(p, new_base, ctx[q].next) & within(p, a.cum, add(a.cum, BITMAP)) & a.bits[p % BITMAP] then
      ctx[q].acked[p % BITMAP] := true;
    end;
  end;

  if before(ctx[q].high, new_base) then
    ctx[q].high := new_base;
  end;
  old_high := ctx[q].high;
  if before(ctx[q].high, a.high) & before(a.high, ctx[q].next) then
    ctx[q].high := a.high;
  end;

  if before(ctx[q].sacked, new_base) then
    ctx[q].sacked := new_base;
  end;
  old_sacked := ctx[q].sacked;
  if before(ctx[q].sacked, a.high) & before(a.high, ctx[q].next) then
    ctx[q].sacked := a.high;
  end;

  -- raised over a PSN that is neither acknowledged nor marked
  raised := false;
  for j: bit_t do
    p := add(old_high, j);
    if within(p, old_high, ctx[q].high) & !ctx[q].acked[p % BITMAP] & !ctx[q].resent[p % BITMAP] then
      raised := true;
    end;
  end;

  if ctx[q].round_open & !before(new_base, ctx[q].mark) then
    ctx[q].round_open := false;
    undefine ctx[q].mark;
  end;
  if ctx[q].timeout_round & !before(new_base, ctx[q].timeout_end) then
    ctx[q].timeout_round := false;
    undefine ctx[q].timeout_end;
  end;
  if a.nak then
    starts := !ctx[q].round_open;
    if !starts then
      starts := !before(a.high, ctx[q].mark);
    end;
    if starts then
      for j: bit_t do
        ctx[q].resent[j] := false;
      end;
      ctx[q].round_open := true;
      ctx[q].mark := ctx[q].next;
      ctx[q].timeout_round := false;
      undefine ctx[q].timeout_end;
    end;
    if (starts | raised) & has_hole(q) then
      enqueue_nak(q);
    end;

    -- NAK queue rule of the interface
    -- The check moves its own copy of the highest SACKed PSN with
    -- acknowledgments alone, to catch a context that stores anything else there.
    over_hole := false;
    for j: bit_t do
      p := add(old_sacked, j);
      if within(p, old_sacked, ctx[q].sacked) & !ctx[q].acked[p % BITMAP] & !ctx[q].resent[p % BITMAP] then
        over_hole := true;
      end;
    end;
    if !starts & over_hole & has_hole(q) then
      assert ctx[q].nak_queued "NAK that raises the highest SACKed PSN over a hole left out of the NAK queue";
      timeout_case := ctx[q].timeout_round;
    end;
  end;
  cover "NAK inside a timeout round raises the highest SACKed PSN over a hole"
    !LOSS | timeout_case;

  release_blocks(q, false);
  ctx[q].has_holes := has_hole(q);
  normalize(q);
end;

procedure do_resend(kind: kind_t; q: qp_t);
var
  p : psn_t;
  b : block_t;
begin
  if kind = K_NAK_QUEUE then
    pop_nak();
  elsif kind = K_TIMEOUT_QUEUE then
    pop_timeout();
  end;
  if !live(q) | !has_hole(q) then
    ctx[q].has_holes := false;
    return;
  end;

  p := first_hole(q);
  ctx[q].resent[p % BITMAP] := true;
  if ctx[q].round_open then
    ctx[q].mark := ctx[q].next;
  end;
  ctx[q].has_holes := has_hole(q);

  b := ctx[q].block_map[map_of(p)];
  assert !isundefined(b) "resend of a PSN without a block";
  assert blocks[b].owner = q & blocks[b].group = group_of(p) "resend from a foreign block";
  assert isundefined(txsel.qp) "second frame committed";
  txsel.resend := true;
  txsel.body.qp := q;
  txsel.body.psn := p;
  txsel.body.epoch := ctx[q].epoch;
  txsel.qp := q;
  txsel.psn := p;
  txsel.block := b;
  txsel.ack_req := true;
end;

procedure do_commit();
var
  s : staged_rec;
begin
  s := staged[0];
  drop_staged_head();
  ctx[s.qp].staged := ctx[s.qp].staged - 1;
  if ctx[s.qp].discard > 0 then
    ctx[s.qp].discard := ctx[s.qp].discard - 1;
    return;
  end;
  assert live(s.qp) & s.epoch = ctx[s.qp].epoch "staged packet of an old incarnation committed";
  assert s.psn = ctx[s.qp].next "staged packet out of PSN order";
  ctx[s.qp].next := add(s.psn, 1);

  assert isundefined(txsel.qp) "second frame committed";
  txsel.resend := false;
  txsel.qp := s.qp;
  txsel.psn := s.psn;
  txsel.block := s.block;
  txsel.body.qp := s.qp;
  txsel.body.psn := s.psn;
  txsel.body.epoch := s.epoch;
  txsel.ack_req := s.ack_req;
end;

function can_grant(q: qp_t): boolean;
begin
  return live(q) & dist(ctx[q].base, ctx[q].grant) < WINDOW & staged_count < STAGING
       & (!isundefined(ctx[q].block_map[map_of(ctx[q].grant)]) | free_count > 0);
end;

procedure do_grant(q: qp_t);
var
  p : psn_t;
  b : block_t;
  s : staged_rec;
begin
  if !can_grant(q) then
    return;
  end;
  p := ctx[q].grant;
  if isundefined(ctx[q].block_map[map_of(p)]) then
    b := pop_free();
    undefine blocks[b];
    blocks[b].owner := q;
    blocks[b].group := group_of(p);
    ctx[q].block_map[map_of(p)] := b;
  end;
  b := ctx[q].block_map[map_of(p)];
  assert blocks[b].owner = q & blocks[b].group = group_of(p) "grant into a foreign block";

  s.qp := q;
  s.psn := p;
  s.epoch := ctx[q].epoch;
  s.block := b;
  s.ack_req := p % GROUP = GROUP - 1 | dist(ctx[q].base, add(p, 1)) = WINDOW;
  staged[staged_count] := s;
  staged_count := staged_count + 1;
  ctx[q].staged := ctx[q].staged + 1;

  ctx[q].grant := add(p, 1);
  purge_stale(q);
end;

procedure do_timer(q: qp_t);
begin
  timer_due[q] := false;
  if !live(q) | ctx[q].base = ctx[q].next then
    return;
  end;
  ctx[q].timeout_round := true;
  ctx[q].timeout_end := ctx[q].next;
  for j: bit_t do
    ctx[q].resent[j] := false;
  end;
  ctx[q].round_open := true;
  ctx[q].mark := ctx[q].next;
  ctx[q].has_holes := has_hole(q);
  if ctx[q].has_holes then
    enqueue_timeout(q);
  end;
end;

procedure clear_context(q: qp_t);
begin
  ctx[q].state := QS_RESET;
  undefine ctx[q].base;
  undefine ctx[q].next;
  undefine ctx[q].grant;
  undefine ctx[q].high;
  undefine ctx[q].sacked;
  undefine ctx[q].mark;
  ctx[q].round_open := false;
  ctx[q].timeout_round := false;
  undefine ctx[q].timeout_end;
  ctx[q].has_holes := false;
  for i: bit_t do
    ctx[q].acked[i] := false;
    ctx[q].resent[i] := false;
  end;
end;

procedure do_reset(q: qp_t);
begin
  if ctx[q].state = QS_RESET then
    return;
  end;
  release_blocks(q, true);
  clear_context(q);
  ctx[q].discard := ctx[q].staged;
  timer_due[q] := false;
end;

-- The peer reopens its side of the QP together with ours, and the host
-- does so only once no frame of the old incarnation is left outside the
-- slice.
procedure do_open(q: qp_t; start: psn_t);
begin
  if ctx[q].state != QS_RESET then
    return;
  end;
  ctx[q].state := QS_OPEN;
  ctx[q].epoch := !ctx[q].epoch;
  ctx[q].base := start;
  ctx[q].next := start;
  ctx[q].grant := start;
  ctx[q].high := start;
  ctx[q].sacked := start;

  receiver[q].cum := start;
  receiver[q].high := add(start, PSN_MOD - 1);
  receiver[q].owes := false;
  for i: bit_t do
    receiver[q].bits[i] := false;
  end;
  normalize(q);
end;

-- START STATE
startstate "two open QPs"
  for q: qp_t do
    clear_context(q);
    ctx[q].epoch := false;
    ctx[q].staged := 0;
    ctx[q].discard := 0;
    ctx[q].nak_queued := false;
    ctx[q].timeout_queued := false;
    undefine ctx[q].block_map;
    undefine receiver[q];
    do_open(q, 0);
    timer_due[q] := false;
  end;
  undefine blocks;
  undefine free_list;
  free_count := 0;
  for b: block_t do
    push_free(b);
  end;
  undefine staged;
  staged_count := 0;
  undefine nak_queue;
  nak_count := 0;
  undefine timeout_queue;
  timeout_count := 0;
  undefine event;
  undefine pick;
  undefine txsel;
  next_req := false;
  undefine ack_in;
  undefine command_in;
  undefine data_net;
end;

-- PICK HELPERS
function frame_in_flight(): boolean;
begin
  if isundefined(event.kind) then
    return false;
  end;
  return event.kind = K_NAK_QUEUE | event.kind = K_TIMEOUT_QUEUE
       | event.kind = K_ROUND_ROBIN | event.kind = K_COMMIT;
end;

-- CORE CLOCK
-- One rule is one core cycle of the engine and the pick. The candidate
-- stands for whichever QP the grant loop, the timer scan or the round-robin
-- pointer offers in this cycle.
ruleset candidate: qp_t; prefer_new: boolean do
  rule "core cycle"
    true
  ==>
  var
    issued : boolean;
  begin
    -- WRITE-BACK
    if !isundefined(event.kind) then
      if event.stage = STAGES - 1 then
        switch event.kind
        case K_ACK:
          do_ack(event.ack);
        case K_NAK_QUEUE, K_TIMEOUT_QUEUE, K_ROUND_ROBIN:
          do_resend(event.kind, event.qp);
        case K_COMMIT:
          do_commit();
        case K_GRANT:
          do_grant(event.qp);
        case K_TIMER:
          do_timer(event.qp);
        case K_RESET:
          do_reset(event.qp);
        case K_OPEN:
          do_open(event.qp, event.start);
        end;
        undefine event;
      else
        event.stage := event.stage + 1;
      end;
    else
      -- ISSUE, NAKs first, then frame requests, other acknowledgments,
      -- commands, grants and timers
      issued := false;
      if !isundefined(ack_in.qp) then
        if ack_in.nak then
          event.kind := K_ACK;
          event.qp := ack_in.qp;
          event.ack := ack_in;
          undefine ack_in;
          issued := true;
        end;
      end;
      if !issued & !isundefined(pick.kind) then
        event.kind := pick.kind;
        event.qp := pick.qp;
        undefine pick;
        issued := true;
      end;
      if !issued & !isundefined(ack_in.qp) then
        event.kind := K_ACK;
        event.qp := ack_in.qp;
        event.ack := ack_in;
        undefine ack_in;
        issued := true;
      end;
      if !issued & !isundefined(command_in.qp) then
        if command_in.open then
          event.kind := K_OPEN;
          event.start := command_in.start;
        else
          event.kind := K_RESET;
        end;
        event.qp := command_in.qp;
        undefine command_in;
        issued := true;
      end;
      if !issued & can_grant(candidate) then
        event.kind := K_GRANT;
        event.qp := candidate;
        issued := true;
      end;
      if !issued & timer_due[candidate] then
        event.kind := K_TIMER;
        event.qp := candidate;
        issued := true;
      end;
      if issued then
        event.stage := 0;
      end;
    end;

    -- PICK
    -- The pick reads the vectors as the last write-back left them and
    -- raises one frame request while the builder wants a frame. Between
    -- round-robin resends and staged packets it is free, which covers the
    -- four-to-one rule.
    if next_req & isundefined(txsel.qp) & isundefined(pick.kind) & !frame_in_flight() then
      if nak_count > 0 then
        pick.kind := K_NAK_QUEUE;
        pick.qp := nak_queue[0];
      elsif timeout_count > 0 then
        pick.kind := K_TIMEOUT_QUEUE;
        pick.qp := timeout_queue[0];
      elsif ctx[candidate].has_holes & !prefer_new then
        pick.kind := K_ROUND_ROBIN;
        pick.qp := candidate;
      elsif staged_count > 0 then
        pick.kind := K_COMMIT;
        pick.qp := staged[0].qp;
      end;
    end;
  end;
end;
-- BUILDER AND WIRE
-- A resend whose PSN was acknowledged, or whose QP was reset, after its
-- lookup can read a block that has been freed. Its payload never reaches
-- the peer's application, which the peer checks.
function still_outstanding(f: frame_rec): boolean;
begin
  if !live(f.qp) then
    return false;
  end;
  return f.body.epoch = ctx[f.qp].epoch & within(f.psn, ctx[f.qp].base, ctx[f.qp].next)
       & !ctx[f.qp].acked[f.psn % BITMAP];
end;

rule "wire asks for the next frame"
  !next_req & isundefined(txsel.qp)
==>
begin
  next_req := true;
end;

rule "builder takes the committed frame"
  !isundefined(txsel.qp) & data_count() < DATA_CAP
==>
var
  f : frame_rec;
  body : payload_t;
begin
  f := txsel;
  undefine txsel;
  next_req := false;
  if !f.resend then
    blocks[f.block].slot[f.psn % GROUP] := f.body;
    put_data(f.body, f.ack_req, false);
  elsif still_outstanding(f) then
    body := blocks[f.block].slot[f.psn % GROUP];
    assert !isundefined(body.qp) "resend read an unwritten slot";
    assert body = f.body "resend read another packet";
    put_data(body, f.ack_req, false);
  else
    put_data(f.body, f.ack_req, true);
  end;
end;

-- HOST, TIMERS AND PORT_RX
function quiet(q: qp_t): boolean;
begin
  if !isundefined(ack_in.qp) then
    if ack_in.qp = q then
      return false;
    end;
  end;
  for i: data_i do
    if !isundefined(data_net[i].ack_req) then
      if data_net[i].body.qp = q then
        return false;
      end;
    end;
  end;
  return true;
end;

function outside_quiet(q: qp_t): boolean;
begin
  if !isundefined(txsel.qp) then
    if txsel.qp = q then
      return false;
    end;
  end;
  if !isundefined(ack_in.qp) then
    if ack_in.qp = q then
      return false;
    end;
  end;
  for i: data_i do
    if !isundefined(data_net[i].ack_req) then
      if data_net[i].body.qp = q then
        return false;
      end;
    end;
  end;
  return true;
end;

-- OPEN starts at PSN 0 or BITMAP, which keeps the shift in normalize()
-- exact for packets of an old incarnation still in staging.
ruleset q: qp_t; open: boolean; upper: boolean do
  rule "host command"
    COMMANDS & isundefined(command_in.qp) & (open | !upper)
    & (open & ctx[q].state = QS_RESET & outside_quiet(q) | !open & ctx[q].state = QS_OPEN)
  ==>
  begin
    command_in.qp := q;
    command_in.open := open;
    if open & upper then
      command_in.start := BITMAP;
    elsif open then
      command_in.start := 0;
    end;
  end;
end;

ruleset q: qp_t do
  rule "deadline passes"
    live(q) & ctx[q].base != ctx[q].next & !timer_due[q] & (EARLY | quiet(q))
  ==>
  begin
    timer_due[q] := true;
  end;
end;

rule "lose acknowledgment"
  LOSS & !isundefined(ack_in.qp)
==>
begin
  undefine ack_in;
end;

-- PEER
ruleset i: data_i do
  rule "peer takes a data packet"
    !isundefined(data_net[i].ack_req)
  ==>
  var
    d : data_msg;
    q : qp_t;
    p : psn_t;
    gap : boolean;
  begin
    d := data_net[i];
    undefine data_net[i];
    q := d.body.qp;
    p := d.body.psn;
    if ctx[q].state = QS_RESET then
      return;
    end;
    assert d.body.epoch = ctx[q].epoch "frame of an old incarnation reached the peer";

    if before(p, receiver[q].cum) then
      if d.ack_req then
        send_ack(q);
      end;
    else
      assert within(p, receiver[q].cum, add(receiver[q].cum, BITMAP)) "packet beyond the receive window";
      gap := before(add(receiver[q].high, 1), p);
      assert !d.redundant | receiver[q].bits[p % BITMAP] "redundant resend delivered";
      if !receiver[q].bits[p % BITMAP] then
        receiver[q].bits[p % BITMAP] := true;
        if before(receiver[q].high, p) then
          receiver[q].high := p;
        end;
      end;
      while receiver[q].bits[receiver[q].cum % BITMAP] do
        receiver[q].bits[receiver[q].cum % BITMAP] := false;
        receiver[q].cum := add(receiver[q].cum, 1);
      end;
      if before(receiver[q].high, receiver[q].cum) then
        receiver[q].high := add(receiver[q].cum, PSN_MOD - 1);
      end;
      if d.ack_req | gap then
        send_ack(q);
      elsif DELAYED then
        receiver[q].owes := true;
      end;
    end;
  end;

  rule "lose data packet"
    LOSS & !isundefined(data_net[i].ack_req)
  ==>
  begin
    undefine data_net[i];
  end;
end;

-- The peer owes an acknowledgment 20 us after a packet that none has
-- covered yet. Time is not modelled, so it may come at any point.
ruleset q: qp_t do
  rule "delayed acknowledgment"
    DELAYED & receiver[q].owes & live(q)
  ==>
  begin
    send_ack(q);
  end;
end;

-- INVARIANTS
function blocks_consistent(): boolean;
var
  b : block_t;
  owned : 0..BLOCKS;
begin
  owned := 0;
  for c: block_t do
    if !isundefined(blocks[c].owner) then
      owned := owned + 1;
      if isundefined(ctx[blocks[c].owner].block_map[map_of(blocks[c].group * GROUP)]) then
        return false;
      end;
      if ctx[blocks[c].owner].block_map[map_of(blocks[c].group * GROUP)] != c then
        return false;
      end;
      for i: 0..BLOCKS-1 do
        if i < free_count then
          if free_list[i] = c then
            return false;
          end;
        end;
      end;
    end;
  end;
  if owned + free_count != BLOCKS then
    return false;
  end;

  for q: qp_t do
    for m: map_t do
      if !isundefined(ctx[q].block_map[m]) then
        b := ctx[q].block_map[m];
        if isundefined(blocks[b].owner) then
          return false;
        end;
        if blocks[b].owner != q then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

function outstanding_held(): boolean;
var
  p : psn_t;
  b : block_t;
begin
  for q: qp_t do
    if live(q) then
      for i: bit_t do
        p := add(ctx[q].base, i);
        if within(p, ctx[q].base, ctx[q].grant) then
          if isundefined(ctx[q].block_map[map_of(p)]) then
            return false;
          end;
          b := ctx[q].block_map[map_of(p)];
          if blocks[b].group != group_of(p) then
            return false;
          end;
        end;
      end;
    end;
  end;
  return true;
end;

invariant "no block owned twice, lost or both owned and free"
  blocks_consistent();

invariant "every granted PSN is held in its own block"
  outstanding_held();

invariant "base never passes an unreceived PSN"
  forall q: qp_t do
    live(q) -> !before(receiver[q].cum, ctx[q].base)
  end;

invariant "acknowledged bits are true"
  forall q: qp_t do
    forall i: bit_t do
      live(q) & within(add(ctx[q].base, i), ctx[q].base, ctx[q].next)
      & ctx[q].acked[add(ctx[q].base, i) % BITMAP]
      -> receiver_has(q, add(ctx[q].base, i))
    end
  end;

invariant "pointers in order"
  forall q: qp_t do
    live(q)
    -> dist(ctx[q].base, ctx[q].grant) <= WINDOW
       & dist(ctx[q].base, ctx[q].next) <= dist(ctx[q].base, ctx[q].grant)
       & dist(ctx[q].base, ctx[q].high) <= dist(ctx[q].base, ctx[q].next)
  end;

invariant "timeout round inside the recovery round"
  forall q: qp_t do
    live(q) & ctx[q].timeout_round
    -> ctx[q].round_open
       & dist(ctx[q].base, ctx[q].timeout_end) >= 1
       & dist(ctx[q].base, ctx[q].timeout_end) <= dist(ctx[q].base, ctx[q].next)
  end;

liveness "port drains"
  isundefined(event.kind) & staged_count = 0 & isundefined(txsel.qp)
  & data_count() = 0 & isundefined(ack_in.qp)
  & free_count = BLOCKS
  & forall q: qp_t do
      !live(q) | ctx[q].base = ctx[q].grant
    end;

-- COVERAGE
-- Each collision below must be reached, or the run fails. A cover that
-- cannot arise in the run's configuration holds trivially there.
function stale_request(): boolean;
begin
  if isundefined(pick.kind) then
    return false;
  end;
  if pick.kind = K_COMMIT then
    return false;
  end;
  return live(pick.qp) & !has_hole(pick.qp);
end;

cover "frame request for a QP whose holes are gone"
  stale_request();

cover "acknowledgment waits behind an event of its QP"
  !isundefined(event.kind) & !isundefined(ack_in.qp) & event.qp = ack_in.qp;

cover "resend of a PSN acknowledged after its lookup on the wire"
  exists i: data_i do
    !isundefined(data_net[i].ack_req) & data_net[i].redundant
  end;

cover "committed frame waits while its QP is reset"
  !COMMANDS | !isundefined(txsel.qp) & !live(txsel.qp);

cover "reopened QP with a packet of its old incarnation in staging"
  !COMMANDS | exists q: qp_t do live(q) & ctx[q].discard > 0 end;

cover "QP waits for a block on an empty free list"
  QPS = 1 | exists q: qp_t do
    live(q) & free_count = 0 & dist(ctx[q].base, ctx[q].grant) < WINDOW
    & isundefined(ctx[q].block_map[map_of(ctx[q].grant)])
  end;

cover "two QPs in the timeout queue"
  QPS = 1 | timeout_count = 2;

cover "NAK queue in use"
  !LOSS | nak_count > 0;
