const
  AGENT_COUNT : 2;
  LINE_COUNT : 3;
  WAY_COUNT : 2;
  SECTOR_COUNT : 1;
  LOOKUP_LIMIT : 2;
  READ_LIMIT : 1;
  READ_DEPTH : 2;
  EVICT_LIMIT : 1;
  LINK_DEPTH : 4;
  DATA_DEPTH : 4;

  -- rules for the home node and the agents, each set false to show what it prevents
  RULE_FILL_IN_FLIGHT : true;
  RULE_READ_HELD : true;
  RULE_DATA_FIRST : true;
  RULE_DATA_BEFORE_REQUEST : true;
  RULE_EVICT_BEFORE_READ : true;
  RULE_ANSWERED_FILLS_FIRST : true;

type
  Agent : scalarset(AGENT_COUNT);
  Line : scalarset(LINE_COUNT);
  Way : scalarset(WAY_COUNT);
  Sector : 0..SECTOR_COUNT-1;
  MaskCode : 1..(1 << SECTOR_COUNT)-1;
  Mask : array [Sector] of boolean;
  Presence : array [Agent] of Mask;

  Opcode : enum { READ_SHARED, READ_UNIQUE, EVICTION };
  CacheState : enum { INVALID, SHARED, MODIFIED };

  WayEntry : record
    valid : boolean;
    line : Line;
    presence : Presence;
  end;

  QueueEntry : record
    valid : boolean;
    line : Line;
    presence : Presence;
    probe : array [Agent] of boolean;
    ack : array [Agent] of boolean;
  end;

  Lookup : record
    opcode : Opcode;
    agent : Agent;
    line : Line;
    sectors : Mask;
    others : Presence;
    snooped : boolean;
    snoopWait : array [Agent] of boolean;
  end;

  LookupIndex : 0..LOOKUP_LIMIT-1;
  LookupCount : 0..LOOKUP_LIMIT;

  ReadIndex : 0..READ_DEPTH-1;
  ReadCount : 0..READ_DEPTH;

  AgentRead : record
    unique : boolean;
    sectors : Mask;
  end;

  AgentLine : record
    state : array [Sector] of CacheState;
    -- a fresh copy holds the latest written value
    fresh : Mask;
    -- reads oldest first, of which the home node has forwarded the first readsForwarded
    reads : ReadCount;
    readsForwarded : ReadCount;
    read : array [ReadIndex] of AgentRead;
    evicting : boolean;
    evictSectors : Mask;
    evictQueued : boolean;
  end;

  ProbeStep : enum { PROBE_IDLE, PROBE_SENT, PROBE_WAIT_FILL, PROBE_ACKING };

  ProbeState : record
    step : ProbeStep;
    line : Line;
    sectors : Mask;
  end;

  LinkKind : enum { FILL, INVALIDATE, SHARE };

  LinkMessage : record
    kind : LinkKind;
    line : Line;
    sectors : Mask;
    unique : boolean;
    fresh : Mask;
  end;

  Link : record
    count : 0..LINK_DEPTH;
    slot : array [0..LINK_DEPTH-1] of LinkMessage;
  end;

  DataKind : enum { DATA, SNOOP_DONE };

  DataMessage : record
    kind : DataKind;
    line : Line;
    sectors : Mask;
    fresh : Mask;
  end;

  DataChannel : record
    count : 0..DATA_DEPTH;
    slot : array [0..DATA_DEPTH-1] of DataMessage;
  end;

var
  ways : array [Way] of WayEntry;
  biq : QueueEntry;
  lookups : array [LookupIndex] of Lookup;
  lookupCount : LookupCount;
  answeredCount : LookupCount;
  memoryFresh : array [Line] of Mask;
  agents : array [Agent] of array [Line] of AgentLine;
  probes : array [Agent] of ProbeState;
  acks : array [Agent] of boolean;
  links : array [Agent] of Link;
  channels : array [Agent] of DataChannel;

function InMask(code : MaskCode; s : Sector) : boolean;
begin
  return (code / (1 << s)) % 2 = 1;
end;

