const
  SET_COUNT : 2;
  TAG_COUNT : 2;
  AGENT_COUNT : 1;
  QUEUE_DEPTH : 2;
  BIQ_DEPTH : 2;
  ACK_BUFFER : 1;
  CREDIT_LIMIT : 1;
  STAGES : 5;
  AGE_LIMIT : 9;
  LOOKUP_LIMIT : 3;

  -- rules of the conflict tracker, each set false to show what it prevents
  RULE_NOTICE_KEEPS_SET_ORDER : true;
  RULE_RESERVE_ENTRY : true;

type
  SetIndex : scalarset(SET_COUNT);
  Tag : scalarset(TAG_COUNT);
  Agent : scalarset(AGENT_COUNT);
  Opcode : enum { READ, EVICTION };
  Stage : 1..STAGES;
  QueueIndex : 0..QUEUE_DEPTH-1;
  EntryIndex : 0..BIQ_DEPTH-1;
  Presence : array [Agent] of boolean;

  Request : record
    valid : boolean;
    opcode : Opcode;
    set : SetIndex;
    tag : Tag;
    agent : Agent;
    -- ahead, timed and age serve the checks only
    ahead : 0..QUEUE_DEPTH + 3;
    timed : boolean;
    age : 0..AGE_LIMIT;
  end;

  Row : record
    valid : boolean;
    tag : Tag;
    presence : Presence;
  end;

  Lookup : record
    valid : boolean;
    opcode : Opcode;
    set : SetIndex;
    timed : boolean;
    age : 0..AGE_LIMIT;
    changed : boolean;
    victim : boolean;
    victimTag : Tag;
    victimPresence : Presence;
  end;

  ProbeState : enum { PROBE_NONE, PROBE_TO_SEND, PROBE_SENT, PROBE_BUFFERED };

  Entry : record
    valid : boolean;
    set : SetIndex;
    tag : Tag;
    probe : array [Agent] of ProbeState;
  end;

var
  readSlot : boolean;
  channel : Request;
  ingress : Request;
  queue : array [QueueIndex] of Request;
  issue : Request;
  stages : array [Stage] of Lookup;
  rows : array [SetIndex] of Row;
  biq : array [EntryIndex] of Entry;
  reserved : 0..BIQ_DEPTH;
  credits : 0..CREDIT_LIMIT;

function Waiting(r : Request; s : SetIndex) : boolean;
begin
  if r.valid then
    return r.set = s;
  end;
  return false;
end;

function InQueue(l : Entry; s : SetIndex; t : Tag) : boolean;
begin
  if l.valid then
    return l.set = s & l.tag = t;
  end;
  return false;
end;

function LineQueued(s : SetIndex; t : Tag) : boolean;
begin
  return exists e : EntryIndex do InQueue(biq[e], s, t) end;
end;

function BusyFor(s : SetIndex; k : Stage) : boolean;
begin
  if stages[k].valid then
    return stages[k].set = s;
  end;
  return false;
end;

function EntriesFree() : 0..BIQ_DEPTH;
var n : 0..BIQ_DEPTH;
begin
  n := 0;
  for e : EntryIndex do
    if !biq[e].valid then n := n + 1; end;
  end;
  if n >= reserved then
    return n - reserved;
  end;
  return 0;
end;

function Buffered() : 0..BIQ_DEPTH * AGENT_COUNT;
var n : 0..BIQ_DEPTH * AGENT_COUNT;
begin
  n := 0;
  for e : EntryIndex do
    for a : Agent do
      if biq[e].valid then
        if biq[e].probe[a] = PROBE_BUFFERED then n := n + 1; end;
      end;
    end;
  end;
  return n;
end;

-- conflict check
function OlderSameSet(q : QueueIndex; s : SetIndex; opcode : Opcode) : boolean;
begin
  for k : QueueIndex do
    if k < q & Waiting(queue[k], s) then
      if RULE_NOTICE_KEEPS_SET_ORDER | opcode = READ | queue[k].opcode = EVICTION then
        return true;
      end;
    end;
  end;
  return false;
end;

function Eligible(r : Request) : boolean;
begin
  if !r.valid then return false; end;
  for k : Stage do
    if BusyFor(r.set, k) then return false; end;
  end;
  if LineQueued(r.set, r.tag) then return false; end;
  if RULE_RESERVE_ENTRY & r.opcode = READ & EntriesFree() = 0 then return false; end;
  return true;
end;

function QueueEligible(q : QueueIndex) : boolean;
begin
  if !Eligible(queue[q]) then return false; end;
  return !OlderSameSet(q, queue[q].set, queue[q].opcode);
end;

function IngressEligible() : boolean;
begin
  if !Eligible(ingress) then return false; end;
  return !exists q : QueueIndex do
    Waiting(queue[q], ingress.set)
    & (RULE_NOTICE_KEEPS_SET_ORDER | ingress.opcode = READ | queue[q].opcode = EVICTION)
  end;
