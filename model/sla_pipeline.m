const
  CORE_COUNT: 2;
  LINE_COUNT: 1;                        -- line of this bank in the set
  WAY_COUNT: 2;
  ENTRY_COUNT: 2;
  RETRY_DEPTH: 3;                       -- one per core plus the writer
  DRAIN_CLOCKS: 60;

  -- True makes a RETRY that the interface's atomic rules would not give an error:
  -- one from the busy answer taken at a3, one from the free-entry rule, which counts
  -- a merge as an entry write.
  STRICT_BUSY: false;
  STRICT_SPACE: false;

  -- True lets the bus see a RETRY decided at edge d from the issue slot at d + 3, so it
  -- may send a new snoop at d + 1, before it has seen the RETRY.
  RETRY_LATENCY: true;

type
  Core: scalarset(CORE_COUNT);
  Line: scalarset(LINE_COUNT);
  EntryId: scalarset(ENTRY_COUNT);
  WayIndex: 0..WAY_COUNT-1;
  CoreSet: array[Core] of boolean;
  EntrySet: array[EntryId] of boolean;

  Mesi: enum { MESI_I, MESI_S, MESI_E, MESI_M };
  Opcode: enum { READ_SHARED, READ_UNIQUE, WRITE, EVICT };
  Kind: enum { SNOOP_SHARED, SNOOP_INVALIDATE, UPDATE_LINE };
  Agent: enum { FROM_CORE, FROM_WRITER };
  Phase: enum { IDLE, PENDING, IN_BANK, RETRIED, DRAINING };

  Way: record
    state: Mesi;
    line: Line;                         -- undefined while invalid
    lock: boolean;
    owner: Core;                        -- undefined while unlocked
    presence: CoreSet;
  end;
  Row: array[WayIndex] of Way;

  Name: record
    agent: Agent;
    core: Core;                         -- FROM_CORE only
  end;

  Op: record
    valid: boolean;
    lock_command: boolean;
    name: Name;                         -- the core for a lock command
    opcode: Opcode;
    unlock: boolean;
    line: Line;
  end;

  Message: record
    valid: boolean;
    kind: Kind;
    line: Line;
    targets: CoreSet;
  end;

  Decision: record
    valid: boolean;
    message: Message;
    victim: Message;
    merge_expected: boolean;            -- atomic rule at the decision edge
  end;

  Entry: record
    valid: boolean;
    other_bank: boolean;
    line: Line;                         -- this bank only
    kind: Kind;
    targets: CoreSet;                   -- still to read
    closed: boolean;
  end;

  AgentState: record
    phase: Phase;
    opcode: Opcode;
    line: Line;
  end;

  LockPort: record
    phase: Phase;
    unlock: boolean;
    line: Line;
    wait: EntrySet;
  end;

var
  clock_phase: 0..1;                    -- this bank issues at edges where it is 0

  -- TAG PIPELINE
  sram: Row;
  pointer: WayIndex;
  issue_op: Op;                         -- a1 to a3
  sram_dout: Row;                       -- macro output, a1 to a2
  read_row: Row;                        -- captured at a2
  compare_op: Op;                       -- a3 to a4
  compare_row: Row;
  answer_busy: boolean;
  answer_targets: CoreSet;
  answer_match: EntrySet;
  update_valid: boolean;
  update_row: Row;
  decision: Decision;                   -- a4 to a5
  waiting: array[0..RETRY_DEPTH-1] of Name;    -- retry list, oldest first
  waiting_count: 0..RETRY_DEPTH;

  -- MERGE BUFFER AND SCHEDULER
  entries: array[EntryId] of Entry;
  queue: array[Core] of array[0..ENTRY_COUNT-1] of EntryId;
  queue_count: array[Core] of 0..ENTRY_COUNT;
  free_count: 0..ENTRY_COUNT;
  other_decision: Message;              -- other bank, decided on odd edges of this bank

  -- BUS AND LOCK PORTS
  core_agent: array[Core] of AgentState;
  writer: AgentState;
  retry_queue: array[0..RETRY_DEPTH-1] of Name;
  retry_count: 0..RETRY_DEPTH;
  retry_seen: 0..RETRY_DEPTH;           -- retried snoops at the head of the queue that the bus has seen
  lock_port: array[Core] of LockPort;

  -- REFERENCE
  accepted: array[0..RETRY_DEPTH-1] of Name;
  accepted_count: 0..RETRY_DEPTH;