function MaskOf(code : MaskCode) : Mask;
var m : Mask;
begin
  for s : Sector do
    m[s] := InMask(code, s);
  end;
  return m;
end;

function Empty(m : Mask) : boolean;
begin
  for s : Sector do
    if m[s] then return false; end;
  end;
  return true;
end;

function NoSectors() : Mask;
var m : Mask;
begin
  for s : Sector do
    m[s] := false;
  end;
  return m;
end;

function Sharers(w : Way) : 0..AGENT_COUNT;
var n : 0..AGENT_COUNT;
begin
  n := 0;
  for a : Agent do
    if !Empty(ways[w].presence[a]) then n := n + 1; end;
  end;
  return n;
end;

function Reads(a : Agent) : 0..LINE_COUNT;
var n : 0..LINE_COUNT;
begin
  n := 0;
  for l : Line do
    if agents[a][l].reads > 0 then n := n + 1; end;
  end;
  return n;
end;

function Evictions(a : Agent) : 0..LINE_COUNT;
var n : 0..LINE_COUNT;
begin
  n := 0;
  for l : Line do
    if agents[a][l].evicting then n := n + 1; end;
  end;
  return n;
end;

function DataPending(a : Agent; l : Line) : boolean;
begin
  for i : 0..DATA_DEPTH-1 do
    if i < channels[a].count then
      if channels[a].slot[i].kind = DATA & channels[a].slot[i].line = l then return true; end;
    end;
  end;
  return false;
end;

-- channels
procedure PushLink(a : Agent; m : LinkMessage);
begin
  assert links[a].count < LINK_DEPTH "home node to agent channel overflow";
  links[a].slot[links[a].count] := m;
  links[a].count := links[a].count + 1;
end;

procedure PopLink(a : Agent);
begin
  for i : 0..LINK_DEPTH-2 do
    if i + 1 < links[a].count then
      links[a].slot[i] := links[a].slot[i + 1];
    end;
  end;
  links[a].count := links[a].count - 1;
  undefine links[a].slot[links[a].count];
end;

procedure PushData(a : Agent; m : DataMessage);
begin
  assert channels[a].count < DATA_DEPTH "agent to home node channel overflow";
  channels[a].slot[channels[a].count] := m;
  channels[a].count := channels[a].count + 1;
end;

procedure PopData(a : Agent);
begin
  for i : 0..DATA_DEPTH-2 do
    if i + 1 < channels[a].count then
      channels[a].slot[i] := channels[a].slot[i + 1];
    end;
  end;
  channels[a].count := channels[a].count - 1;
  undefine channels[a].slot[channels[a].count];
end;

procedure SendData(a : Agent; l : Line; sectors : Mask);
var m : DataMessage;
begin
  undefine m;
  m.kind := DATA;
  m.line := l;
  m.sectors := sectors;
  for s : Sector do
    if sectors[s] then
      m.fresh[s] := agents[a][l].fresh[s];
    else
      m.fresh[s] := false;
    end;
  end;
  PushData(a, m);
end;

procedure SendControl(a : Agent; kind : DataKind; l : Line);
var m : DataMessage;
begin
  undefine m;
  m.kind := kind;
  m.line := l;
  PushData(a, m);
end;

-- agent cache
procedure Invalidate(a : Agent; l : Line; s : Sector);
begin
  agents[a][l].state[s] := INVALID;
  undefine agents[a][l].fresh[s];
end;

procedure DropProbed(a : Agent);
var l : Line;
var dirty : Mask;
begin
  l := probes[a].line;
  dirty := NoSectors();
  for s : Sector do
    if probes[a].sectors[s] & agents[a][l].state[s] = MODIFIED then
      dirty[s] := true;
    end;
  end;
  if !Empty(dirty) then
    SendData(a, l, dirty);
  end;
  for s : Sector do
    if probes[a].sectors[s] then
      Invalidate(a, l, s);
    end;
  end;
  probes[a].step := PROBE_ACKING;
end;