end;

function Count(s : SetIndex) : 0..QUEUE_DEPTH + 3;
var n : 0..QUEUE_DEPTH + 3;
begin
  n := 0;
  if Waiting(ingress, s) then n := n + 1; end;
  if Waiting(issue, s) then n := n + 1; end;
  for q : QueueIndex do
    if Waiting(queue[q], s) then n := n + 1; end;
  end;
  return n;
end;

function InFlight() : 0..QUEUE_DEPTH + STAGES + 2;
var n : 0..QUEUE_DEPTH + STAGES + 2;
begin
  n := 0;
  if ingress.valid then n := n + 1; end;
  if issue.valid then n := n + 1; end;
  for q : QueueIndex do
    if queue[q].valid then n := n + 1; end;
  end;
  for k : Stage do
    if k < STAGES & stages[k].valid then n := n + 1; end;
  end;
  return n;
end;

function Quiet() : boolean;
begin
  if channel.valid | ingress.valid | issue.valid | reserved != 0 then return false; end;
  for q : QueueIndex do
    if queue[q].valid then return false; end;
  end;
  for k : Stage do
    if stages[k].valid then return false; end;
  end;
  for e : EntryIndex do
    if biq[e].valid then return false; end;
  end;
  return true;
end;

procedure Empty(var r : Request);
begin
  undefine r;
  r.valid := false;
end;

procedure Age(var r : Request);
begin
  if r.valid then
    if r.timed & r.age < AGE_LIMIT then
      r.age := r.age + 1;
    end;
  end;
end;

-- bank read at E2
-- the row is updated when it is read, since the busy set keeps every other lookup off it until the write at E7
procedure Read(r : Request; var l : Lookup);
var row : Row;
begin
  undefine l;
  l.valid := true;
  l.opcode := r.opcode;
  l.set := r.set;
  l.timed := r.timed;
  if r.timed then
    l.age := r.age;
  end;
  row := rows[r.set];
  l.victim := false;
  l.changed := false;
  if r.opcode = READ then
    if row.valid & row.tag = r.tag then
      l.changed := !row.presence[r.agent];
      row.presence[r.agent] := true;
    else
      if row.valid then
        l.victim := true;
        l.victimTag := row.tag;
        l.victimPresence := row.presence;
      end;
      row.valid := true;
      row.tag := r.tag;
      for a : Agent do
        row.presence[a] := a = r.agent;
      end;
      l.changed := true;
    end;
  elsif row.valid & row.tag = r.tag then
    l.changed := row.presence[r.agent];
    row.presence[r.agent] := false;
    if forall a : Agent do !row.presence[a] end then
      undefine row;
      row.valid := false;
    end;
  end;
  rows[r.set] := row;
end;

rule "clock edge"
  true