-- HELPERS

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

function Empty(p: CoreSet): boolean;
begin
  return forall c: Core do !p[c] end;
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

function RowHolds(row: Row; w: WayIndex; l: Line): boolean;
begin
  return row[w].state != MESI_I & row[w].line = l;
end;

procedure InvalidateWay(var row: Row; w: WayIndex);
begin
  row[w].state := MESI_I;
  undefine row[w].line;
  row[w].lock := false;
  undefine row[w].owner;
  for c: Core do
    row[w].presence[c] := false;
  end;
end;

function SameRow(a: Row; b: Row): boolean;
begin
  return forall w: WayIndex do
    a[w].state = b[w].state
    & (a[w].state = MESI_I | (a[w].line = b[w].line
        & a[w].lock = b[w].lock
        & (!a[w].lock | a[w].owner = b[w].owner)
        & a[w].presence = b[w].presence))
  end;
end;

function Busy(l: Line): boolean;
begin
  return exists e: EntryId do entries[e].valid & !entries[e].other_bank & entries[e].line = l end;
end;

function PendingTarget(l: Line; c: Core): boolean;
begin
  return exists e: EntryId do
    entries[e].valid & !entries[e].other_bank & entries[e].line = l & entries[e].targets[c]
  end;
end;

function FreeEntries(): 0..ENTRY_COUNT;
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
       & !entries[e].other_bank
       & entries[e].line = l
       & entries[e].kind = UPDATE_LINE
       & !entries[e].closed
       & entries[e].targets = targets
       & (forall c: Core do !targets[c] | LastFor(c, e) end);
end;

function AgentOpcode(n: Name): Opcode;
begin
  if n.agent = FROM_CORE then
    return core_agent[n.core].opcode;
  else
    return writer.opcode;
  endif;
end;

function AgentLine(n: Name): Line;
begin
  if n.agent = FROM_CORE then
    return core_agent[n.core].line;
  else
    return writer.line;
  endif;
end;

procedure SetPhase(n: Name; p: Phase);
begin
  if n.agent = FROM_CORE then
    core_agent[n.core].phase := p;
    if p = IDLE then
      undefine core_agent[n.core].opcode;
      undefine core_agent[n.core].line;
    endif;
  else
    writer.phase := p;
    if p = IDLE then
      undefine writer.opcode;
      undefine writer.line;
    endif;
  endif;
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

-- TRANSITION TABLE, AS IN THE INTERFACE

procedure Transition(op: Op; var row: Row; var ptr: WayIndex; var message: Message; var victim: Message);
var is_core: boolean;
    s: Core;
    l: Line;
    hit: boolean;
    w: WayIndex;
    others: CoreSet;
    found: boolean;
    replace: boolean;
    x: WayIndex;
    unlocked_left: 0..WAY_COUNT;
