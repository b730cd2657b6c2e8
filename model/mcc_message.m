-- =============================================================================
-- mcc_message.m    Message-level model of fetch, miss and replay
-- =============================================================================

-- The model holds one bank with one set, and every line belongs to one slot.
-- Grants are taken by the bank in the step that makes them, and the release
-- walk is one step, because the cycle model covers the pipeline below them.

const
  PIPES        : 2;
  REQUESTS     : 2;
  LINES        : 3;
  WAYS         : 1;
  FILL_ENTRIES : 2;
  MISS_DEPTH   : 4;

  -- Ready falls while the miss queue has this many free entries or fewer,
  -- standing for the lookups in flight between ready and the miss queue.
  READY_MARGIN : 1;

  -- Rules that gave counterexamples. True restores the first written rule,
  -- and false checks the rule that the specification adopted.
  ERROR_ENTRY_SERVES_LOOKUP      : false;
  PROGRESS_STORED_DURING_RELEASE : false;

type
  Pipe       : scalarset(PIPES);
  Line       : scalarset(LINES);
  Entry      : scalarset(FILL_ENTRIES);
  MissIndex  : scalarset(MISS_DEPTH);
  Way        : 0 .. WAYS - 1;
  Request    : 0 .. REQUESTS - 1;
  QueueCount : 0 .. REQUESTS;
  MissCount  : 0 .. MISS_DEPTH;

  -- A line holds a picture version, or BAD for data from an error response
  Data : 0 .. 2;

  RequestState : enum { Idle, Queued, Passed };
  EntryState   : enum { EntryFree, EntryReserved, EntryBusy };
  ReadState    : enum { ReadToSend, ReadSent, ReadDone };
  MissState    : enum { MissFree, WaitFill, WaitEntry, ReplayFill, ReplayLookup };

  PipeRequest : record
    state       : RequestState;
    line        : Line;
    expect      : Data;
  end;

  TagWay : record
    valid : boolean;
    line  : Line;
    data  : Data;
  end;

  FillEntry : record
    state     : EntryState;
    line      : Line;
    read      : ReadState;
    data      : Data;
    failed    : boolean;
    noInstall : boolean;
    installed : boolean;
    victim    : Way;
    owner     : MissIndex;
  end;

  MissEntry : record
    state   : MissState;
    pipe    : Pipe;
    request : Request;
    line    : Line;
    entry   : Entry;
  end;

  AxiRead : record
    busy : boolean;
    line : Line;
  end;

const
  BAD : 2;

var
  -- Pipes and request queues
  pipes      : array [Pipe] of array [Request] of PipeRequest;
  queue      : array [Pipe] of array [Request] of Request;
  queueCount : array [Pipe] of QueueCount;

  -- Slot, progress and release
  version        : 0 .. 1;
  assigned       : boolean;
  progressFinal  : boolean;
  progressOf     : 0 .. 1;
  releasing      : boolean;
  walked         : boolean;

  -- Bank tables
  tags         : array [Way] of TagWay;
  fill         : array [Entry] of FillEntry;
  miss         : array [MissIndex] of MissEntry;
  noEntry      : array [MissCount] of MissIndex;
  noEntryCount : MissCount;

  -- Replay queue in the arbiter
  replay      : array [MissCount] of MissIndex;
  replayCount : MissCount;

  -- AXI read IDs
  axi : array [Entry] of AxiRead;

  -- One core reset per run, so liveness cannot be met by a reset
  resetUsed : boolean;

-- =============================================================================
-- Queues
-- =============================================================================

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

procedure PushNoEntry(m : MissIndex);
begin
  noEntry[noEntryCount] := m;
  noEntryCount := noEntryCount + 1;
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

procedure PopRequest(p : Pipe);
begin
  for k : Request do
    if k + 1 < queueCount[p] then
      queue[p][k] := queue[p][k + 1];
    end;
  end;
  queueCount[p] := queueCount[p] - 1;
  undefine queue[p][queueCount[p]];
end;

-- =============================================================================
-- Pipe side
-- =============================================================================