-- an owner writes as soon as its fill lands, since a clean owner would check less
procedure Write(a : Agent; l : Line; s : Sector);
begin
  memoryFresh[l][s] := false;
  for b : Agent do
    for i : 0..DATA_DEPTH-1 do
      if i < channels[b].count then
        if channels[b].slot[i].kind = DATA & channels[b].slot[i].line = l & channels[b].slot[i].sectors[s] then
          channels[b].slot[i].fresh[s] := false;
        end;
      end;
    end;
    for i : 0..LINK_DEPTH-1 do
      if i < links[b].count then
        if links[b].slot[i].kind = FILL & links[b].slot[i].line = l & links[b].slot[i].sectors[s] then
          links[b].slot[i].fresh[s] := false;
        end;
      end;
    end;
    if b != a & agents[b][l].state[s] != INVALID then
      agents[b][l].fresh[s] := false;
    end;
  end;
end;

-- the home node's answer cannot change while the question is in flight, so it is taken in one step
function Answered(a : Agent; l : Line) : boolean;
begin
  for i : LookupIndex do
    if i < answeredCount then
      if lookups[i].opcode != EVICTION & lookups[i].agent = a & lookups[i].line = l then
        return true;
      end;
    end;
  end;
  for i : 0..LINK_DEPTH-1 do
    if i < links[a].count then
      if links[a].slot[i].kind = FILL & links[a].slot[i].line = l then return true; end;
    end;
  end;
  return false;
end;

function Held(a : Agent; l : Line) : boolean;
begin
  if agents[a][l].readsForwarded < agents[a][l].reads then return true; end;
  for i : LookupIndex do
    if i >= answeredCount & i < lookupCount then
      if lookups[i].opcode != EVICTION & lookups[i].agent = a & lookups[i].line = l then
        return true;
      end;
    end;
  end;
  return false;
end;

-- properties
function Holds(a : Agent; l : Line; s : Sector) : boolean;
begin
  return agents[a][l].state[s] != INVALID;
end;

function Tracked(a : Agent; l : Line; s : Sector) : boolean;
begin
  for w : Way do
    if ways[w].valid then
      if ways[w].line = l & ways[w].presence[a][s] then return true; end;
    end;
  end;
  if biq.valid then
    if biq.line = l & biq.ack[a] then return true; end;
  end;
  for i : LookupIndex do
    if i < answeredCount then
      if lookups[i].opcode = READ_UNIQUE & lookups[i].line = l & lookups[i].others[a][s] then
        if !lookups[i].snooped | lookups[i].snoopWait[a] then return true; end;
      end;
    end;
  end;
  return false;
end;

-- every sector of an answered read or of a fill in flight
function IncomingTracked() : boolean;
begin
  for i : LookupIndex do
    if i < answeredCount then
      if lookups[i].opcode != EVICTION then
        for s : Sector do
          if lookups[i].sectors[s] & !Tracked(lookups[i].agent, lookups[i].line, s) then return false; end;
        end;
      end;
    end;
  end;
  for a : Agent do
    for i : 0..LINK_DEPTH-1 do
      if i < links[a].count then
        if links[a].slot[i].kind = FILL then
          for s : Sector do
            if links[a].slot[i].sectors[s] & !Tracked(a, links[a].slot[i].line, s) then return false; end;
          end;
        end;
      end;
    end;
  end;
  return true;
end;

function FreshCopy(l : Line; s : Sector) : boolean;
begin
  if memoryFresh[l][s] then return true; end;
  for a : Agent do
    if agents[a][l].state[s] = MODIFIED then
      if agents[a][l].fresh[s] then return true; end;
    end;
    for i : 0..DATA_DEPTH-1 do
      if i < channels[a].count then
        if channels[a].slot[i].kind = DATA & channels[a].slot[i].line = l & channels[a].slot[i].sectors[s] then
          if channels[a].slot[i].fresh[s] then return true; end;
        end;
      end;
    end;
  end;
  return false;
end;

function Quiet() : boolean;
begin
  if lookupCount != 0 | biq.valid then return false; end;
  for a : Agent do
    if links[a].count != 0 | channels[a].count != 0 | acks[a] | probes[a].step != PROBE_IDLE then
      return false;
    end;
    for l : Line do
      if agents[a][l].reads > 0 | agents[a][l].evicting then return false; end;
    end;
  end;
  return true;