begin
  undefine message;
  message.valid := false;
  undefine victim;
  victim.valid := false;
  l := op.line;
  is_core := op.name.agent = FROM_CORE;
  if is_core then
    s := op.name.core;
  endif;
  hit := false;
  for y: WayIndex do
    if RowHolds(row, y, l) then
      hit := true;
      w := y;
    endif;
  end;
  if hit then
    for c: Core do
      others[c] := row[w].presence[c] & !(is_core & c = s);
    end;
  endif;

  -- lock commands
  if op.lock_command then
    if !op.unlock then
      if hit then
        if row[w].presence[s] then
          unlocked_left := 0;
          for y: WayIndex do
            if y != w & !row[y].lock then
              unlocked_left := unlocked_left + 1;
            endif;
          end;
          if !(row[w].lock & row[w].owner != s) & unlocked_left > 0 then
            row[w].lock := true;
            row[w].owner := s;
          endif;
        endif;
      endif;
    elsif hit then
      if row[w].lock & row[w].owner = s then
        row[w].lock := false;
        undefine row[w].owner;
      endif;
    endif;
    return;
  endif;

  -- snoops
  switch op.opcode
  case READ_SHARED:
    if hit then
      if row[w].state = MESI_M & !Empty(others) then
        message.valid := true;
        message.kind := SNOOP_SHARED;
        message.targets := others;
      endif;
      row[w].presence[s] := true;
      if Members(row[w].presence) >= 2 then
        row[w].state := MESI_S;
      endif;
    endif;
  case READ_UNIQUE:
    if hit then
      if !(row[w].lock & !Empty(others)) then
        if !Empty(others) then
          message.valid := true;
          message.kind := SNOOP_INVALIDATE;
          message.targets := others;
        endif;
        for c: Core do
          row[w].presence[c] := c = s;
        end;
        row[w].state := MESI_M;
      endif;
    endif;
  case WRITE:
    if hit then
      if row[w].lock & !Empty(others) then
        message.valid := true;
        message.kind := UPDATE_LINE;
        message.targets := others;
      elsif !row[w].lock then
        if !Empty(others) then
          message.valid := true;
          message.kind := SNOOP_INVALIDATE;
          message.targets := others;
        endif;
        if is_core & row[w].presence[s] then
          for c: Core do
            row[w].presence[c] := c = s;
          end;
          row[w].state := MESI_M;
        else
          InvalidateWay(row, w);
        endif;
      endif;
    endif;
  case EVICT:
    if hit then
      if !(row[w].lock & row[w].owner = s) then
        row[w].presence[s] := false;
        if Empty(row[w].presence) then
          InvalidateWay(row, w);
        endif;
      endif;
    endif;
  endswitch;
  if message.valid then
    message.line := l;
  endif;

  -- read miss from a core, E allocated as M (no row of the table tells them apart)
  if !hit & is_core & (op.opcode = READ_SHARED | op.opcode = READ_UNIQUE) then
    found := false;
    replace := false;
    for y: WayIndex do
      if !found & row[y].state = MESI_I then
        x := y;
        found := true;
      endif;
    end;
    if !found then
      for step: 0..WAY_COUNT-1 do
        if !found & !row[(ptr + step) % WAY_COUNT].lock then
          x := (ptr + step) % WAY_COUNT;
          found := true;
          replace := true;
        endif;
      end;
    endif;
    if found then
      if replace then
        victim.valid := true;
        victim.kind := SNOOP_INVALIDATE;
        victim.line := row[x].line;
        victim.targets := row[x].presence;
        ptr := (x + 1) % WAY_COUNT;
      endif;
      InvalidateWay(row, x);
      row[x].state := MESI_M;
      row[x].line := l;
      row[x].presence[s] := true;
    endif;
  endif;
end;

-- MERGE BUFFER WRITE

procedure Allocate(message: Message; other_bank: boolean; direct: boolean);
var chosen: EntryId;
    found: boolean;
begin
  found := false;
  for e: EntryId do
    if !found & !entries[e].valid then
      chosen := e;
      found := true;
    endif;
  end;
  assert found "merge buffer overflow";
  entries[chosen].valid := true;
  entries[chosen].other_bank := other_bank;
  if other_bank then
    undefine entries[chosen].line;
  else
    entries[chosen].line := message.line;
  endif;
  entries[chosen].kind := message.kind;
  entries[chosen].targets := message.targets;
  entries[chosen].closed := false;

  -- staged line straight into idle ports with nothing queued ahead
  if direct then
    for c: Core do
      if message.targets[c] & queue_count[c] = 0 then
        entries[chosen].targets[c] := false;
        entries[chosen].closed := true;
      endif;
    end;
  endif;
  for c: Core do
    if entries[chosen].targets[c] then
      queue[c][queue_count[c]] := chosen;
      queue_count[c] := queue_count[c] + 1;
    endif;
  end;
  if Empty(entries[chosen].targets) then
    undefine entries[chosen];
    entries[chosen].valid := false;
  endif;
end;

-- SCHEDULER READ

procedure Release(e: EntryId);
begin
  undefine entries[e];
  entries[e].valid := false;
  for c: Core do
    if lock_port[c].phase = DRAINING then
      lock_port[c].wait[e] := false;
    endif;
  end;
  if compare_op.valid then
    answer_match[e] := false;
  endif;
end;

