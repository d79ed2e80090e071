-- SIZES
const
  RING  : 2;               -- staging descriptors
  MOD   : 16;              -- grant counts, tags and ring positions
  HALF  : 8;               -- a tag is reached while (sent - tag) mod MOD is below this
  FIFO  : 2;               -- host-event records waiting in the engine
  FLIPS : 4;               -- side transitions, down and up twice
  OWED  : RING + 2;

type
  pos_t   : 0..MOD-1;
  owed_t  : 0..OWED;
  desc_t  : 0..RING;
  fifo_t  : 0..FIFO;
  held_t  : 0..RING + 1;

  -- A host-event record. owed counts the grants decided with or before it
  -- that the host has not yet received once, for the checks only.
  record_rec : record
    tag  : pos_t;
    owed : owed_t;
    ok   : boolean;        -- verdict of the host link's input
  end;

var
  -- ENGINE AND TX_CONTROL
  credit    : desc_t;
  returns   : desc_t;      -- descriptors on their way back from staging
  count     : pos_t;       -- grants handed out of the engine
  engine_up : boolean;     -- side_up as tx_control last registered it
  decided   : boolean;     -- a grant waits in the engine's register
  fifo      : array[0..FIFO-1] of owed_t;
  fifo_len  : fifo_t;

  -- REGION STAGES
  grant_hold : boolean;    -- u_grant_stage
  event_hold : record_rec; -- u_hev_stage, undefined when empty

  -- HOST LINK
  side_up   : boolean;
  flips     : 0..FLIPS;
  tail      : pos_t;
  open      : pos_t;
  send      : pos_t;
  out       : pos_t;
  sent      : pos_t;
  grant_out : boolean;     -- holds the grant at send - 1
  in_ready  : boolean;     -- registered ready of the event input
  link_hold : owed_t;      -- record in the link's hold, undefined when empty

  -- HOST
  held_first : pos_t;      -- the grants that the host holds, in order
  held_count : held_t;
  host_late  : boolean;    -- the side is up and the host still serves its old grants
  seen_upto  : pos_t;      -- every grant before it reached the host at least once
  unseen     : owed_t;     -- decided grants that have not

function dist(a: pos_t; b: pos_t): pos_t;
begin
  return (b + MOD - a) % MOD;
end;

function reached(tag: pos_t): boolean;
begin
  return dist(tag, sent) < HALF;
end;

-- VERDICT
-- The input record is tested whenever sent moves and when it arrives,
-- as the RTL tests it in every cycle, and a verdict once given stays.
procedure judge();
begin
  if !isundefined(event_hold.tag) & !event_hold.ok then
    assert reached(event_hold.tag) | dist(sent, event_hold.tag) <= 2 * RING "tag outside its window";
    event_hold.ok := reached(event_hold.tag);
    assert !event_hold.ok | event_hold.owed = 0 "record released ahead of its GRANT";
  end;
end;

-- FIRST RECEPTION OF A GRANT
procedure first_seen();
begin
  seen_upto := (seen_upto + 1) % MOD;
  unseen := unseen - 1;
  for i: 0..FIFO-1 do
    if i < fifo_len & fifo[i] > 0 then fifo[i] := fifo[i] - 1; end;
  end;
  if !isundefined(event_hold.owed) & event_hold.owed > 0 then
    event_hold.owed := event_hold.owed - 1;
  end;
  if !isundefined(link_hold) & link_hold > 0 then
    link_hold := link_hold - 1;
  end;
end;

procedure push_record();
begin
  fifo[fifo_len] := unseen;
  fifo_len := fifo_len + 1;
end;

-- ENGINE
-- The credit is taken at the decision. In the RTL it is taken when the
-- grant leaves the register and the room flag follows a cycle later, well
-- before the next decision, because the engine serves one event at a time.
ruleset with_record: boolean do
  rule "grant event"
    credit > 0 & engine_up & !decided & fifo_len < FIFO
  ==>
  begin
    credit := credit - 1;
    decided := true;
    unseen := unseen + 1;
    if with_record then push_record(); end;
  end;
end;

rule "other event"
  fifo_len < FIFO
==>
begin
  push_record();
end;

rule "tx_control registers side_up"
  engine_up != side_up
==>
begin
  engine_up := side_up;
end;

rule "grant leaves the engine"
  decided & !grant_hold
==>
begin
  decided := false;
  grant_hold := true;
  count := (count + 1) % MOD;
end;

rule "record leaves the engine with its tag"
  fifo_len > 0 & isundefined(event_hold.tag)