==>
var next : Lookup;
var picked : boolean;
var fromIngress : boolean;
var index : QueueIndex;
var reading : boolean;
var writing : boolean;
var free : EntryIndex;
var sent : boolean;
var taken : boolean;
var old : array [Stage] of Lookup;
begin
  Age(ingress);
  Age(issue);
  for q : QueueIndex do
    Age(queue[q]);
  end;
  for k : Stage do
    if k < STAGES & stages[k].valid then
      if stages[k].timed & stages[k].age < AGE_LIMIT then
        stages[k].age := stages[k].age + 1;
      end;
    end;
  end;
  old := stages;

  -- write at E7
  writing := old[STAGES].valid & old[STAGES].changed;
  if writing then
    assert !readSlot "write-back in a read slot";
  end;

  -- read at E2
  reading := readSlot & issue.valid;
  assert !(reading & writing) "read and write-back on one edge";
  undefine next;
  next.valid := false;
  if issue.valid then
    assert readSlot "read outside a read slot";
    for k : Stage do
      assert !BusyFor(issue.set, k) "set read while busy";
    end;
    assert issue.ahead = 0 "same-set requests out of order";
    if Waiting(ingress, issue.set) then ingress.ahead := ingress.ahead - 1; end;
    for q : QueueIndex do
      if Waiting(queue[q], issue.set) then queue[q].ahead := queue[q].ahead - 1; end;
    end;
    Read(issue, next);
    Empty(issue);
  end;

  -- pipeline advance
  for k : Stage do
    if k = 1 then
      stages[k] := next;
    else
      stages[k] := old[k - 1];
    end;
  end;

  -- victim or release at E5
  if stages[4].valid & stages[4].opcode = READ then
    if RULE_RESERVE_ENTRY then
      assert reserved > 0 "lookup issued without a reserved entry";
      reserved := reserved - 1;
    end;
    if stages[4].victim then
      assert exists e : EntryIndex do !biq[e].valid end "no entry for the victim";
      free := 0;
      for e : EntryIndex do
        if !biq[BIQ_DEPTH - 1 - e].valid then free := BIQ_DEPTH - 1 - e; end;
      end;
      biq[free].valid := true;
      biq[free].set := stages[4].set;
      biq[free].tag := stages[4].victimTag;
      for a : Agent do
        if stages[4].victimPresence[a] then
          biq[free].probe[a] := PROBE_TO_SEND;
        else
          biq[free].probe[a] := PROBE_NONE;
        end;
      end;
    end;
  end;
  if stages[4].valid then
    undefine stages[4].opcode;
    undefine stages[4].victim;
    undefine stages[4].victimTag;
    undefine stages[4].victimPresence;
  end;

  -- response sampled at E6
  if stages[5].valid then
    if stages[5].timed then
      assert stages[5].age = 6 | stages[5].age = 7 "idle latency not 6 or 7 cycles";
    end;
    undefine stages[5].timed;
    undefine stages[5].age;
  end;

  -- probe transmitter and acknowledgment receiver
  sent := false;
  taken := false;
  for e : EntryIndex do
    for a : Agent do
      if biq[e].valid then
        if !sent & credits > 0 & biq[e].probe[a] = PROBE_TO_SEND then
          biq[e].probe[a] := PROBE_SENT;
          credits := credits - 1;
          sent := true;
        elsif !taken & biq[e].probe[a] = PROBE_BUFFERED then
          biq[e].probe[a] := PROBE_NONE;
          taken := true;
        end;
      end;
    end;
    if biq[e].valid & forall a : Agent do biq[e].probe[a] = PROBE_NONE end then
      undefine biq[e];
      biq[e].valid := false;
    end;
  end;

  -- issue at E1, for the read in the next slot
  picked := false;
  fromIngress := false;
  if !readSlot then
    for q : QueueIndex do
      if !picked & QueueEligible(q) then
        picked := true;
        index := q;
      end;
    end;
    if !picked & IngressEligible() then
      picked := true;
      fromIngress := true;
    end;
  end;
  if picked then
    if fromIngress then
      issue := ingress;
      Empty(ingress);
    else
      issue := queue[index];
      for q : QueueIndex do
        if q >= index & q < QUEUE_DEPTH - 1 then
          queue[q] := queue[q + 1];
        end;
      end;
      Empty(queue[QUEUE_DEPTH - 1]);
    end;
    if RULE_RESERVE_ENTRY & issue.opcode = READ then
      reserved := reserved + 1;
    end;
  end;

  -- bank queue at E1
  if ingress.valid then
    for q : QueueIndex do
      if ingress.valid & !queue[q].valid then
        queue[q] := ingress;
        Empty(ingress);
      end;
    end;
  end;

  -- ingress register at E0
  if channel.valid & !ingress.valid then
    channel.ahead := Count(channel.set);
    channel.timed := channel.ahead = 0
      & !issue.valid
      & !exists q : QueueIndex do queue[q].valid end
      & !LineQueued(channel.set, channel.tag)
      & EntriesFree() > 0
      & !exists k : Stage do BusyFor(channel.set, k) end;
    if channel.timed then
      channel.age := 0;
    end;
    ingress := channel;
    Empty(channel);
  end;

  readSlot := !readSlot;
end;

-- home node
ruleset opcode : Opcode; s : SetIndex; t : Tag; a : Agent do
  rule "home node offers request"
    !channel.valid
    & InFlight() < LOOKUP_LIMIT
  ==>
  begin
    channel.valid := true;
    channel.opcode := opcode;
    channel.set := s;
    channel.tag := t;
    channel.agent := a;
  end;
end;

-- probe network
rule "network returns probe credit"
  credits < CREDIT_LIMIT
==>
begin
  credits := credits + 1;
end;

ruleset e : EntryIndex; a : Agent do
  rule "agent acknowledges probe"
    biq[e].valid
    & biq[e].probe[a] = PROBE_SENT
    & Buffered() < ACK_BUFFER
  ==>
  begin
    biq[e].probe[a] := PROBE_BUFFERED;
  end;
end;

startstate
begin
  readSlot := false;
  Empty(channel);
  Empty(ingress);
  Empty(issue);
  for q : QueueIndex do
    Empty(queue[q]);
  end;
  for k : Stage do
    undefine stages[k];
    stages[k].valid := false;
  end;
  for s : SetIndex do
    undefine rows[s];
    rows[s].valid := false;
  end;
  for e : EntryIndex do
    undefine biq[e];
    biq[e].valid := false;
  end;
  reserved := 0;
  credits := 0;
end;

invariant "valid row has a sharer"
  forall s : SetIndex do
    rows[s].valid -> exists a : Agent do rows[s].presence[a] end
  end;

invariant "queued line is not in the array"
  forall e : EntryIndex do
    biq[e].valid -> !(rows[biq[e].set].valid & rows[biq[e].set].tag = biq[e].tag)
  end;

liveness "every request completes"
  Quiet();