-- Read entry e for the listed cores. The select closes the entry; the read waits
-- a clock when merged bytes land at this same edge.
procedure Read(e: EntryId; readers: CoreSet; landing: boolean);
begin
  entries[e].closed := true;
  if !landing then
    for c: Core do
      if readers[c] then
        entries[e].targets[c] := false;
        for k: 0..ENTRY_COUNT-1 do
          if k + 1 < queue_count[c] then
            queue[c][k] := queue[c][k + 1];
          else
            undefine queue[c][k];
          endif;
        end;
        queue_count[c] := queue_count[c] - 1;
      endif;
    end;
    if Empty(entries[e].targets) then
      Release(e);
    endif;
  endif;
end;

-- ONE CLOCK EDGE

procedure Edge(issue_kind: 0..4; issue_core: Core; read_core: Core; read_mode: 0..2; direct: boolean);
var even: boolean;
    fresh_retry: boolean;
    fresh_place: 0..RETRY_DEPTH;
    merge_into: EntryId;
    merging: boolean;
    write_new: boolean;
    read_entry: EntryId;
    readers: CoreSet;
    reading: boolean;
    op: Op;
    row: Row;
    ptr: WayIndex;
    message: Message;
    victim: Message;
    retry: boolean;
    needed: 0..2;
    busy_retry: boolean;
    reference_retry: boolean;
    s: Core;
    n: Name;
    old_free: 0..ENTRY_COUNT;
    other_write: 0..1;
