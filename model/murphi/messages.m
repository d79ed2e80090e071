-- SIZES
const
  PSN_MOD  : 8;            -- PSN space, half of it is the serial-compare range
  BITMAP   : 4;            -- acknowledged and received bitmaps, indexed by PSN mod BITMAP
  GROUP    : 2;            -- PSNs per retention block
  WINDOW   : 3;
  BLOCKS   : 2;
  QPS      : 1;
  DATA_CAP : 2;            -- frames in flight toward the receiver
  ACK_CAP  : 2;            -- acknowledgments in flight toward the sender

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
  data_i  : scalarset(DATA_CAP);   -- network slots, unordered, so the network reorders
  ack_i   : scalarset(ACK_CAP);

  data_msg : record
    qp      : qp_t;
    psn     : psn_t;
    tag     : boolean;     -- lap of the PSN, stands for the payload
    ack_req : boolean;
  end;

  ack_msg : record
    qp   : qp_t;
    cum  : psn_t;
    high : psn_t;
    nak  : boolean;
    bits : array[bit_t] of boolean;
  end;

  block_rec : record
    owner : qp_t;          -- undefined while the block is free
    group : group_t;
    tag   : array[slot_t] of boolean;
  end;

  sender_rec : record
    base      : psn_t;
    next      : psn_t;
    high      : psn_t;     -- highest SACKed, limit of the hole range
    mark      : psn_t;
    mark_on   : boolean;   -- recovery round open
    timeout_round : boolean;
    timeout_end   : psn_t; -- next at the last expiry, undefined outside a timeout round
    acked     : array[bit_t] of boolean;
    resent    : array[bit_t] of boolean;
    block_map : array[map_t] of block_t;
    lap       : boolean;   -- lap of next
  end;

  receiver_rec : record
    cum  : psn_t;
    high : psn_t;          -- cum - 1 while nothing beyond cum is held
    bits : array[bit_t] of boolean;
    lap  : boolean;        -- lap of cum
    owes : boolean;        -- a packet waits for the delayed acknowledgment
  end;

var
  sender   : array[qp_t] of sender_rec;
  receiver : array[qp_t] of receiver_rec;
  blocks   : array[block_t] of block_rec;
  data_net : array[data_i] of data_msg;
  ack_net  : array[ack_i] of ack_msg;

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

-- SENDER HELPERS
function sender_tag(q: qp_t; p: psn_t): boolean;
begin
  if p <= sender[q].next then
    return sender[q].lap;
  else
    return !sender[q].lap;
  end;
end;

function hole_end(q: qp_t): psn_t;
begin
  if sender[q].timeout_round then
    if before(sender[q].high, sender[q].timeout_end) then
      return sender[q].timeout_end;
    end;
  end;
  return sender[q].high;
end;

function has_hole(q: qp_t): boolean;
begin
  for i: bit_t do
    if within(add(sender[q].base, i), sender[q].base, hole_end(q))
       & !sender[q].acked[add(sender[q].base, i) % BITMAP]
       & !sender[q].resent[add(sender[q].base, i) % BITMAP] then
      return true;
    end;
  end;
  return false;
end;

function first_hole(q: qp_t): psn_t;
begin
  for i: bit_t do
    if within(add(sender[q].base, i), sender[q].base, hole_end(q))
       & !sender[q].acked[add(sender[q].base, i) % BITMAP]
       & !sender[q].resent[add(sender[q].base, i) % BITMAP] then
      return add(sender[q].base, i);
    end;
  end;
  error "no hole";
end;

-- NETWORK HELPERS
function data_count(): 0..DATA_CAP;
var
  n : 0..DATA_CAP;
begin
  n := 0;
  for i: data_i do
    if !isundefined(data_net[i].qp) then
      n := n + 1;
    end;
  end;
  return n;
end;

function ack_count(): 0..ACK_CAP;
var
  n : 0..ACK_CAP;
begin
  n := 0;
  for i: ack_i do
    if !isundefined(ack_net[i].qp) then
      n := n + 1;
    end;
  end;
  return n;
end;

function quiet(q: qp_t): boolean;
begin
  for i: data_i do
    if !isundefined(data_net[i].qp) then
      if data_net[i].qp = q then
        return false;
      end;
    end;
  end;
  for i: ack_i do
    if !isundefined(ack_net[i].qp) then
      if ack_net[i].qp = q then
        return false;
      end;
    end;
  end;
  return true;
end;

function free_block_exists(): boolean;
begin
  for b: block_t do
    if isundefined(blocks[b].owner) then
      return true;
    end;
  end;
  return false;
end;

procedure free_blocks(q: qp_t);
var
  b : block_t;