==>
begin
  event_hold.tag := (count + (decided ? 1 : 0)) % MOD;
  event_hold.owed := fifo[0];
  event_hold.ok := false;
  for i: 0..FIFO-2 do
    if i + 1 < fifo_len then fifo[i] := fifo[i + 1]; end;
  end;
  fifo_len := fifo_len - 1;
  undefine fifo[fifo_len];
  judge();
  cover "record waits for the GRANT of its own event" !event_hold.ok & event_hold.owed > 0;
end;

rule "credit returns"
  returns > 0
==>
begin
  returns := returns - 1;
  credit := credit + 1;
end;

-- STAGING
rule "staging takes the grant"
  grant_hold & side_up
==>
begin
  assert dist(out, tail) < RING "staging overfills";
  tail := (tail + 1) % MOD;
  grant_hold := false;
end;

-- Sent follows send in every cycle in which no grant is read or waits, so
-- also in the cycle of a read.
rule "send head reads a grant"
  side_up & !grant_out & send != tail
==>
begin
  sent := send;
  judge();
  grant_out := true;
  send := (send + 1) % MOD;
end;

rule "sent follows send"
  !grant_out & sent != send
==>
begin
  sent := send;
  judge();
end;

rule "builder takes a packet"
  out != open
==>
begin
  out := (out + 1) % MOD;
  returns := returns + 1;
end;

-- TOWARD THE HOST
rule "GRANT to the host"
  side_up & grant_out
==>
var
  p : pos_t;
begin
  p := (send + MOD - 1) % MOD;
  grant_out := false;
  if held_count > 0 & (held_first + held_count) % MOD = p then
    held_count := held_count + 1;
  else
    held_first := p;
    held_count := 1;
    host_late := false;
  end;
  cover "GRANT sent again" dist(p, seen_upto) >= 1 & dist(p, seen_upto) <= RING;
  if p = seen_upto then first_seen(); end;
end;

rule "event input ready"
  in_ready != (isundefined(link_hold) & !isundefined(event_hold.tag) & (event_hold.ok | !side_up))
==>
begin
  in_ready := !in_ready;
end;

-- A record taken while the side is down, or readied then and taken as it
-- comes back up, is dropped.
rule "event input takes the record"
  in_ready & !isundefined(event_hold.tag)
==>
begin
  cover "record readied while the side was down, taken as it came up" side_up & !event_hold.ok;
  if side_up & event_hold.ok then
    link_hold := event_hold.owed;
  end;
  undefine event_hold;
  in_ready := false;
end;

rule "event record to the host"
  !isundefined(link_hold)
==>
begin
  if side_up then
    assert link_hold = 0 "event record ahead of a GRANT decided before it";
  end;
  undefine link_hold;
end;

-- SIDE
rule "side goes down"
  side_up & flips < FLIPS
==>
begin
  side_up := false;
  flips := flips + 1;
end;

-- Every open grant goes out again, and the host drops the grants it held.
rule "side comes up"
  !side_up & flips < FLIPS
==>
begin
  side_up := true;
  flips := flips + 1;
  send := open;
  grant_out := false;
  host_late := held_count > 0;
end;

rule "host drops the grants it held"
  host_late
==>
begin
  held_count := 0;
  host_late := false;
end;

-- HOST
-- A push that does not match the open grant is dropped with PAYLOAD_ERROR.
-- A commit while send equals open moves send past that grant.
rule "host pushes a payload"
  side_up & held_count > 0
==>
begin
  if open != tail & held_first = open then
    cover "payload of a grant not yet sent again" send = open;
    if send = open then
      send := (send + 1) % MOD;
    end;
    open := (open + 1) % MOD;
  end;
  held_first := (held_first + 1) % MOD;
  held_count := held_count - 1;
end;

startstate
begin
  credit := RING;
  returns := 0;
  count := 0;
  engine_up := true;
  decided := false;
  undefine fifo;
  fifo_len := 0;
  grant_hold := false;
  undefine event_hold;
  side_up := true;
  flips := 0;
  tail := 0;
  open := 0;
  send := 0;
  out := 0;
  sent := 0;
  grant_out := false;
  in_ready := false;
  undefine link_hold;
  held_first := 0;
  held_count := 0;
  host_late := false;
  seen_upto := 0;
  unseen := 0;
end;

invariant "every descriptor is in the engine, on its way or in staging"
  credit + returns + (decided ? 1 : 0) + (grant_hold ? 1 : 0) + dist(out, tail) = RING;

invariant "staging pointers in order"
  dist(out, open) <= dist(out, tail) & dist(out, tail) <= RING;

cover "staging full"
  credit = 0 & dist(out, tail) = RING;

cover "grant count wraps with a grant waiting"
  count = MOD - 1 & decided;

liveness "every decided grant and every record delivered"
  unseen = 0 & fifo_len = 0 & isundefined(event_hold.tag) & isundefined(link_hold) & side_up;