begin
  even := clock_phase = 0;
  fresh_retry := false;
  fresh_place := 0;

  -- The other bank writes at this edge what it decided at the edge before, which the
  -- count taken at that edge does not hold.
  other_write := 0;
  if !even & other_decision.valid then
    other_write := 1;
  endif;

  -- merge buffer write decided at the last edge (this bank on even edges, the other on odd)
  merging := false;
  write_new := false;
  if even & decision.valid & decision.message.valid then
    if decision.message.kind = UPDATE_LINE then
      for e: EntryId do
        if !merging & CanMerge(e, decision.message.line, decision.message.targets) then
          merge_into := e;
          merging := true;
        endif;
      end;
      assert merging = decision.merge_expected "merge differs from the atomic order";
    endif;
    write_new := !merging;
  endif;

  -- scheduler select, from the state before this edge
  reading := false;
  if read_mode > 0 & queue_count[read_core] > 0 then
    read_entry := queue[read_core][0];
    for c: Core do
      readers[c] := (c = read_core) | (read_mode = 2 & queue_count[c] > 0 & queue[c][0] = read_entry);
    end;
    reading := true;
  endif;

  -- The read samples the entry before this edge, so merged bytes that land now
  -- must find every core they are meant for still unserved.
  if reading then
    Read(read_entry, readers, merging & read_entry = merge_into);
  endif;

  -- The free-entry rule counts the entries free before this edge and those released at
  -- it, before the entry writes of this edge.
  old_free := FreeEntries();
  if merging then
    assert entries[merge_into].valid
           & forall c: Core do !decision.message.targets[c] | entries[merge_into].targets[c] end
      "merged bytes land after a target read the line";
  endif;

  -- new entries
  if write_new then
    Allocate(decision.message, false, direct);
  endif;
  if even & decision.valid & decision.victim.valid then
    Allocate(decision.victim, false, direct);
  endif;
  if even then
    undefine decision;
    decision.valid := false;
  endif;
  if !even & other_decision.valid then
    Allocate(other_decision, true, false);
  endif;
  if !even then
    undefine other_decision;
    other_decision.valid := false;
  endif;

  -- a4: decision of this bank, on odd edges
  if !even & compare_op.valid then
    op := compare_op;
    row := compare_row;
    ptr := pointer;
    assert SameRow(row, sram) "compare row differs from the committed row";

    retry := false;
    busy_retry := false;
    if !op.lock_command then
      if waiting_count > 0 & !SameName(waiting[0], op.name) then
        retry := true;
      elsif answer_busy & (op.opcode = READ_UNIQUE | (op.name.agent = FROM_CORE & answer_targets[op.name.core])) then
        retry := true;
        busy_retry := true;
      endif;
    endif;
    Transition(op, row, ptr, message, victim);
    needed := 0;
    if message.valid then
      needed := needed + 1;
    endif;
    if victim.valid & !Empty(victim.targets) then
      needed := needed + 1;
    endif;
    if !retry & needed > 0 & old_free < needed + other_write then
      retry := true;
    endif;

    -- atomic reference at this edge
    if !op.lock_command then
      reference_retry := Busy(op.line) & (op.opcode = READ_UNIQUE | (op.name.agent = FROM_CORE & PendingTarget(op.line, op.name.core)));
      assert !reference_retry | retry "busy line missed by the decision";
      if retry & !(waiting_count > 0 & !SameName(waiting[0], op.name)) & !reference_retry then
        assert !(STRICT_BUSY & busy_retry) "RETRY for a line that is no longer busy";
        assert !(STRICT_SPACE & !busy_retry
                 & (needed = 0
                    | (message.valid & message.kind = UPDATE_LINE & exists e: EntryId do CanMerge(e, op.line, message.targets) end)
                    | FreeEntries() > 0))
          "RETRY with a free entry";
      endif;
    endif;

    if retry then
      n := op.name;
      if !exists k: 0..RETRY_DEPTH-1 do k < waiting_count & SameName(waiting[k], n) end then
        assert waiting_count < RETRY_DEPTH "retry list overflow";
        waiting[waiting_count] := n;
        waiting_count := waiting_count + 1;
      endif;
      fresh_place := QueueRetry(n);
      fresh_retry := RETRY_LATENCY;
      if !WasRetried(n) then
        accepted[accepted_count] := n;
        accepted_count := accepted_count + 1;
      endif;
      SetPhase(n, RETRIED);
      update_row := sram;
    else
      if op.lock_command then
        s := op.name.core;
        if op.unlock & exists e: EntryId do answer_match[e] end then
          lock_port[s].phase := DRAINING;
          lock_port[s].wait := answer_match;
          for e: EntryId do
            assert answer_match[e] = (entries[e].valid & !entries[e].other_bank & entries[e].line = op.line)
              "unlock waits for other entries than the atomic order";
          end;
        else
          assert !Busy(op.line) | !op.unlock "unlock done with messages queued";
          undefine lock_port[s];
          lock_port[s].phase := IDLE;
        endif;
      else
        n := op.name;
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
        SetPhase(n, IDLE);
      endif;
      sram := row;
      pointer := ptr;
      update_row := row;
      if message.valid | victim.valid then
        decision.valid := true;
        decision.message := message;
        decision.victim := victim;
        decision.merge_expected := message.valid & message.kind = UPDATE_LINE
          & exists e: EntryId do CanMerge(e, message.line, message.targets) end;
      endif;
    endif;
    update_valid := true;
    undefine compare_op;
    compare_op.valid := false;
    undefine compare_row;
    undefine answer_busy;
    undefine answer_targets;
    undefine answer_match;
  elsif !even then
    update_valid := false;
    undefine update_row;
  endif;

  -- a2: capture the macro output
  if !even & issue_op.valid then
    read_row := sram_dout;
    undefine sram_dout;
  endif;

  -- a3: bypass the previous row on a set match, register the merge buffer answer
  if even & issue_op.valid then
    compare_op := issue_op;
    if update_valid then
      compare_row := update_row;
    else
      compare_row := read_row;
    endif;
    undefine read_row;
    answer_busy := Busy(issue_op.line);
    for c: Core do
      answer_targets[c] := PendingTarget(issue_op.line, c);
    end;
    for e: EntryId do
      answer_match[e] := entries[e].valid & !entries[e].other_bank & entries[e].line = issue_op.line;
    end;
    undefine issue_op;
    issue_op.valid := false;
  endif;
  if even then
    update_valid := false;
    undefine update_row;
  endif;

  -- a1: issue in this bank's phase, lock commands beside the bus
  if even & issue_kind > 0 then
    issue_op.valid := true;
    switch issue_kind
    case 1:
      n := retry_queue[0];
      for k: 0..RETRY_DEPTH-1 do
        if k + 1 < retry_count then
          retry_queue[k] := retry_queue[k + 1];
        else
          undefine retry_queue[k];
        endif;
      end;
      retry_count := retry_count - 1;
      issue_op.lock_command := false;
      issue_op.name := n;
      issue_op.opcode := AgentOpcode(n);
      issue_op.line := AgentLine(n);
      undefine issue_op.unlock;
      SetPhase(n, IN_BANK);
    case 2:
      n.agent := FROM_CORE;
      n.core := issue_core;
      issue_op.lock_command := false;
      issue_op.name := n;
      issue_op.opcode := core_agent[issue_core].opcode;
      issue_op.line := core_agent[issue_core].line;
      undefine issue_op.unlock;
      SetPhase(n, IN_BANK);
    case 3:
      n.agent := FROM_WRITER;
      undefine n.core;
      issue_op.lock_command := false;
      issue_op.name := n;
      issue_op.opcode := WRITE;
      issue_op.line := writer.line;
      undefine issue_op.unlock;
      SetPhase(n, IN_BANK);
    case 4:
      issue_op.lock_command := true;
      issue_op.name.agent := FROM_CORE;
      issue_op.name.core := issue_core;
      undefine issue_op.opcode;
      issue_op.unlock := lock_port[issue_core].unlock;
      issue_op.line := lock_port[issue_core].line;
      lock_port[issue_core].phase := IN_BANK;
    endswitch;
    sram_dout := sram;
  endif;

  -- unlock done
  for c: Core do
    if lock_port[c].phase = DRAINING & forall e: EntryId do !lock_port[c].wait[e] end then
      undefine lock_port[c];
      lock_port[c].phase := IDLE;
    endif;
  end;

  if !even then
    if fresh_retry then
      retry_seen := fresh_place;
    else
      retry_seen := retry_count;
    endif;
  endif;

  free_count := FreeEntries();
  clock_phase := 1 - clock_phase;
