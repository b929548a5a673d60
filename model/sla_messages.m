const
  CORE_COUNT: 2;
  LINE_COUNT: 2;
  WAY_COUNT: 2;
  ENTRY_COUNT: 2;
  RETRY_DEPTH: 3;                       -- one per core plus the writer
  GHOST_DEPTH: 3;

  -- True holds new snoops back until every retried snoop of the bank that the bus has
  -- seen has been re-sent, as the interface asks. Its other wait, for the responses of
  -- snoops sent before a RETRY, always holds here, since a snoop is decided when sent.
  -- False lets the bus send new snoops while retried ones wait, which breaks the order.
  RESEND_FIRST: true;

  -- True lets the bus see a RETRY only in a later step, or when the bank answers the
  -- next RETRY, so it may send new snoops while one RETRY is on its way to it.
  RETRY_LATENCY: true;

  -- As built, an update that will merge needs a free entry like any other message.
  -- False lets it merge with none free, the only way two entries reach a merge into
  -- an entry with a later message queued behind it (the last-queued rule).
  MERGE_NEEDS_ENTRY: true;

type
  Core: scalarset(CORE_COUNT);
  Line: scalarset(LINE_COUNT);
  EntryId: scalarset(ENTRY_COUNT);
  WayIndex: 0..WAY_COUNT-1;
  CoreSet: array[Core] of boolean;

  Mesi: enum { MESI_I, MESI_S, MESI_E, MESI_M };
  Opcode: enum { READ_SHARED, READ_UNIQUE, WRITE, EVICT };
  Outcome: enum { MISS, HIT, UPDATE, LOCKED, RETRY, NO_VICTIM, MISS_REPLACE };
  Kind: enum { SNOOP_SHARED, SNOOP_INVALIDATE, UPDATE_LINE };
  Agent: enum { FROM_CORE, FROM_WRITER };
  Phase: enum { IDLE, RETRIED };

  Way: record
    state: Mesi;
    line: Line;                         -- undefined while invalid
    lock: boolean;
    owner: Core;                        -- undefined while unlocked
    presence: CoreSet;
  end;

  Name: record
    agent: Agent;
    core: Core;                         -- FROM_CORE only
  end;

  Snoop: record
    phase: Phase;
    op: Opcode;
    line: Line;
  end;

  -- Data is one bit per copy: current holds every write decided for the line.
  Entry: record
    valid: boolean;
    line: Line;
    kind: Kind;
    current: boolean;                   -- UPDATE_LINE only
    targets: CoreSet;                   -- cores still to reach
    closed: boolean;
  end;

  GhostItem: record
    entry: EntryId;
    current: boolean;                   -- UPDATE_LINE only
    before_unlock: CoreSet;             -- decided before that core's pending unlock
  end;

  UnlockWait: record
    valid: boolean;
    line: Line;
    drain: array[EntryId] of boolean;
  end;

var
  -- BANK
  ways: array[WayIndex] of Way;
  pointer: WayIndex;
  waiting: array[0..RETRY_DEPTH-1] of Name;    -- retry list, oldest first
  waiting_count: 0..RETRY_DEPTH;

  -- MERGE BUFFER AND CORE QUEUES
  entries: array[EntryId] of Entry;
  queue: array[Core] of array[0..ENTRY_COUNT-1] of EntryId;
  queue_count: array[Core] of 0..ENTRY_COUNT;

  -- BUS
  core_snoop: array[Core] of Snoop;
  writer: Snoop;
  retry_queue: array[0..RETRY_DEPTH-1] of Name;
  retry_count: 0..RETRY_DEPTH;
  retry_seen: 0..RETRY_DEPTH;           -- head of retry_queue that the bus has seen
  head_unseen: boolean;                 -- the head was retried again and put back, its RETRY not yet seen

  -- CORES
  cache_state: array[Core] of array[Line] of Mesi;
  cache_current: array[Core] of array[Line] of boolean;
  unlock_wait: array[Core] of UnlockWait;

  -- REFERENCE
  ghost: array[Core] of array[0..GHOST_DEPTH-1] of GhostItem;
  ghost_count: array[Core] of 0..GHOST_DEPTH;
  accepted: array[0..RETRY_DEPTH-1] of Name;    -- retried snoops in order of first acceptance
  accepted_count: 0..RETRY_DEPTH;

