-- =============================================================================
-- mcc_bank_cycle.m    Cycle model of the bank pipeline, edges 4 to 8
-- =============================================================================

-- One rule firing is one clock edge. Registers and SRAMs are read with their
-- values before the edge and written after it. The model holds one set of
-- two ways. Lines 0 and 1 belong to the slot that is released, line 2 to
-- another slot. Every line's data is its own number.

const
  LINES        : 3;
  WAYS         : 2;
  FILL_ENTRIES : 1;
  MISS_DEPTH   : 2;
  RELEASED     : 0;

  -- Walk write of the set three cycles after its read
  WALK_WRITE   : 3;

type
  Line      : 0 .. LINES - 1;
  Way       : 0 .. WAYS - 1;
  Entry     : 0 .. FILL_ENTRIES - 1;
  MissIndex : 0 .. MISS_DEPTH - 1;
  MissCount : 0 .. MISS_DEPTH;
  WalkStep  : 0 .. WALK_WRITE + 1;

  Kind       : enum { Lookup, Replay, WalkRead, WalkWrite };
  Source     : enum { FromSram, FromFill, ToMissQueue };
  EntryState : enum { EntryFree, EntryReserved, EntryBusy };
  MissState  : enum { MissFree, WaitFill, WaitEntry, Pulsed };

  TagWay : record
    valid : boolean;
    line  : Line;
  end;

  -- Access in the pipeline. Fields are filled in as it passes the edges.
  Access : record
    valid   : boolean;
    kind    : Kind;
    line    : Line;
    index   : MissIndex;
    reserve : boolean;
    install : boolean;
    take    : boolean;
    entry   : Entry;
    way     : Way;
    tagRead : array [Way] of TagWay;
    found   : array [Way] of boolean;
    source  : Source;
    data    : Line;
  end;

  FillEntry : record
    state     : EntryState;
    line      : Line;
    filled    : boolean;
    data      : Line;
    noInstall : boolean;
    installed : boolean;
    victim    : Way;
    owner     : MissIndex;
  end;

  MissEntry : record
    state : MissState;
    line  : Line;
    entry : Entry;
  end;

var
  -- SRAMs of the single set
  tags : array [Way] of TagWay;
  data : array [Way] of Line;

  -- Stage registers after edges 4 to 7
  s4 : Access;
  s5 : Access;
  s6 : Access;
  s7 : Access;

  -- Fill buffer and miss queue
  fill         : array [Entry] of FillEntry;
  miss         : array [MissIndex] of MissEntry;
  noEntry      : array [MissCount] of MissIndex;
  noEntryCount : MissCount;

  -- Replay queue in the arbiter
  replay      : array [MissCount] of MissIndex;
  replayCount : MissCount;

  -- Release of slot RELEASED
  relActive : boolean;
  walkStep  : WalkStep;
  walkDone  : boolean;
  walkFound : array [Way] of boolean;

-- =============================================================================
-- Common functions
-- =============================================================================

function SlotOf(l : Line) : 0 .. 1;
begin
  return l = LINES - 1 ? 1 : 0;
end;

procedure Empty(var a : Access);
begin
  undefine a;
  a.valid := false;
end;

procedure FreeMiss(m : MissIndex);
begin
  undefine miss[m];
  miss[m].state := MissFree;
end;

procedure PushReplay(m : MissIndex);
begin
  if replayCount = MISS_DEPTH then
    error "replay queue overflow";
  end;
  replay[replayCount] := m;
  replayCount := replayCount + 1;
end;

procedure PopReplay();
begin
  for k : MissCount do
    if k + 1 < replayCount then
      replay[k] := replay[k + 1];
    end;
  end;
  replayCount := replayCount - 1;
  undefine replay[replayCount];
end;

procedure PopNoEntry();
begin
  for k : MissCount do
    if k + 1 < noEntryCount then
      noEntry[k] := noEntry[k + 1];
    end;
  end;
  noEntryCount := noEntryCount - 1;
  undefine noEntry[noEntryCount];
end;

-- The data register keeps its line after the entry is freed
procedure ClearEntry(e : Entry);
begin
  undefine fill[e].line;
  undefine fill[e].filled;
  undefine fill[e].noInstall;
  undefine fill[e].installed;
  undefine fill[e].victim;
  undefine fill[e].owner;