procedure Respond(p : Pipe; r : Request; d : Data; waitedOnError : boolean);
begin
  if pipes[p][r].state != Passed then
    error "response to a request that is not outstanding";
  end;
  if !waitedOnError & d != pipes[p][r].expect then
    error "response carries the wrong line data";
  end;
  undefine pipes[p][r];
  pipes[p][r].state := Idle;
end;

-- =============================================================================
-- Bank
-- =============================================================================

procedure FreeMiss(m : MissIndex);
begin
  undefine miss[m];
  miss[m].state := MissFree;
end;

-- A freed entry goes to the oldest waiter without one, whose replay is pulsed
procedure ReleaseEntry(e : Entry);
var m : MissIndex;
begin
  undefine fill[e];
  if noEntryCount > 0 then
    m := noEntry[0];
    PopNoEntry();
    fill[e].state := EntryReserved;
    fill[e].owner := m;
    miss[m].state := ReplayLookup;
    PushReplay(m);
  else
    fill[e].state := EntryFree;
  end;
end;

function Victim() : Way;
begin
  for w : Way do
    if !tags[w].valid then
      return w;
    end;
  end;
  return 0;
end;

procedure TakeEntry(e : Entry; m : MissIndex; l : Line);
begin
  undefine fill[e];
  fill[e].state := EntryBusy;
  fill[e].line := l;
  fill[e].read := ReadToSend;
  fill[e].failed := false;
  fill[e].noInstall := releasing;
  fill[e].installed := false;
  fill[e].victim := Victim();
  miss[m].state := WaitFill;
  miss[m].entry := e;
end;

function Visible(e : Entry) : boolean;
begin
  return ERROR_ENTRY_SERVES_LOOKUP | !(fill[e].read = ReadDone & fill[e].failed);
end;

-- A replayed waiter that did not miss hands its reserved entry on
procedure PassReservation(m : MissIndex);
begin
  for e : Entry do
    if fill[e].state = EntryReserved & fill[e].owner = m then
      ReleaseEntry(e);
    end;
  end;
end;

-- Lookup of a new request or of the replay of a waiter without an entry.
-- Miss-queue entry m is free for a new request and holds the waiter otherwise.
procedure Lookup(p : Pipe; r : Request; l : Line; fresh : boolean; m : MissIndex);
var placed : boolean;
begin
  -- tag hit
  for w : Way do
    if tags[w].valid & tags[w].line = l then
      Respond(p, r, tags[w].data, false);
      if !fresh then
        FreeMiss(m);
        PassReservation(m);
      end;
      return;
    end;
  end;

  -- fill-buffer entry of the line
  for e : Entry do
    if fill[e].state = EntryBusy & fill[e].line = l & Visible(e) then
      if fill[e].read = ReadDone then
        Respond(p, r, fill[e].data, false);
        if !fresh then
          FreeMiss(m);
          PassReservation(m);
        end;
      else
        miss[m].pipe := p;
        miss[m].request := r;
        miss[m].line := l;
        miss[m].state := WaitFill;
        miss[m].entry := e;
        if !fresh then
          PassReservation(m);
        end;
      end;
      return;
    end;
  end;

  -- miss
  miss[m].pipe := p;
  miss[m].request := r;
  miss[m].line := l;
  placed := false;
  for e : Entry do
    if !placed & fresh & fill[e].state = EntryFree then
      TakeEntry(e, m, l);
      placed := true;
    end;
    if !placed & !fresh & fill[e].state = EntryReserved & fill[e].owner = m then
      TakeEntry(e, m, l);
      placed := true;
    end;
  end;
  if !placed & !fresh then
    error "replayed waiter has no reserved entry";
  end;
  if !placed then
    miss[m].state := WaitEntry;
    PushNoEntry(m);
  end;
end;

-- =============================================================================
-- Pipes and gate
-- =============================================================================

function GateOpen() : boolean;
begin
  return progressFinal & !releasing;
end;