-- TAG HELPERS

function Holds(w: WayIndex; l: Line): boolean;
begin
  return ways[w].state != MESI_I & ways[w].line = l;
end;

function Present(l: Line): boolean;
begin
  return exists w: WayIndex do Holds(w, l) end;
end;

function WayOf(l: Line): WayIndex;
begin
  for w: WayIndex do
    if Holds(w, l) then
      return w;
    endif;
  end;
  error "line not present";
end;

function InPresence(l: Line; c: Core): boolean;
begin
  return Present(l) & ways[WayOf(l)].presence[c];
end;

function Members(p: CoreSet): 0..CORE_COUNT;
var count: 0..CORE_COUNT;
begin
  count := 0;
  for c: Core do
    if p[c] then
      count := count + 1;
    endif;
  end;
  return count;
end;

function Empty(p: CoreSet): boolean;
begin
  return forall c: Core do !p[c] end;
end;

procedure InvalidateWay(w: WayIndex);
begin
  ways[w].state := MESI_I;
  undefine ways[w].line;
  ways[w].lock := false;
  undefine ways[w].owner;
  for c: Core do
    ways[w].presence[c] := false;
  end;
end;

-- MERGE BUFFER HELPERS

function Busy(l: Line): boolean;
begin
  return exists e: EntryId do entries[e].valid & entries[e].line = l end;
end;

function PendingTarget(l: Line; c: Core): boolean;
begin
  return exists e: EntryId do entries[e].valid & entries[e].line = l & entries[e].targets[c] end;
end;

function FreeCount(): 0..ENTRY_COUNT;
var count: 0..ENTRY_COUNT;
begin
  count := 0;
  for e: EntryId do
    if !entries[e].valid then
      count := count + 1;
    endif;
  end;
  return count;
end;

function LastFor(c: Core; e: EntryId): boolean;
begin
  return queue_count[c] > 0 & queue[c][queue_count[c] - 1] = e;
end;

function CanMerge(e: EntryId; l: Line; targets: CoreSet): boolean;
begin
  return entries[e].valid
       & entries[e].line = l
       & entries[e].kind = UPDATE_LINE
       & !entries[e].closed
       & entries[e].targets = targets
       & (forall c: Core do !targets[c] | LastFor(c, e) end);
end;

function MergeExists(l: Line; targets: CoreSet): boolean;
begin
  return exists e: EntryId do CanMerge(e, l, targets) end;
end;

-- A write makes every older copy of the line stale, queued updates included.
procedure NewData(l: Line);
begin
  for c: Core do
    if cache_state[c][l] != MESI_I then
      cache_current[c][l] := false;
    endif;
    for k: 0..GHOST_DEPTH-1 do
      if k < ghost_count[c] then
        if entries[ghost[c][k].entry].line = l & entries[ghost[c][k].entry].kind = UPDATE_LINE then
          ghost[c][k].current := false;
        endif;
      endif;
    end;
  end;
  for e: EntryId do
    if entries[e].valid & entries[e].line = l & entries[e].kind = UPDATE_LINE then
      entries[e].current := false;
    endif;
  end;
end;

procedure GhostAppend(c: Core; e: EntryId; carries: boolean);
begin
  if ghost_count[c] > 0 & ghost[c][ghost_count[c] - 1].entry = e then
    if carries then
      ghost[c][ghost_count[c] - 1].current := true;
    endif;
  else
    assert ghost_count[c] < GHOST_DEPTH "more undelivered message runs than entries";
    ghost[c][ghost_count[c]].entry := e;
    if carries then
      ghost[c][ghost_count[c]].current := true;
    else
      undefine ghost[c][ghost_count[c]].current;
    endif;
    for u: Core do
      ghost[c][ghost_count[c]].before_unlock[u] := false;
    end;
    ghost_count[c] := ghost_count[c] + 1;
  endif;