end;

-- slice
function HeldBySlice() : boolean;
var l : Line;
begin
  l := lookups[answeredCount].line;
  if biq.valid then
    if biq.line = l then return true; end;
    if lookups[answeredCount].opcode != EVICTION then return true; end;
  end;
  return false;
end;

function HitWay(l : Line; w : Way) : boolean;
begin
  return ways[w].valid & ways[w].line = l;
end;

function Hit(l : Line) : boolean;
begin
  return exists w : Way do HitWay(l, w) end;
end;

-- a miss may take any way tied for fewest sharers, which covers every position of the rotating pointer
function VictimChoice(w : Way) : boolean;
begin
  if exists v : Way do !ways[v].valid end then
    return !ways[w].valid;
  end;
  return forall v : Way do Sharers(w) <= Sharers(v) end;
end;

-- the home node samples each response at E6 without backpressure, so a lookup and its response are one step
ruleset w : Way do
  rule "slice read hit"
    answeredCount < lookupCount
    & lookups[answeredCount].opcode != EVICTION
    & !HeldBySlice()
    & HitWay(lookups[answeredCount].line, w)
  ==>
  var r : Lookup;
  begin
    r := lookups[answeredCount];
    for b : Agent do
      for s : Sector do
        r.others[b][s] := b != r.agent & r.sectors[s] & ways[w].presence[b][s];
        if r.sectors[s] then
          if b = r.agent then
            ways[w].presence[b][s] := true;
          elsif r.opcode = READ_UNIQUE then
            ways[w].presence[b][s] := false;
          end;
        end;
      end;
    end;
    r.snooped := false;
    lookups[answeredCount] := r;
    answeredCount := answeredCount + 1;
  end;

  rule "slice read miss"
    answeredCount < lookupCount
    & lookups[answeredCount].opcode != EVICTION
    & !HeldBySlice()
    & !Hit(lookups[answeredCount].line)
    & VictimChoice(w)
  ==>
  var r : Lookup;
  begin
    r := lookups[answeredCount];
    if ways[w].valid then
      assert Sharers(w) > 0 "valid entry without sharers";
      biq.valid := true;
      biq.line := ways[w].line;
      biq.presence := ways[w].presence;
      for b : Agent do
        biq.ack[b] := !Empty(ways[w].presence[b]);
        biq.probe[b] := biq.ack[b];
      end;
    end;
    ways[w].valid := true;
    ways[w].line := r.line;
    for b : Agent do
      for s : Sector do
        ways[w].presence[b][s] := b = r.agent & r.sectors[s];
        r.others[b][s] := false;
      end;
    end;
    r.snooped := false;
    lookups[answeredCount] := r;
    answeredCount := answeredCount + 1;
  end;

  rule "slice eviction notice"
    answeredCount < lookupCount
    & lookups[answeredCount].opcode = EVICTION
    & !HeldBySlice()
    & (HitWay(lookups[answeredCount].line, w) | !Hit(lookups[answeredCount].line))
  ==>
  var r : Lookup;
  begin
    r := lookups[answeredCount];
    if HitWay(r.line, w) then
      for s : Sector do
        if r.sectors[s] then
          ways[w].presence[r.agent][s] := false;
        end;
      end;
      if Sharers(w) = 0 then
        undefine ways[w];
        ways[w].valid := false;
      end;
    end;
    answeredCount := answeredCount + 1;
  end;
end;

ruleset b : Agent do
  rule "slice sends probe"
    biq.valid & biq.probe[b]
  ==>
  begin
    if probes[b].step != PROBE_IDLE then
      error "probe while the agent handles another";
    end;
    probes[b].step := PROBE_SENT;
    probes[b].line := biq.line;
    probes[b].sectors := biq.presence[b];
    biq.probe[b] := false;
  end;

  rule "slice takes acknowledgment"
    acks[b]
  ==>
  begin
    if !biq.valid then
      error "acknowledgment for a free entry";
    end;
    if !biq.ack[b] | biq.probe[b] then
      error "acknowledgment from an agent not probed";
    end;
    acks[b] := false;
    biq.ack[b] := false;
    if forall c : Agent do !biq.ack[c] end then
      undefine biq;
      biq.valid := false;
    end;
  end;