ruleset p : Pipe; r : Request; l : Line do
  rule "pipe sends a request"
    pipes[p][r].state = Idle
  ==>
  begin
    pipes[p][r].state := Queued;
    pipes[p][r].line := l;
    queue[p][queueCount[p]] := r;
    queueCount[p] := queueCount[p] + 1;
  end;
end;

function BankReady() : boolean;
var free : MissCount;
begin
  free := 0;
  for k : MissIndex do
    if miss[k].state = MissFree then
      free := free + 1;
    end;
  end;
  return free > READY_MARGIN;
end;

-- New lookups wait while a replay is queued, because replays go first in the
-- single bank.
ruleset p : Pipe; m : MissIndex do
  rule "allocator grants a lookup"
    queueCount[p] > 0 & GateOpen() & BankReady() & miss[m].state = MissFree
    & replayCount = 0
  ==>
  var r : Request;
  begin
    r := queue[p][0];
    PopRequest(p);
    if pipes[p][r].state != Queued then
      error "queue head is not a queued request";
    end;
    if progressOf != version then
      error "request passed the gate on an earlier picture's progress";
    end;
    pipes[p][r].state := Passed;
    pipes[p][r].expect := version;
    Lookup(p, r, pipes[p][r].line, true, m);
  end;
end;

-- =============================================================================
-- Replays
-- =============================================================================

ruleset m : MissIndex do
  rule "bank pulses the replay of a filled waiter"
    miss[m].state = WaitFill & fill[miss[m].entry].read = ReadDone
  ==>
  begin
    miss[m].state := ReplayFill;
    PushReplay(m);
  end;
end;

function WaitsOn(k : MissIndex; e : Entry) : boolean;
begin
  return (miss[k].state = WaitFill | miss[k].state = ReplayFill) & miss[k].entry = e;
end;

rule "allocator grants a replay"
  replayCount > 0
==>
var m : MissIndex;
var e : Entry;
begin
  m := replay[0];
  PopReplay();

  if miss[m].state = ReplayFill then
    e := miss[m].entry;
    if fill[e].state != EntryBusy | fill[e].read != ReadDone then
      error "replay of an entry that holds no line";
    end;
    if !fill[e].installed & !fill[e].noInstall then
      tags[fill[e].victim].valid := true;
      tags[fill[e].victim].line := fill[e].line;
      tags[fill[e].victim].data := fill[e].data;
    end;
    fill[e].installed := true;
    Respond(miss[m].pipe, miss[m].request, fill[e].data, fill[e].failed);
    FreeMiss(m);
    if forall k : MissIndex do !WaitsOn(k, e) end then
      ReleaseEntry(e);
    end;
  elsif miss[m].state = ReplayLookup then
    Lookup(miss[m].pipe, miss[m].request, miss[m].line, false, m);
  else
    error "replay granted for a miss-queue entry that expects none";
  end;
end;

-- =============================================================================
-- AXI
-- =============================================================================

ruleset e : Entry do
  rule "bank sends a read"
    fill[e].state = EntryBusy & fill[e].read = ReadToSend
  ==>
  begin
    if axi[e].busy then
      error "second read outstanding on one ID";
    end;
    axi[e].busy := true;
    axi[e].line := fill[e].line;
    fill[e].read := ReadSent;
  end;
end;

ruleset e : Entry; err : boolean do
  rule "memory returns a read"
    axi[e].busy
  ==>
  begin
    if fill[e].state != EntryBusy | fill[e].read != ReadSent | fill[e].line != axi[e].line then
      error "fill for an entry that expects none";
    end;
    fill[e].read := ReadDone;
    fill[e].failed := err;
    fill[e].noInstall := fill[e].noInstall | err;
    fill[e].data := err ? BAD : version;
    undefine axi[e];
    axi[e].busy := false;
  end;
end;

-- =============================================================================
-- Progress, release and picture change
-- =============================================================================

-- Progress is reported by the loop filter of the picture assigned to the
-- slot. A late report of the old picture can arrive during its release.
rule "loop filter reports the picture final"
  assigned & !progressFinal
==>
begin
  if !releasing | PROGRESS_STORED_DURING_RELEASE then
    progressFinal := true;
    progressOf := version;
  end;