end;

procedure Post(kind: Kind; l: Line; targets: CoreSet);
var chosen: EntryId;
    found: boolean;
begin
  found := false;
  if kind = UPDATE_LINE then
    for e: EntryId do
      if !found & CanMerge(e, l, targets) then
        chosen := e;
        found := true;
      endif;
    end;
  endif;

  if found then
    entries[chosen].current := true;
  else
    for e: EntryId do
      if !found & !entries[e].valid then
        chosen := e;
        found := true;
      endif;
    end;
    assert found "entry allocated with none free";
    entries[chosen].valid := true;
    entries[chosen].line := l;
    entries[chosen].kind := kind;
    if kind = UPDATE_LINE then
      entries[chosen].current := true;
    else
      undefine entries[chosen].current;
    endif;
    entries[chosen].targets := targets;
    entries[chosen].closed := false;
    for c: Core do
      if targets[c] then
        queue[c][queue_count[c]] := chosen;
        queue_count[c] := queue_count[c] + 1;
      endif;
    end;
  endif;

  for c: Core do
    if targets[c] then
      GhostAppend(c, chosen, kind = UPDATE_LINE);
    endif;
  end;
end;

-- NAMES

function SameName(a: Name; b: Name): boolean;
begin
  if a.agent != b.agent then
    return false;
  elsif a.agent = FROM_CORE then
    return a.core = b.core;
  else
    return true;
  endif;
end;

function CoreName(c: Core): Name;
var n: Name;
begin
  n.agent := FROM_CORE;
  n.core := c;
  return n;
end;

function WriterName(): Name;
var n: Name;
begin
  n.agent := FROM_WRITER;
  undefine n.core;
  return n;
end;

function WasRetried(n: Name): boolean;
begin
  return exists k: 0..RETRY_DEPTH-1 do k < accepted_count & SameName(accepted[k], n) end;
end;

-- Place of a name in the bank's retry list, RETRY_DEPTH when it is not listed.
function ListPlace(n: Name): 0..RETRY_DEPTH;
var place: 0..RETRY_DEPTH;
begin
  place := RETRY_DEPTH;
  for k: 0..RETRY_DEPTH-1 do
    if k < waiting_count & SameName(waiting[k], n) then
      place := k;
    endif;
  end;
  return place;
end;

-- The bus re-sends in the order of the bank's list, so a retried snoop takes its list place in the
-- bus's queue: one retried again goes back ahead of the snoops listed after it. Returns that place.
function QueueRetry(n: Name): 0..RETRY_DEPTH;
var place: 0..RETRY_DEPTH;
    j: 0..RETRY_DEPTH;
begin
  assert retry_count < RETRY_DEPTH "retry queue overflow";
  place := retry_count;
  for k: 0..RETRY_DEPTH-1 do
    if k < retry_count & place = retry_count then
      if ListPlace(retry_queue[k]) > ListPlace(n) then
        place := k;
      endif;
    endif;
  end;
  for k: 0..RETRY_DEPTH-1 do
    j := RETRY_DEPTH - 1 - k;
    if j > place & j <= retry_count then
      retry_queue[j] := retry_queue[j - 1];
    endif;
  end;
  retry_queue[place] := n;
  retry_count := retry_count + 1;
  return place;
end;

-- BANK DECISION

procedure Decide(n: Name);
var op: Opcode;
    place: 0..RETRY_DEPTH;
    l: Line;
    is_core: boolean;
    s: Core;
    hit: boolean;
    w: WayIndex;
    others: CoreSet;
    outcome: Outcome;
    message: boolean;
    kind: Kind;
    targets: CoreSet;
    victim: boolean;
    victim_way: WayIndex;
    victim_line: Line;
    victim_targets: CoreSet;
    found: boolean;
    needed: 0..2;
    new_state: Mesi;