end;

-- home node
procedure PopLookup(i : LookupIndex);
begin
  for k : LookupIndex do
    if k >= i & k + 1 < lookupCount then
      lookups[k] := lookups[k + 1];
    end;
  end;
  lookupCount := lookupCount - 1;
  answeredCount := answeredCount - 1;
  undefine lookups[lookupCount];
end;

procedure AddLookup(op : Opcode; a : Agent; l : Line; sectors : Mask);
begin
  undefine lookups[lookupCount];
  lookups[lookupCount].opcode := op;
  lookups[lookupCount].agent := a;
  lookups[lookupCount].line := l;
  lookups[lookupCount].sectors := sectors;
  lookupCount := lookupCount + 1;
end;

procedure SendFill(r : Lookup);
var m : LinkMessage;
begin
  undefine m;
  m.kind := FILL;
  m.line := r.line;
  m.sectors := r.sectors;
  m.unique := r.opcode = READ_UNIQUE;
  for s : Sector do
    if r.sectors[s] then
      assert memoryFresh[r.line][s] "fill from memory while an agent holds newer data";
      m.fresh[s] := memoryFresh[r.line][s];
    else
      m.fresh[s] := false;
    end;
  end;
  PushLink(r.agent, m);
end;

-- requests of one agent may be forwarded in any order, except two reads of one line
ruleset a : Agent; l : Line do
  rule "home node forwards read"
    agents[a][l].readsForwarded < agents[a][l].reads
    & lookupCount < LOOKUP_LIMIT
  ==>
  var r : AgentRead;
  begin
    r := agents[a][l].read[agents[a][l].readsForwarded];
    if r.unique then
      AddLookup(READ_UNIQUE, a, l, r.sectors);
    else
      AddLookup(READ_SHARED, a, l, r.sectors);
    end;
    agents[a][l].readsForwarded := agents[a][l].readsForwarded + 1;
  end;

  rule "home node forwards eviction notice"
    agents[a][l].evictQueued
    & lookupCount < LOOKUP_LIMIT
  ==>
  begin
    AddLookup(EVICTION, a, l, agents[a][l].evictSectors);
    agents[a][l].evictQueued := false;
  end;
end;

-- lookups of one line complete in order, lookups of different lines in any order
function FirstOfLine(i : LookupIndex) : boolean;
begin
  for k : LookupIndex do
    if k < i then
      if lookups[k].line = lookups[i].line then return false; end;
    end;
  end;
  return true;
end;

ruleset i : LookupIndex do
  rule "home node completes lookup"
    i < answeredCount
    & FirstOfLine(i)
    & (lookups[i].opcode = EVICTION
       | !lookups[i].snooped
       | forall b : Agent do !lookups[i].snoopWait[b] end)
  ==>
  var r : Lookup;
  var m : LinkMessage;
  var snoops : boolean;
  begin
    r := lookups[i];
    if r.opcode = EVICTION then
      agents[r.agent][r.line].evicting := false;
      undefine agents[r.agent][r.line].evictSectors;
      PopLookup(i);
    elsif r.snooped then
      SendFill(r);
      PopLookup(i);
    else
      snoops := false;
      for b : Agent do
        lookups[i].snoopWait[b] := !Empty(r.others[b]);
        if !Empty(r.others[b]) then
          snoops := true;
          undefine m;
          if r.opcode = READ_UNIQUE then
            m.kind := INVALIDATE;
          else
            m.kind := SHARE;
          end;
          m.line := r.line;
          m.sectors := r.others[b];
          PushLink(b, m);
        end;
      end;
      lookups[i].snooped := true;
      if !snoops then
        SendFill(r);
        PopLookup(i);
      end;
    end;
  end;
end;

function SnoopedBy(i : LookupIndex; a : Agent; l : Line) : boolean;
begin
  if i >= answeredCount then return false; end;
  if lookups[i].opcode = EVICTION | lookups[i].line != l then return false; end;
  if !lookups[i].snooped then return false; end;
  return lookups[i].snoopWait[a];