end;

rule "firmware starts a release"
  !releasing
==>
begin
  releasing := true;
  walked := false;
  progressFinal := false;
  undefine progressOf;
  for e : Entry do
    if fill[e].state = EntryBusy then
      fill[e].noInstall := true;
    end;
  end;
end;

rule "release walk"
  releasing & !walked
==>
begin
  for w : Way do
    undefine tags[w];
    tags[w].valid := false;
  end;
  walked := true;
end;

rule "release ends"
  releasing & walked
  & forall k : MissIndex do miss[k].state = MissFree end
  & forall e : Entry do fill[e].state = EntryFree end
==>
begin
  releasing := false;
  undefine walked;
  assigned := false;
end;

-- The new picture's loop filter writes memory before it reports progress
rule "firmware assigns the slot a new picture"
  !assigned & !releasing
==>
begin
  version := 1 - version;
  assigned := true;
end;

-- =============================================================================
-- Core reset
-- =============================================================================

procedure ResetCore();
begin
  for p : Pipe do
    for r : Request do
      undefine pipes[p][r];
      pipes[p][r].state := Idle;
      undefine queue[p][r];
    end;
    queueCount[p] := 0;
  end;

  progressFinal := false;
  undefine progressOf;
  releasing := false;
  undefine walked;

  for w : Way do
    undefine tags[w];
    tags[w].valid := false;
  end;
  for e : Entry do
    undefine fill[e];
    fill[e].state := EntryFree;
    undefine axi[e];
    axi[e].busy := false;
  end;
  for k : MissIndex do
    FreeMiss(k);
  end;
  for k : MissCount do
    undefine noEntry[k];
    undefine replay[k];
  end;
  noEntryCount := 0;
  replayCount := 0;
end;

startstate "reset"
begin
  ResetCore();
  version := 0;
  assigned := true;
  resetUsed := false;
end;

rule "core reset"
  !resetUsed
==>
begin
  ResetCore();
  resetUsed := true;
end;

-- =============================================================================
-- Invariants
-- =============================================================================

invariant "no error line installed"
  forall w : Way do tags[w].valid -> tags[w].data != BAD end;

invariant "no stale line in the tags"
  forall w : Way do tags[w].valid -> tags[w].data = version end;

invariant "no stale line in the fill buffer"
  forall e : Entry do
    (fill[e].state = EntryBusy & fill[e].read = ReadDone & !fill[e].failed)
      -> fill[e].data = version
  end;

invariant "one entry per line"
  forall e1 : Entry do forall e2 : Entry do
    (e1 != e2 & fill[e1].state = EntryBusy & fill[e2].state = EntryBusy
     & Visible(e1) & Visible(e2))
      -> fill[e1].line != fill[e2].line
  end end;

invariant "one read per ID, owned by its entry"
  forall e : Entry do
    axi[e].busy -> (fill[e].state = EntryBusy & fill[e].read = ReadSent)
  end;

invariant "every passed request is held exactly once"
  forall p : Pipe do forall r : Request do
    pipes[p][r].state = Passed ->
      exists k : MissIndex do
        miss[k].state != MissFree & miss[k].pipe = p & miss[k].request = r
        & forall k2 : MissIndex do
            (k2 != k & miss[k2].state != MissFree)
              -> !(miss[k2].pipe = p & miss[k2].request = r)
          end
      end
  end end;

invariant "a replay is queued at most once"
  forall i : MissCount do forall j : MissCount do
    (i < j & j < replayCount) -> replay[i] != replay[j]
  end end;

invariant "every reserved entry has a waiting replay"
  forall e : Entry do
    fill[e].state = EntryReserved -> miss[fill[e].owner].state = ReplayLookup
  end;

invariant "no waiter without an entry while one is free"
  noEntryCount > 0 -> forall e : Entry do fill[e].state != EntryFree end;

-- =============================================================================
-- Liveness
-- =============================================================================

liveness "every request can be answered"
  forall p : Pipe do forall r : Request do pipes[p][r].state != Passed end end;