begin
  -- snoop
  if n.agent = FROM_CORE then
    is_core := true;
    s := n.core;
    op := core_snoop[s].op;
    l := core_snoop[s].line;
  else
    is_core := false;
    op := writer.op;
    l := writer.line;
  endif;

  hit := Present(l);
  if hit then
    w := WayOf(l);
    for c: Core do
      others[c] := ways[w].presence[c] & !(is_core & c = s);
    end;
  endif;
  message := false;
  victim := false;
  outcome := HIT;

  -- retry list and busy line
  if waiting_count > 0 & !SameName(waiting[0], n) then
    outcome := RETRY;
  elsif Busy(l) & (op = READ_UNIQUE | (is_core & PendingTarget(l, s))) then
    outcome := RETRY;
  endif;

  -- transitions
  if outcome != RETRY then
    switch op
    case READ_SHARED:
      if hit then
        outcome := HIT;
        if (ways[w].state = MESI_E | ways[w].state = MESI_M) & !Empty(others) then
          message := true;
          kind := SNOOP_SHARED;
          targets := others;
        endif;
      else
        outcome := MISS;
      endif;
    case READ_UNIQUE:
      if hit then
        if ways[w].lock & !Empty(others) then
          outcome := LOCKED;
        else
          outcome := HIT;
          if !Empty(others) then
            message := true;
            kind := SNOOP_INVALIDATE;
            targets := others;
          endif;
        endif;
      else
        outcome := MISS;
      endif;
    case WRITE:
      if hit then
        if ways[w].lock & !Empty(others) then
          outcome := UPDATE;
          message := true;
          kind := UPDATE_LINE;
          targets := others;
        else
          outcome := HIT;
          if !ways[w].lock & !Empty(others) then
            message := true;
            kind := SNOOP_INVALIDATE;
            targets := others;
          endif;
        endif;
      else
        outcome := MISS;
      endif;
    case EVICT:
      if hit then
        if ways[w].lock & ways[w].owner = s then
          outcome := LOCKED;
        else
          outcome := HIT;
        endif;
      else
        outcome := MISS;
      endif;
    endswitch;

    -- victim choice for a read miss from a core
    if outcome = MISS & is_core & (op = READ_SHARED | op = READ_UNIQUE) then
      found := false;
      for x: WayIndex do
        if !found & ways[x].state = MESI_I then
          victim_way := x;
          found := true;
        endif;
      end;
      if !found then
        for step: 0..WAY_COUNT-1 do
          if !found & !ways[(pointer + step) % WAY_COUNT].lock then
            victim_way := (pointer + step) % WAY_COUNT;
            found := true;
            victim := true;
          endif;
        end;
      endif;
      if !found then
        outcome := NO_VICTIM;
      elsif victim then
        outcome := MISS_REPLACE;
        victim_line := ways[victim_way].line;
        victim_targets := ways[victim_way].presence;
        assert !ways[victim_way].lock "locked way chosen as victim";
      endif;
    endif;

    -- entries needed
    needed := 0;
    if message & (MERGE_NEEDS_ENTRY | !(kind = UPDATE_LINE & MergeExists(l, targets))) then
      needed := needed + 1;
    endif;
    if victim & !Empty(victim_targets) then
      needed := needed + 1;
    endif;
    assert needed <= 1 "one snoop needs two entries";
    if needed > FreeCount() then
      outcome := RETRY;
    endif;
  endif;

  -- retry
  if outcome = RETRY then
    if !exists k: 0..RETRY_DEPTH-1 do k < waiting_count & SameName(waiting[k], n) end then
      assert waiting_count < RETRY_DEPTH "retry list overflow";
      waiting[waiting_count] := n;
      waiting_count := waiting_count + 1;
    endif;
    place := QueueRetry(n);
    if !RETRY_LATENCY then
      retry_seen := retry_count;
    elsif place = retry_count - 1 then
      retry_seen := place;
    else
      -- back ahead of snoops whose RETRYs the bus has seen
      retry_seen := retry_count;
      head_unseen := true;
    endif;
    if !WasRetried(n) then
      accepted[accepted_count] := n;
      accepted_count := accepted_count + 1;
    endif;
    if is_core then
      core_snoop[s].phase := RETRIED;
    else
      writer.phase := RETRIED;
    endif;
    return;
  endif;

  -- order of first acceptance kept across retries
  assert accepted_count = 0 | SameName(accepted[0], n) "snoop decided ahead of an older retried snoop";
  if accepted_count > 0 then
    for k: 0..RETRY_DEPTH-1 do
      if k + 1 < accepted_count then
        accepted[k] := accepted[k + 1];
      else
        undefine accepted[k];
      endif;
    end;
    accepted_count := accepted_count - 1;
  endif;
  if waiting_count > 0 then
    for k: 0..RETRY_DEPTH-1 do
      if k + 1 < waiting_count then
        waiting[k] := waiting[k + 1];
      else
        undefine waiting[k];
      endif;
    end;
    waiting_count := waiting_count - 1;
  endif;

  -- locked lines keep every sharer
  if message & kind = SNOOP_INVALIDATE then
    assert !ways[w].lock "invalidation sent to the sharers of a locked line";
  endif;
  if is_core & hit then
    assert ways[w].presence[s] = (cache_state[s][l] != MESI_I) "presence differs from the source core";
  endif;

  -- new way
  switch op
  case READ_SHARED:
    if outcome = HIT then
      ways[w].presence[s] := true;
      if Members(ways[w].presence) >= 2 then
        ways[w].state := MESI_S;
      endif;
      new_state := ways[w].state;
    elsif outcome = MISS | outcome = MISS_REPLACE then
      if outcome = MISS_REPLACE then
        pointer := (victim_way + 1) % WAY_COUNT;
      endif;
      w := victim_way;
      InvalidateWay(w);
      -- No row of the table tells E from M, so a read miss allocates M here
      -- and E never occurs. That keeps the state count down by a factor of three.
      ways[w].state := MESI_M;
      ways[w].line := l;
      ways[w].presence[s] := true;
      new_state := MESI_M;
    endif;
  case READ_UNIQUE:
    if outcome = HIT then
      for c: Core do
        ways[w].presence[c] := c = s;
      end;
      ways[w].state := MESI_M;
      new_state := MESI_M;
    elsif outcome = MISS | outcome = MISS_REPLACE then
      if outcome = MISS_REPLACE then
        pointer := (victim_way + 1) % WAY_COUNT;
      endif;
      w := victim_way;
      InvalidateWay(w);
      ways[w].state := MESI_M;
      ways[w].line := l;
      ways[w].presence[s] := true;
      new_state := MESI_M;
    endif;
  case WRITE:
    if outcome = HIT & !ways[w].lock then
      if is_core & ways[w].presence[s] then
        for c: Core do
          ways[w].presence[c] := c = s;
        end;
        ways[w].state := MESI_M;
      else
        InvalidateWay(w);
      endif;
    endif;
    NewData(l);
  case EVICT:
    if outcome = HIT then
      ways[w].presence[s] := false;
      if Empty(ways[w].presence) then
        InvalidateWay(w);
      endif;
    endif;
  endswitch;

  -- messages in decision order: the line's message, then the victim invalidation
  if message then
    Post(kind, l, targets);
  endif;
  if victim & !Empty(victim_targets) then
    Post(SNOOP_INVALIDATE, victim_line, victim_targets);
  endif;

  -- response at the source
  if is_core then
    switch op
    case READ_SHARED, READ_UNIQUE:
      if outcome = HIT | outcome = MISS | outcome = MISS_REPLACE then
        cache_state[s][l] := new_state;
        cache_current[s][l] := true;
      endif;
    case WRITE:
      if cache_state[s][l] != MESI_I then
        cache_current[s][l] := true;
        if outcome = HIT & !ways[w].lock then
          cache_state[s][l] := MESI_M;
        endif;
      endif;
    case EVICT:
      if outcome = HIT then
        cache_state[s][l] := MESI_I;
        undefine cache_current[s][l];
      endif;
    endswitch;
    undefine core_snoop[s];
    core_snoop[s].phase := IDLE;
  else
    undefine writer;
    writer.phase := IDLE;
  endif;