end;

ruleset a : Agent do
  rule "home node takes agent message"
    channels[a].count > 0
  ==>
  var d : DataMessage;
  var m : LinkMessage;
  begin
    d := channels[a].slot[0];
    switch d.kind
    case DATA:
      for s : Sector do
        if d.sectors[s] then
          memoryFresh[d.line][s] := d.fresh[s];
        end;
      end;
    case SNOOP_DONE:
      if !exists i : LookupIndex do SnoopedBy(i, a, d.line) end then
        error "snoop response without a snoop";
      end;
      for i : LookupIndex do
        if SnoopedBy(i, a, d.line) then
          lookups[i].snoopWait[a] := false;
        end;
      end;
    end;
    PopData(a);
  end;
end;

-- agents
procedure AddRead(a : Agent; l : Line; unique : boolean; code : MaskCode);
var n : ReadCount;
begin
  n := agents[a][l].reads;
  agents[a][l].read[n].unique := unique;
  agents[a][l].read[n].sectors := MaskOf(code);
  agents[a][l].reads := n + 1;
end;

ruleset a : Agent; l : Line; unique : boolean; code : MaskCode do
  rule "agent reads"
    agents[a][l].reads = 0
    & Reads(a) < READ_LIMIT
    & (!RULE_EVICT_BEFORE_READ | !agents[a][l].evicting)
    & forall s : Sector do
        !InMask(code, s)
        | (unique & agents[a][l].state[s] != MODIFIED)
        | (!unique & agents[a][l].state[s] = INVALID)
      end
    & (!RULE_DATA_BEFORE_REQUEST | !DataPending(a, l))
  ==>
  begin
    AddRead(a, l, unique, code);
  end;
end;

-- with one sector per line, a read unique behind a read shared stands in for a read of another sector.
-- it is sent only while the first read is answered but not filled and the line is queued, where fill
-- in flight meets read held in the slice, to keep the run within its time limit
ruleset a : Agent; l : Line; code : MaskCode do
  rule "agent reads unique behind its read shared"
    agents[a][l].reads = 1
    & !agents[a][l].read[0].unique
    & agents[a][l].read[0].sectors = MaskOf(code)
    & biq.valid & biq.line = l
    & Answered(a, l)
    & !(probes[a].step = PROBE_WAIT_FILL & probes[a].line = l)
    & (!RULE_DATA_BEFORE_REQUEST | !DataPending(a, l))
  ==>
  begin
    AddRead(a, l, true, code);
  end;
end;

ruleset a : Agent; l : Line; s : Sector do
  rule "agent writes back"
    agents[a][l].state[s] = MODIFIED
    & channels[a].count < DATA_DEPTH - 2
    & !DataPending(a, l)
  ==>
  var m : Mask;
  begin
    m := NoSectors();
    m[s] := true;
    SendData(a, l, m);
    agents[a][l].state[s] := SHARED;
  end;

  rule "agent evicts"
    agents[a][l].state[s] = SHARED
    & agents[a][l].reads = 0
    & !agents[a][l].evicting
    & (!RULE_DATA_BEFORE_REQUEST | !DataPending(a, l))
    & Evictions(a) < EVICT_LIMIT
  ==>
  begin
    Invalidate(a, l, s);
    agents[a][l].evicting := true;
    agents[a][l].evictSectors := NoSectors();
    agents[a][l].evictSectors[s] := true;
    agents[a][l].evictQueued := true;
  end;
end;