end;

-- A freed entry goes to the oldest waiter without one, whose replay is pulsed
procedure ReleaseEntry(e : Entry);
var m : MissIndex;
begin
  ClearEntry(e);
  if noEntryCount > 0 then
    m := noEntry[0];
    PopNoEntry();
    fill[e].state := EntryReserved;
    fill[e].owner := m;
    miss[m].state := Pulsed;
    PushReplay(m);
  else
    fill[e].state := EntryFree;
  end;
end;

procedure PassReservation(m : MissIndex);
begin
  for e : Entry do
    if fill[e].state = EntryReserved & fill[e].owner = m then
      ReleaseEntry(e);
    end;
  end;
end;

function WaitsOn(k : MissIndex; e : Entry) : boolean;
begin
  return (miss[k].state = WaitFill | miss[k].state = Pulsed)
         & !isundefined(miss[k].entry) & miss[k].entry = e;
end;

function FreeMissCount() : MissCount;
var n : MissCount;
begin
  n := 0;
  for k : MissIndex do
    if miss[k].state = MissFree then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Lookups granted but not yet at edge 6, each of which may need a slot
function LookupsInFlight() : MissCount;
var n : MissCount;
begin
  n := 0;
  if s4.valid & s4.kind = Lookup & !s4.reserve then n := n + 1; end;
  if s5.valid & s5.kind = Lookup & !s5.reserve then n := n + 1; end;
  return n;
end;

-- =============================================================================
-- Edge 6: way select, fill-buffer match and miss-queue update
-- =============================================================================

-- Outcome of the access in s5, taken from the state before the edge
procedure Decide(var a : Access; victimChoice : Way);
var hits : 0 .. WAYS;
begin
  if a.kind = WalkRead then
    for w : Way do
      a.found[w] := a.tagRead[w].valid & SlotOf(a.tagRead[w].line) = RELEASED;
    end;
    return;
  end;
  if a.kind != Lookup then
    return;
  end;

  -- tag hit
  hits := 0;
  for w : Way do
    if a.tagRead[w].valid & a.tagRead[w].line = a.line then
      hits := hits + 1;
      a.way := w;
      a.source := FromSram;
    end;
  end;
  if hits > 1 then
    error "two ways hold one line";
  end;
  if hits = 1 then
    return;
  end;
  undefine a.way;

  -- fill-buffer entry of the line
  for e : Entry do
    if fill[e].state = EntryBusy & fill[e].line = a.line then
      a.entry := e;
      a.take := false;
      if fill[e].filled then
        a.source := FromFill;
      else
        a.source := ToMissQueue;
      end;
      return;
    end;
  end;

  -- miss, the victim is an invalid way if the set has one
  a.source := ToMissQueue;
  a.way := victimChoice;
  for w : Way do
    if !a.tagRead[WAYS - 1 - w].valid then
      a.way := WAYS - 1 - w;
    end;
  end;

  -- a free entry, or the reserved one for a replayed waiter
  a.take := false;
  for e : Entry do
    if !a.take
       & ((!a.reserve & fill[e].state = EntryFree)
          | (a.reserve & fill[e].state = EntryReserved & fill[e].owner = a.index)) then
      a.entry := e;
      a.take := true;
    end;
  end;
  if !a.take & a.reserve then
    error "replayed waiter finds no reserved entry";
  end;
end;

-- Miss-queue and fill-buffer writes of the access leaving edge 6
procedure Enqueue(var a : Access);
var slot : MissIndex;
var placed : boolean;
var e : Entry;
begin
  if a.kind != Lookup | a.source != ToMissQueue then
    if a.kind = Lookup & a.reserve then
      PassReservation(a.index);
    end;
    return;
  end;

  -- miss-queue entry of the request
  if a.reserve then
    slot := a.index;
  else
    placed := false;
    for k : MissIndex do
      if !placed & miss[k].state = MissFree then
        slot := k;
        placed := true;
      end;
    end;
    if !placed then
      error "lookup reached a full miss queue";
    end;
  end;
  miss[slot].line := a.line;

  -- merge with the entry of the line
  if !isundefined(a.entry) & !a.take then
    miss[slot].state := WaitFill;
    miss[slot].entry := a.entry;
    if a.reserve then
      PassReservation(slot);
    end;
    return;
  end;

  -- An entry freed at edge 8 of this same edge goes to this miss. Otherwise
  -- the miss waits for another entry to free, which may never happen.
  for e2 : Entry do
    if !a.take & !a.reserve & fill[e2].state = EntryFree then
      a.entry := e2;
      a.take := true;
    end;
  end;

  -- entry chosen before the edge
  if a.take then
    e := a.entry;
    ClearEntry(e);
    fill[e].state := EntryBusy;
    fill[e].line := a.line;
    fill[e].filled := false;
    fill[e].noInstall := relActive & SlotOf(a.line) = RELEASED;
    fill[e].installed := false;
    fill[e].victim := a.way;
    miss[slot].state := WaitFill;
    miss[slot].entry := e;
  else
    miss[slot].state := WaitEntry;
    noEntry[noEntryCount] := slot;
    noEntryCount := noEntryCount + 1;
  end;