end;

-- LOCK COMMANDS AT THE BANK

function NoneBeforeUnlock(c: Core): boolean;
begin
  return forall d: Core do forall k: 0..GHOST_DEPTH-1 do
    !(k < ghost_count[d] & ghost[d][k].before_unlock[c]) end end;
end;

procedure IssueLock(c: Core; l: Line; unlock: boolean);
var w: WayIndex;
    unlocked_left: 0..WAY_COUNT;
begin
  if !unlock then
    if InPresence(l, c) then
      w := WayOf(l);
      unlocked_left := 0;
      for x: WayIndex do
        if x != w & !ways[x].lock then
          unlocked_left := unlocked_left + 1;
        endif;
      end;
      if ways[w].lock & ways[w].owner != c then
        -- LOCKED_OTHER
      elsif unlocked_left = 0 then
        -- LAST_WAY
      else
        ways[w].lock := true;
        ways[w].owner := c;
      endif;
    endif;
  elsif Present(l) & ways[WayOf(l)].lock & ways[WayOf(l)].owner = c then
    w := WayOf(l);
    ways[w].lock := false;
    undefine ways[w].owner;
    for d: Core do
      for k: 0..GHOST_DEPTH-1 do
        if k < ghost_count[d] then
          if entries[ghost[d][k].entry].line = l then
            ghost[d][k].before_unlock[c] := true;
          endif;
        endif;
      end;
    end;
    if Busy(l) then
      unlock_wait[c].valid := true;
      unlock_wait[c].line := l;
      for e: EntryId do
        unlock_wait[c].drain[e] := entries[e].valid & entries[e].line = l;
      end;
    else
      assert NoneBeforeUnlock(c) "unlock done before the messages queued ahead of it were delivered";
    endif;
  endif;