ruleset a : Agent do
  rule "agent takes home node message"
    links[a].count > 0
  ==>
  var m : LinkMessage;
  var l : Line;
  var dirty : Mask;
  begin
    m := links[a].slot[0];
    l := m.line;
    PopLink(a);
    switch m.kind
    case FILL:
      if agents[a][l].readsForwarded = 0 then
        error "fill without a read";
      end;
      if agents[a][l].read[0].sectors != m.sectors | agents[a][l].read[0].unique != m.unique then
        error "fill does not match the read";
      end;
      for s : Sector do
        if m.sectors[s] then
          assert m.fresh[s] "read returned stale data";
          agents[a][l].fresh[s] := true;
          if m.unique then
            agents[a][l].state[s] := MODIFIED;
            Write(a, l, s);
          else
            agents[a][l].state[s] := SHARED;
          end;
        end;
      end;
      for k : ReadIndex do
        if k + 1 < agents[a][l].reads then
          agents[a][l].read[k] := agents[a][l].read[k + 1];
        end;
      end;
      agents[a][l].reads := agents[a][l].reads - 1;
      agents[a][l].readsForwarded := agents[a][l].readsForwarded - 1;
      undefine agents[a][l].read[agents[a][l].reads];
      if probes[a].step = PROBE_WAIT_FILL & probes[a].line = l then
        if agents[a][l].reads = 0 | (RULE_READ_HELD & !Answered(a, l)) then
          DropProbed(a);
        end;
      end;
    case INVALIDATE, SHARE:
      dirty := NoSectors();
      for s : Sector do
        if m.sectors[s] & agents[a][l].state[s] = MODIFIED then
          dirty[s] := true;
        end;
      end;
      if !Empty(dirty) then
        SendData(a, l, dirty);
      end;
      for s : Sector do
        if m.sectors[s] then
          if m.kind = INVALIDATE then
            Invalidate(a, l, s);
          elsif agents[a][l].state[s] = MODIFIED then
            agents[a][l].state[s] := SHARED;
          end;
        end;
      end;
      SendControl(a, SNOOP_DONE, l);
    end;
  end;

  rule "agent takes probe"
    probes[a].step = PROBE_SENT
  ==>
  var l : Line;
  begin
    l := probes[a].line;
    if agents[a][l].reads = 0 | !RULE_FILL_IN_FLIGHT then
      DropProbed(a);
    elsif RULE_READ_HELD & !Answered(a, l) then
      DropProbed(a);
    elsif RULE_READ_HELD & !RULE_ANSWERED_FILLS_FIRST & Held(a, l) then
      DropProbed(a);
    else
      probes[a].step := PROBE_WAIT_FILL;
    end;
  end;

  rule "agent acknowledges probe"
    probes[a].step = PROBE_ACKING
    & !acks[a]
    & (!RULE_DATA_FIRST | !DataPending(a, probes[a].line))
  ==>
  begin
    acks[a] := true;
    undefine probes[a];
    probes[a].step := PROBE_IDLE;
  end;
end;

startstate
begin
  for w : Way do
    undefine ways[w];
    ways[w].valid := false;
  end;
  undefine biq;
  biq.valid := false;
  undefine lookups;
  lookupCount := 0;
  answeredCount := 0;
  for l : Line do
    for s : Sector do
      memoryFresh[l][s] := true;
    end;
  end;
  undefine agents;
  for a : Agent do
    for l : Line do
      for s : Sector do
        agents[a][l].state[s] := INVALID;
      end;
      agents[a][l].reads := 0;
      agents[a][l].readsForwarded := 0;
      agents[a][l].evicting := false;
      agents[a][l].evictQueued := false;
    end;
    undefine probes[a];
    probes[a].step := PROBE_IDLE;
    acks[a] := false;
    undefine links[a];
    links[a].count := 0;
    undefine channels[a];
    channels[a].count := 0;
  end;
end;

invariant "held or incoming sector is tracked"
  IncomingTracked()
  & forall a : Agent do forall l : Line do forall s : Sector do
      Holds(a, l, s) -> Tracked(a, l, s)
    end end end;

invariant "single writer"
  forall l : Line do forall s : Sector do forall a : Agent do
    agents[a][l].state[s] = MODIFIED
    -> forall b : Agent do b = a | agents[b][l].state[s] = INVALID end
  end end end;

invariant "modified data kept"
  forall l : Line do forall s : Sector do
    FreshCopy(l, s)
  end end;

invariant "valid entry has a sharer"
  forall w : Way do
    ways[w].valid -> Sharers(w) > 0
  end;

liveness "every request completes"
  Quiet();