begin
  for m: map_t do
    if !isundefined(sender[q].block_map[m]) then
      b := sender[q].block_map[m];
      if sender[q].base = sender[q].next
         | before(add(blocks[b].group * GROUP, GROUP - 1), sender[q].base) then
        undefine blocks[b];
        undefine sender[q].block_map[m];
      end;
    end;
  end;
end;

-- Frames live in the network for less time than the sender takes to move
-- half the PSN space, so older ones are removed as next moves on.
procedure purge_stale(q: qp_t);
begin
  for i: data_i do
    if !isundefined(data_net[i].qp) then
      if data_net[i].qp = q & dist(data_net[i].psn, sender[q].next) >= HALF then
        undefine data_net[i];
      end;
    end;
  end;
  for i: ack_i do
    if !isundefined(ack_net[i].qp) then
      if ack_net[i].qp = q & dist(ack_net[i].cum, sender[q].next) >= HALF then
        undefine ack_net[i];
      end;
    end;
  end;
end;

procedure send_data(q: qp_t; p: psn_t; tag: boolean; ack_req: boolean);
var
  msg : data_msg;
begin
  msg.qp := q;
  msg.psn := p;
  msg.tag := tag;
  msg.ack_req := ack_req;
  for i: data_i do
    if isundefined(data_net[i].qp) then
      data_net[i] := msg;
      return;
    end;
  end;
  error "data network full";
end;

-- RECEIVER HELPERS
function receiver_tag(q: qp_t; p: psn_t): boolean;
begin
  if p >= receiver[q].cum then
    return receiver[q].lap;
  else
    return !receiver[q].lap;
  end;
end;

function receiver_missing(q: qp_t): boolean;
begin
  for i: bit_t do
    if within(add(receiver[q].cum, i), receiver[q].cum, add(receiver[q].high, 1))
       & !receiver[q].bits[add(receiver[q].cum, i) % BITMAP] then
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
  msg : ack_msg;
begin
  receiver[q].owes := false;
  if ack_count() < ACK_CAP then
    msg.qp := q;
    msg.cum := receiver[q].cum;
    msg.high := receiver[q].high;
    msg.nak := receiver_missing(q);
    for i: bit_t do
      msg.bits[i] := receiver[q].bits[i];
    end;
    for i: ack_i do
      if isundefined(ack_net[i].qp) then
        ack_net[i] := msg;
        return;
      end;
    end;
  end;
end;

-- START STATE
startstate "open"
  for q: qp_t do
    sender[q].base := 0;
    sender[q].next := 0;
    sender[q].high := 0;
    undefine sender[q].mark;
    sender[q].mark_on := false;
    sender[q].timeout_round := false;
    undefine sender[q].timeout_end;
    for i: bit_t do
      sender[q].acked[i] := false;
      sender[q].resent[i] := false;
    end;
    undefine sender[q].block_map;
    sender[q].lap := false;

    receiver[q].cum := 0;
    receiver[q].high := PSN_MOD - 1;
    for i: bit_t do
      receiver[q].bits[i] := false;
    end;
    receiver[q].lap := false;
    receiver[q].owes := false;
  end;
  undefine blocks;
  undefine data_net;
  undefine ack_net;
end;

-- SENDER
ruleset q: qp_t; last: boolean do
  rule "send new packet"
    dist(sender[q].base, sender[q].next) < WINDOW
    & data_count() < DATA_CAP
    & (!isundefined(sender[q].block_map[map_of(sender[q].next)]) | free_block_exists())
  ==>
  var
    p : psn_t;
    b : block_t;
    ack_req : boolean;
  begin
    p := sender[q].next;

    -- take a block for the first PSN of a group
    if isundefined(sender[q].block_map[map_of(p)]) then
      for c: block_t do
        if isundefined(blocks[c].owner) then
          b := c;
        end;
      end;
      blocks[b].owner := q;
      blocks[b].group := group_of(p);
      for s: slot_t do
        blocks[b].tag[s] := false;
      end;
      sender[q].block_map[map_of(p)] := b;
    end;
    b := sender[q].block_map[map_of(p)];
    assert blocks[b].owner = q & blocks[b].group = group_of(p) "block map points at a foreign block";
    blocks[b].tag[p % GROUP] := sender_tag(q, p);

    ack_req := last | p % GROUP = GROUP - 1
             | dist(sender[q].base, add(p, 1)) = WINDOW;
    send_data(q, p, sender_tag(q, p), ack_req);

    sender[q].next := add(p, 1);
    if sender[q].next = 0 then
      sender[q].lap := !sender[q].lap;
    end;
    purge_stale(q);
  end;
end;