end;

-- DELIVERY TO ONE CORE

procedure Deliver(c: Core);
var e: EntryId;
    l: Line;
begin
  e := queue[c][0];
  l := entries[e].line;

  switch entries[e].kind
  case SNOOP_SHARED:
    assert cache_state[c][l] = MESI_E | cache_state[c][l] = MESI_M "SNOOP_SHARED to a core without an exclusive copy";
    cache_state[c][l] := MESI_S;
  case SNOOP_INVALIDATE:
    assert cache_state[c][l] != MESI_I "SNOOP_INVALIDATE to a core without the line";
    assert !InPresence(l, c) "invalidated core still present in the tag";
    cache_state[c][l] := MESI_I;
    undefine cache_current[c][l];
  case UPDATE_LINE:
    assert cache_state[c][l] != MESI_I "UPDATE to a core without the line";
    cache_current[c][l] := entries[e].current;
  endswitch;

  -- reference order
  assert ghost_count[c] > 0 "message without a decision";
  assert ghost[c][0].entry = e "message out of decision order";
  if entries[e].kind = UPDATE_LINE then
    assert ghost[c][0].current = entries[e].current "update carries other data than its last write";
  endif;
  for k: 0..GHOST_DEPTH-1 do
    if k + 1 < ghost_count[c] then
      ghost[c][k] := ghost[c][k + 1];
    else
      undefine ghost[c][k];
    endif;
  end;
  ghost_count[c] := ghost_count[c] - 1;
  assert !(exists k: 0..GHOST_DEPTH-1 do k < ghost_count[c] & ghost[c][k].entry = e end) "update merged behind a later message";

  -- scheduler closes on first select
  entries[e].closed := true;
  entries[e].targets[c] := false;
  for k: 0..ENTRY_COUNT-1 do
    if k + 1 < queue_count[c] then
      queue[c][k] := queue[c][k + 1];
    else
      undefine queue[c][k];
    endif;
  end;
  queue_count[c] := queue_count[c] - 1;

  if Empty(entries[e].targets) then
    assert forall d: Core do forall k: 0..GHOST_DEPTH-1 do !(k < ghost_count[d] & ghost[d][k].entry = e) end end "message lost";
    undefine entries[e];
    entries[e].valid := false;
    for d: Core do
      if unlock_wait[d].valid then
        unlock_wait[d].drain[e] := false;
      endif;
    end;
  endif;