end;

-- =============================================================================
-- Clock edge
-- =============================================================================

-- grant: 0 none, 1 replay-queue head, 2 + l lookup of line l
-- fillEntry: FILL_ENTRIES for none
ruleset grant : 0 .. LINES + 1; fillEntry : 0 .. FILL_ENTRIES;
        victimChoice : Way; startRelease : boolean do
  rule "clock edge"
    -- walk steps take their cycles
    ((relActive & !walkDone & (walkStep = 0 | walkStep = WALK_WRITE)) -> grant = 0)
    & (grant = 1 -> replayCount > 0)
    & (grant >= 2 -> (FreeMissCount() > LookupsInFlight()
                      & !(relActive & SlotOf(grant - 2) = RELEASED)))
    & (fillEntry < FILL_ENTRIES ->
         (fill[fillEntry].state = EntryBusy & !fill[fillEntry].filled))
    & (startRelease -> !relActive)
    & (victimChoice = 0 | (s5.valid & s5.kind = Lookup))
  ==>
  var next5 : Access;
  var next6 : Access;
  var next7 : Access;
  var e : Entry;
  var m : MissIndex;
  var pulsed : boolean;
  var queued : MissCount;
  begin
    queued := replayCount;

    -- edge 6: outcome from the tags read at edge 5 and the fill buffer
    next6 := s5;
    if s5.valid then
      Decide(next6, victimChoice);
    end;

    -- edge 8: line register
    if s7.valid & (s7.kind = Lookup | s7.kind = Replay) & s7.source != ToMissQueue then
      if s7.source = FromFill then
        s7.data := fill[s7.entry].data;
      end;
      if s7.data != s7.line then
        error "access returned the wrong line";
      end;
      if s7.reserve then
        FreeMiss(s7.index);
      end;
      if s7.kind = Replay then
        e := s7.entry;
        FreeMiss(s7.index);
        if forall k : MissIndex do !WaitsOn(k, e) end then
          ReleaseEntry(e);
        end;
      end;
    end;

    -- edge 7: data SRAMs
    next7 := s6;
    if s6.valid & s6.kind = Replay & s6.install then
      data[s6.way] := fill[s6.entry].data;
    elsif s6.valid & s6.kind = Lookup & s6.source = FromSram then
      next7.data := data[s6.way];
    end;

    -- edge 5: tag SRAMs
    next5 := s4;
    if s4.valid then
      switch s4.kind
      case Lookup, WalkRead:
        for w : Way do
          next5.tagRead[w] := tags[w];
        end;
      case WalkWrite:
        for w : Way do
          if walkFound[w] then
            undefine tags[w];
            tags[w].valid := false;
          end;
        end;
        walkDone := true;
        undefine walkStep;
        undefine walkFound;
      case Replay:
        e := s4.entry;
        next5.install := !fill[e].installed & !fill[e].noInstall;
        fill[e].installed := true;
        if next5.install then
          next5.way := fill[e].victim;
          tags[fill[e].victim].valid := true;
          tags[fill[e].victim].line := fill[e].line;
        end;
      end;
    end;

    -- edge 6 writes, after the edge-5 and edge-8 reads of the old state
    if s5.valid & s5.kind = WalkRead then
      for w : Way do
        walkFound[w] := next6.found[w];
      end;
    end;
    if s5.valid then
      Enqueue(next6);
    end;

    -- edge 4: grant input register
    Empty(s4);
    if relActive & !walkDone & walkStep = 0 then
      s4.valid := true;
      s4.kind := WalkRead;
    elsif relActive & !walkDone & walkStep = WALK_WRITE then
      s4.valid := true;
      s4.kind := WalkWrite;
    elsif grant = 1 then
      m := replay[0];
      PopReplay();
      queued := queued - 1;
      if miss[m].state != Pulsed then
        error "replay granted for a miss-queue entry that expects none";
      end;
      s4.valid := true;
      s4.index := m;
      s4.line := miss[m].line;
      if isundefined(miss[m].entry) then
        s4.kind := Lookup;
        s4.reserve := true;
      else
        s4.kind := Replay;
        s4.reserve := false;
        s4.source := FromFill;
        s4.entry := miss[m].entry;
        if fill[s4.entry].state != EntryBusy | !fill[s4.entry].filled then
          error "replay of an entry that holds no line";
        end;
      end;
    elsif grant >= 2 then
      s4.valid := true;
      s4.kind := Lookup;
      s4.line := grant - 2;
      s4.reserve := false;
    end;
    s5 := next5;
    s6 := next6;
    s7 := next7;

    -- walk cycle count, held after the write until it has been done
    if relActive & !walkDone & walkStep <= WALK_WRITE then
      walkStep := walkStep + 1;
    end;

    -- One replay pulse per cycle. A reservation made at this edge has taken it.
    pulsed := replayCount > queued;
    for k : MissIndex do
      if !pulsed & miss[k].state = WaitFill & fill[miss[k].entry].filled then
        miss[k].state := Pulsed;
        PushReplay(k);
        pulsed := true;
      end;
    end;

    -- fill bus
    if fillEntry < FILL_ENTRIES then
      fill[fillEntry].filled := true;
      fill[fillEntry].data := fill[fillEntry].line;
    end;

    -- release start
    if startRelease then
      relActive := true;
      walkStep := 0;
      walkDone := false;
      for k : Entry do
        if fill[k].state = EntryBusy & SlotOf(fill[k].line) = RELEASED then
          fill[k].noInstall := true;
        end;
      end;
    end;
  end;