ruleset q: qp_t do
  rule "resend first hole"
    has_hole(q) & data_count() < DATA_CAP
  ==>
  var
    p : psn_t;
    b : block_t;
  begin
    p := first_hole(q);
    b := sender[q].block_map[map_of(p)];
    assert !isundefined(b) "resend from a freed block";
    assert blocks[b].owner = q & blocks[b].group = group_of(p) "resend from a foreign block";
    send_data(q, p, blocks[b].tag[p % GROUP], true);
    sender[q].resent[p % BITMAP] := true;
    if sender[q].mark_on then
      sender[q].mark := sender[q].next;
    end;
  end;

  rule "timeout"
    sender[q].base != sender[q].next
  ==>
  begin
    sender[q].timeout_round := true;
    sender[q].timeout_end := sender[q].next;
    for i: bit_t do
      sender[q].resent[i] := false;
    end;
    sender[q].mark := sender[q].next;
    sender[q].mark_on := true;
  end;
end;

ruleset i: ack_i do
  rule "acknowledgment"
    !isundefined(ack_net[i].qp)
  ==>
  var
    a : ack_msg;
    q : qp_t;
    new_base : psn_t;
    p : psn_t;
  begin
    a := ack_net[i];
    q := a.qp;
    undefine ack_net[i];

    assert !before(sender[q].next, a.cum) "acknowledgment beyond next";
    assert before(a.high, sender[q].next) | a.high = add(a.cum, PSN_MOD - 1)
      "highest PSN at or beyond next";

    -- base and released bits
    new_base := sender[q].base;
    if before(sender[q].base, a.cum) then
      new_base := a.cum;
    end;
    while sender[q].base != new_base do
      sender[q].acked[sender[q].base % BITMAP] := false;
      sender[q].resent[sender[q].base % BITMAP] := false;
      sender[q].base := add(sender[q].base, 1);
    end;

    -- merge
    for j: bit_t do
      p := add(new_base, j);
      if within(p, new_base, sender[q].next) & within(p, a.cum, add(a.cum, BITMAP))
         & a.bits[p % BITMAP] then
        sender[q].acked[p % BITMAP] := true;
      end;
    end;

    -- highest SACKed
    if before(sender[q].high, new_base) then
      sender[q].high := new_base;
    end;
    if before(sender[q].high, a.high) & before(a.high, sender[q].next) then
      sender[q].high := a.high;
    end;

    -- round end and round rule
    if sender[q].mark_on & !before(new_base, sender[q].mark) then
      sender[q].mark_on := false;
      undefine sender[q].mark;
    end;
    if sender[q].timeout_round & !before(new_base, sender[q].timeout_end) then
      sender[q].timeout_round := false;
      undefine sender[q].timeout_end;
    end;
    cover "NAK that keeps the resent marks" a.nak & sender[q].mark_on & before(a.high, sender[q].mark);
    cover "stale acknowledgment" before(a.cum, sender[q].base);
    if a.nak & (!sender[q].mark_on | !before(a.high, sender[q].mark)) then
      for j: bit_t do
        sender[q].resent[j] := false;
      end;
      sender[q].mark := sender[q].next;
      sender[q].mark_on := true;
      sender[q].timeout_round := false;
      undefine sender[q].timeout_end;
    end;

    free_blocks(q);
  end;
end;

-- RECEIVER
ruleset i: data_i do
  rule "data packet"
    !isundefined(data_net[i].qp)
  ==>
  var
    d : data_msg;
    q : qp_t;
    gap : boolean;
  begin
    d := data_net[i];
    q := d.qp;
    undefine data_net[i];

    if before(d.psn, receiver[q].cum) then
      if d.ack_req then
        send_ack(q);
      end;
    else
      assert within(d.psn, receiver[q].cum, add(receiver[q].cum, BITMAP)) "packet beyond the receive window";
      gap := before(add(receiver[q].high, 1), d.psn);
      if !receiver[q].bits[d.psn % BITMAP] then
        assert d.tag = receiver_tag(q, d.psn) "wrong payload";
        receiver[q].bits[d.psn % BITMAP] := true;
        if before(receiver[q].high, d.psn) then
          receiver[q].high := d.psn;
        end;
      end;

      -- deliver in order
      while receiver[q].bits[receiver[q].cum % BITMAP] do
        receiver[q].bits[receiver[q].cum % BITMAP] := false;
        receiver[q].cum := add(receiver[q].cum, 1);
        if receiver[q].cum = 0 then
          receiver[q].lap := !receiver[q].lap;
        end;
      end;
      if before(receiver[q].high, receiver[q].cum) then
        receiver[q].high := add(receiver[q].cum, PSN_MOD - 1);
      end;

      if d.ack_req | gap then
        send_ack(q);
      else
        receiver[q].owes := true;
      end;
    end;
  end;

end;