end;

function Quiet(): boolean;
begin
  return !issue_op.valid & !compare_op.valid & !decision.valid & !other_decision.valid
       & retry_count = 0
       & writer.phase = IDLE
       & (forall c: Core do
            core_agent[c].phase = IDLE & lock_port[c].phase = IDLE & queue_count[c] = 0
          end)
       & (forall e: EntryId do !entries[e].valid end);
end;

-- Retried snoops that the bus has seen, at the head of the queue.
function RetrySeen(): 0..RETRY_DEPTH;
begin
  return retry_seen;
end;

function CanIssue(kind: 0..4; c: Core): boolean;
begin
  if clock_phase != 0 then
    return kind = 0;
  endif;
  switch kind
  case 0:
    return true;
  case 1:
    return RetrySeen() > 0;
  case 2:
    return RetrySeen() = 0 & core_agent[c].phase = PENDING;
  case 3:
    return RetrySeen() = 0 & writer.phase = PENDING;
  case 4:
    return lock_port[c].phase = PENDING;
  endswitch;
  return false;
end;

-- START

startstate
begin
  clock_phase := 0;
  for w: WayIndex do
    InvalidateWay(sram, w);
  end;
  pointer := 0;
  undefine issue_op;
  issue_op.valid := false;
  undefine sram_dout;
  undefine read_row;
  undefine compare_op;
  compare_op.valid := false;
  undefine compare_row;
  undefine answer_busy;
  undefine answer_targets;
  undefine answer_match;
  update_valid := false;
  undefine update_row;
  undefine decision;
  decision.valid := false;
  undefine waiting;
  waiting_count := 0;

  for e: EntryId do
    undefine entries[e];
    entries[e].valid := false;
  end;
  undefine queue;
  free_count := ENTRY_COUNT;
  undefine other_decision;
  other_decision.valid := false;

  for c: Core do
    queue_count[c] := 0;
    undefine core_agent[c];
    core_agent[c].phase := IDLE;
    undefine lock_port[c];
    lock_port[c].phase := IDLE;
  end;
  undefine writer;
  writer.phase := IDLE;
  undefine retry_queue;
  retry_count := 0;
  retry_seen := 0;
  undefine accepted;
  accepted_count := 0;
end;

-- REQUESTS WAITING AT THE PORTS

-- Cores ask only for what their own copy allows, judged from the committed tag.
function Holder(c: Core; l: Line): boolean;
begin
  return exists w: WayIndex do RowHolds(sram, w, l) & sram[w].presence[c] end;
end;

function Owner(c: Core; l: Line): boolean;
begin
  return exists w: WayIndex do RowHolds(sram, w, l) & sram[w].lock & sram[w].owner = c end;
end;