end;

rule "release ends"
  relActive & walkDone
  & forall k : MissIndex do miss[k].state = MissFree | SlotOf(miss[k].line) != RELEASED end
  & forall e : Entry do fill[e].state != EntryBusy | SlotOf(fill[e].line) != RELEASED end
==>
begin
  for w : Way do
    if tags[w].valid & SlotOf(tags[w].line) = RELEASED then
      error "line of the released slot is valid after the release";
    end;
  end;
  relActive := false;
  undefine walkDone;
  undefine walkStep;
  undefine walkFound;
end;

startstate "tags cleared"
begin
  for w : Way do
    undefine tags[w];
    tags[w].valid := false;
    undefine data[w];
  end;
  Empty(s4);
  Empty(s5);
  Empty(s6);
  Empty(s7);
  for e : Entry do
    undefine fill[e];
    fill[e].state := EntryFree;
  end;
  for k : MissIndex do
    FreeMiss(k);
  end;
  undefine noEntry;
  noEntryCount := 0;
  undefine replay;
  replayCount := 0;
  relActive := false;
  undefine walkStep;
  undefine walkDone;
  undefine walkFound;
end;

-- =============================================================================
-- Invariants
-- =============================================================================

-- Between the tag write at edge 5 and the data write at edge 7 of an install
-- the tag is ahead of the data.
function InstallPending(w : Way) : boolean;
begin
  return (s5.valid & s5.kind = Replay & s5.install & s5.way = w)
       | (s6.valid & s6.kind = Replay & s6.install & s6.way = w);
end;

invariant "every valid tag points at its line's data"
  forall w : Way do
    (tags[w].valid & !InstallPending(w)) -> data[w] = tags[w].line
  end;

invariant "one entry per line"
  forall e1 : Entry do forall e2 : Entry do
    (e1 != e2 & fill[e1].state = EntryBusy & fill[e2].state = EntryBusy)
      -> fill[e1].line != fill[e2].line
  end end;

invariant "no waiter without an entry while one is free"
  noEntryCount > 0 -> forall e : Entry do fill[e].state != EntryFree end;

liveness "every waiting request can be answered"
  forall k : MissIndex do miss[k].state = MissFree end;