-- The peer owes an acknowledgment 20 us after a packet that none has
-- covered yet. Time is not modelled, so it may come at any point.
ruleset q: qp_t do
  rule "delayed acknowledgment"
    receiver[q].owes
  ==>
  begin
    send_ack(q);
  end;
end;

-- NETWORK
ruleset i: data_i do
  rule "lose data packet"
    !isundefined(data_net[i].qp)
  ==>
  begin
    undefine data_net[i];
  end;

  rule "duplicate data packet"
    !isundefined(data_net[i].qp) & data_count() < DATA_CAP
  ==>
  begin
    send_data(data_net[i].qp, data_net[i].psn, data_net[i].tag, data_net[i].ack_req);
  end;
end;

ruleset i: ack_i do
  rule "lose acknowledgment"
    !isundefined(ack_net[i].qp)
  ==>
  begin
    undefine ack_net[i];
  end;

  rule "duplicate acknowledgment"
    !isundefined(ack_net[i].qp) & ack_count() < ACK_CAP
  ==>
  var
    a : ack_msg;
  begin
    a := ack_net[i];
    for j: ack_i do
      if isundefined(ack_net[j].qp) then
        ack_net[j] := a;
        return;
      end;
    end;
  end;
end;

-- INVARIANTS
function blocks_consistent(): boolean;
var
  b : block_t;
  p : psn_t;
begin
  -- map entries point at distinct blocks of their own QP
  for q: qp_t do
    for m: map_t do
      if !isundefined(sender[q].block_map[m]) then
        b := sender[q].block_map[m];
        if isundefined(blocks[b].owner) then
          return false;
        end;
        if blocks[b].owner != q | map_of(blocks[b].group * GROUP) != m then
          return false;
        end;
        for n: map_t do
          if n != m & !isundefined(sender[q].block_map[n]) then
            if sender[q].block_map[n] = b then
              return false;
            end;
          end;
        end;
      end;
    end;
  end;

  -- every owned block is in its owner's map
  for c: block_t do
    if !isundefined(blocks[c].owner) then
      if isundefined(sender[blocks[c].owner].block_map[map_of(blocks[c].group * GROUP)]) then
        return false;
      end;
      if sender[blocks[c].owner].block_map[map_of(blocks[c].group * GROUP)] != c then
        return false;
      end;
    end;
  end;
  return true;
end;

function outstanding_held(): boolean;
var
  b : block_t;
  p : psn_t;
begin
  for q: qp_t do
    for i: bit_t do
      p := add(sender[q].base, i);
      if within(p, sender[q].base, sender[q].next) then
        if isundefined(sender[q].block_map[map_of(p)]) then
          return false;
        end;
        b := sender[q].block_map[map_of(p)];
        if blocks[b].group != group_of(p) | blocks[b].tag[p % GROUP] != sender_tag(q, p) then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

invariant "base never passes an unreceived PSN"
  forall q: qp_t do
    !before(receiver[q].cum, sender[q].base)
  end;

invariant "acknowledged bits are true"
  forall q: qp_t do
    forall i: bit_t do
      within(add(sender[q].base, i), sender[q].base, sender[q].next)
      & sender[q].acked[add(sender[q].base, i) % BITMAP]
      -> receiver_has(q, add(sender[q].base, i))
    end
  end;

invariant "window and ranges"
  forall q: qp_t do
    dist(sender[q].base, sender[q].next) <= WINDOW
    & dist(sender[q].base, sender[q].high) <= dist(sender[q].base, sender[q].next)
    & dist(sender[q].base, receiver[q].cum) <= dist(sender[q].base, sender[q].next)
  end;

invariant "timeout round inside the recovery round"
  forall q: qp_t do
    sender[q].timeout_round
    -> sender[q].mark_on
       & dist(sender[q].base, sender[q].timeout_end) >= 1
       & dist(sender[q].base, sender[q].timeout_end) <= dist(sender[q].base, sender[q].next)
  end;

invariant "no block owned twice or lost from its map"
  blocks_consistent();

invariant "every outstanding PSN is held in its own block"
  outstanding_held();

liveness "everything acknowledged and every block free"
  forall q: qp_t do
    sender[q].base = sender[q].next & quiet(q)
  end
  & forall b: block_t do
      isundefined(blocks[b].owner)
    end;

-- COVERAGE
cover "two holes at once"
  exists q: qp_t do
    exists i: bit_t do
      exists j: bit_t do
        i < j
        & within(add(sender[q].base, i), sender[q].base, sender[q].high)
        & within(add(sender[q].base, j), sender[q].base, sender[q].high)
        & !sender[q].acked[add(sender[q].base, i) % BITMAP]
        & !sender[q].acked[add(sender[q].base, j) % BITMAP]
      end
    end
  end;

cover "window across the PSN wrap"
  exists q: qp_t do
    sender[q].next < sender[q].base
  end;