end;

-- START

startstate
begin
  for w: WayIndex do
    InvalidateWay(w);
  end;
  pointer := 0;
  undefine waiting;
  waiting_count := 0;

  for e: EntryId do
    undefine entries[e];
    entries[e].valid := false;
  end;
  for c: Core do
    undefine queue[c];
    queue_count[c] := 0;
    undefine core_snoop[c];
    core_snoop[c].phase := IDLE;
    for l: Line do
      cache_state[c][l] := MESI_I;
      undefine cache_current[c][l];
    end;
    undefine unlock_wait[c];
    unlock_wait[c].valid := false;
    undefine ghost[c];
    ghost_count[c] := 0;
  end;
  undefine writer;
  writer.phase := IDLE;
  undefine retry_queue;
  retry_count := 0;
  retry_seen := 0;
  head_unseen := false;
  undefine accepted;
  accepted_count := 0;
end;

-- CORES

function MaySend(): boolean;
begin
  return !RESEND_FIRST | (retry_seen = 0 & !head_unseen);
end;

procedure Send(c: Core; op: Opcode; l: Line);
begin
  core_snoop[c].op := op;
  core_snoop[c].line := l;
  Decide(CoreName(c));
end;

ruleset c: Core; l: Line do
  rule "core reads shared"
    core_snoop[c].phase = IDLE & cache_state[c][l] = MESI_I & MaySend()
  ==>
  begin
    Send(c, READ_SHARED, l);
  end;

  rule "core reads unique"
    core_snoop[c].phase = IDLE & cache_state[c][l] = MESI_I & MaySend()
  ==>
  begin
    Send(c, READ_UNIQUE, l);
  end;

  rule "core writes"
    core_snoop[c].phase = IDLE & cache_state[c][l] != MESI_I & MaySend()
  ==>
  begin
    Send(c, WRITE, l);
  end;

  rule "core evicts"
    core_snoop[c].phase = IDLE & cache_state[c][l] != MESI_I & MaySend()
  ==>
  begin
    Send(c, EVICT, l);
  end;

  rule "core locks"
    !unlock_wait[c].valid & cache_state[c][l] != MESI_I
  ==>
  begin
    IssueLock(c, l, false);
  end;

  rule "core unlocks"
    !unlock_wait[c].valid & cache_state[c][l] != MESI_I
  ==>
  begin
    IssueLock(c, l, true);
  end;
end;

ruleset c: Core do
  rule "unlock done after the drain"
    unlock_wait[c].valid & forall e: EntryId do !unlock_wait[c].drain[e] end
  ==>
  begin
    assert NoneBeforeUnlock(c) "unlock done before the messages queued ahead of it were delivered";
    undefine unlock_wait[c];
    unlock_wait[c].valid := false;
  end;
end;

-- BUS WRITER

ruleset l: Line do
  rule "writer sends a write"
    writer.phase = IDLE & MaySend()
  ==>
  begin
    writer.op := WRITE;
    writer.line := l;
    Decide(WriterName());
  end;
end;

-- BUS RETRIES

function Quiet(): boolean;
begin
  return retry_count = 0
       & writer.phase = IDLE
       & forall c: Core do
           core_snoop[c].phase = IDLE & !unlock_wait[c].valid & queue_count[c] = 0
         end;
end;

-- Returns true when the snoop was retried again.
function Resend(): boolean;
var n: Name;
begin
  n := retry_queue[0];
  for k: 0..RETRY_DEPTH-1 do
    if k + 1 < retry_count then
      retry_queue[k] := retry_queue[k + 1];
    else
      undefine retry_queue[k];
    endif;
  end;
  retry_count := retry_count - 1;
  retry_seen := retry_seen - 1;
  Decide(n);
  return exists k: 0..RETRY_DEPTH-1 do k < retry_count & SameName(retry_queue[k], n) end;