ruleset c: Core; l: Line do
  rule "core asks to read shared"
    clock_phase = 0 & core_agent[c].phase = IDLE & !Holder(c, l)
  ==>
  begin
    core_agent[c].phase := PENDING;
    core_agent[c].opcode := READ_SHARED;
    core_agent[c].line := l;
  end;

  rule "core asks to read unique"
    clock_phase = 0 & core_agent[c].phase = IDLE & !Holder(c, l)
  ==>
  begin
    core_agent[c].phase := PENDING;
    core_agent[c].opcode := READ_UNIQUE;
    core_agent[c].line := l;
  end;

  rule "core asks to write"
    clock_phase = 0 & core_agent[c].phase = IDLE & Holder(c, l)
  ==>
  begin
    core_agent[c].phase := PENDING;
    core_agent[c].opcode := WRITE;
    core_agent[c].line := l;
  end;

  rule "core queues a lock"
    clock_phase = 0 & lock_port[c].phase = IDLE & Holder(c, l) & !Owner(c, l)
  ==>
  begin
    lock_port[c].phase := PENDING;
    lock_port[c].unlock := false;
    lock_port[c].line := l;
  end;

  rule "core queues an unlock"
    clock_phase = 0 & lock_port[c].phase = IDLE & Owner(c, l)
  ==>
  begin
    lock_port[c].phase := PENDING;
    lock_port[c].unlock := true;
    lock_port[c].line := l;
  end;
end;

ruleset l: Line do
  rule "writer asks for a write"
    clock_phase = 0 & writer.phase = IDLE
  ==>
  begin
    writer.phase := PENDING;
    writer.opcode := WRITE;
    writer.line := l;
  end;
end;

-- CLOCK

-- The other bank decides on the even edge that follows, from the same register, and
-- counts this bank's write at that edge, a merge included.
ruleset c: Core do
  rule "other bank decides an allocation"
    clock_phase = 0 & !other_decision.valid
    & (free_count >= 2 | (free_count = 1 & !decision.valid))
  ==>
  begin
    other_decision.valid := true;
    other_decision.kind := SNOOP_INVALIDATE;
    undefine other_decision.line;
    for d: Core do
      other_decision.targets[d] := d = c;
    end;
  end;
end;

ruleset issue_kind: 0..4; issue_core: Core; read_core: Core; read_mode: 0..2; direct: boolean do
  rule "clock edge"
    CanIssue(issue_kind, issue_core)
    & (read_mode = 0 | queue_count[read_core] > 0)
    & (read_mode != 2 | exists d: Core do d != read_core & queue_count[d] > 0 & queue[d][0] = queue[read_core][0] end)
    & (!direct | (clock_phase = 0 & decision.valid))
  ==>
  begin
    Edge(issue_kind, issue_core, read_core, read_mode, direct);
  end;
end;

-- PROGRESS

-- From every state, stop new requests and grant every budget: the bank and the
-- buffer must empty. The clocks run inside one rule, so the check adds few states.
rule "drain with every budget granted"
  clock_phase = 0 & !Quiet()
==>
var clocks: 0..DRAIN_CLOCKS;
    kind: 0..4;
    who: Core;
    reader: Core;
    mode: 0..2;
    found: boolean;
begin
  clocks := 0;
  while !Quiet() do
    assert clocks < DRAIN_CLOCKS "drain does not end";
    clocks := clocks + 1;

    kind := 0;
    if clock_phase = 0 then
      if RetrySeen() > 0 then
        kind := 1;
      elsif writer.phase = PENDING then
        kind := 3;
      else
        for c: Core do
          if kind = 0 & core_agent[c].phase = PENDING then
            kind := 2;
            who := c;
          elsif kind = 0 & lock_port[c].phase = PENDING then
            kind := 4;
            who := c;
          endif;
        end;
      endif;
    endif;
    found := false;
    mode := 0;
    for c: Core do
      if !found & queue_count[c] > 0 then
        reader := c;
        found := true;
        mode := 2;
      endif;
    end;
    Edge(kind, who, reader, mode, clock_phase = 0 & decision.valid);
  end;
end;

-- CONSISTENCY

invariant "queued entries hold the core as a target"
  forall c: Core do forall k: 0..ENTRY_COUNT-1 do
    k >= queue_count[c] | (entries[queue[c][k]].valid & entries[queue[c][k]].targets[c])
  end end;

-- Every entry can be taken. A reserve that leaves one entry unused fails here.
cover "every entry taken"
  FreeEntries() = 0;