end;

procedure UnlockDone(c: Core);
begin
  assert NoneBeforeUnlock(c) "unlock done before the messages queued ahead of it were delivered";
  undefine unlock_wait[c];
  unlock_wait[c].valid := false;
end;

function DrainDone(c: Core): boolean;
begin
  return unlock_wait[c].valid & forall e: EntryId do !unlock_wait[c].drain[e] end;
end;

rule "bus sees a RETRY"
  retry_seen < retry_count | head_unseen
==>
begin
  if head_unseen then
    head_unseen := false;
  else
    retry_seen := retry_seen + 1;
  endif;
end;

rule "bus re-sends the first retried snoop of the list"
  retry_seen > 0 & !head_unseen
==>
var again: boolean;
begin
  again := Resend();
end;

ruleset c: Core do
  rule "unlock done after the drain"
    DrainDone(c)
  ==>
  begin
    UnlockDone(c);
  end;

  rule "scheduler delivers to a core"
    queue_count[c] > 0
  ==>
  begin
    Deliver(c);
  end;
end;

-- PROGRESS

-- From every state, stop new work and grant every budget: everything outstanding
-- must complete. The steps run inside one rule, so the check adds few states.
rule "drain with every budget granted"
  !Quiet()
==>
var fruitless: 0..RETRY_DEPTH;
    steps: 0..31;
    done: boolean;
begin
  fruitless := 0;
  steps := 0;
  while !Quiet() do
    assert steps < 31 "drain does not end";
    steps := steps + 1;
    done := false;
    for c: Core do
      if !done & queue_count[c] > 0 then
        Deliver(c);
        fruitless := 0;
        done := true;
      endif;
    end;
    for c: Core do
      if !done & DrainDone(c) then
        UnlockDone(c);
        done := true;
      endif;
    end;
    if !done then
      assert retry_count > 0 "deadlock: nothing can complete";
      retry_seen := retry_count;
      head_unseen := false;
      if Resend() then
        assert fruitless < RETRY_DEPTH "retries without progress";
        fruitless := fruitless + 1;
      else
        fruitless := 0;
      endif;
    endif;
  end;
end;

-- OWNERSHIP

invariant "at most one exclusive copy"
  forall l: Line do forall c: Core do forall d: Core do
    c = d
    | !(cache_state[c][l] = MESI_E | cache_state[c][l] = MESI_M)
    | PendingTarget(l, c)
    | cache_state[d][l] = MESI_I
    | PendingTarget(l, d)
  end end end;

invariant "exclusive tag state has one holder"
  forall w: WayIndex do
    !(ways[w].state = MESI_E | ways[w].state = MESI_M) | Members(ways[w].presence) = 1
  end;

invariant "valid way has a holder"
  forall w: WayIndex do ways[w].state = MESI_I | Members(ways[w].presence) >= 1 end;

invariant "lock owner is present"
  forall w: WayIndex do !ways[w].lock | (ways[w].state != MESI_I & ways[w].presence[ways[w].owner]) end;

invariant "one way of the set stays unlocked"
  exists w: WayIndex do !ways[w].lock end;

invariant "tag presence matches the cores"
  forall l: Line do forall c: Core do
    !InPresence(l, c) | cache_state[c][l] != MESI_I
  end end;

invariant "a copy missing from the tag has an invalidation queued"
  forall l: Line do forall c: Core do
    cache_state[c][l] = MESI_I | InPresence(l, c) | PendingTarget(l, c)
  end end;

-- DATA

invariant "every copy of an idle line is current"
  forall l: Line do forall c: Core do
    Busy(l) | cache_state[c][l] = MESI_I | cache_current[c][l]
  end end;

-- ORDER AND PROGRESS

invariant "queues and reference agree when empty"
  forall c: Core do queue_count[c] > 0 | ghost_count[c] = 0 end;
