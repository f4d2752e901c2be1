-- Token table, write pipeline and wait match of one slice, cycle by cycle

const
  -- Two ports (with BEAT_CHOICES 9) run past the five minute limit.
  PORT_COUNT: 1;
  SLOT_COUNT: 2;
  LINE_COUNT: 2;
  BANK_COUNT: 2;
  ENTRY_COUNT: 2;
  QUEUE_DEPTH: 2;
  BUSY_BANK: 0;

  -- input encodings, BEAT_CHOICES = (SLOT_COUNT + 1) ^ PORT_COUNT
  BEAT_CHOICES: 3;
  NO_BEAT: SLOT_COUNT;
  NO_WAIT: SLOT_COUNT * (LINE_COUNT + 1);
  HOST_IDLE: 0;
  FIRST_FREE: PORT_COUNT + 1;
  HOST_CHOICES: PORT_COUNT + SLOT_COUNT + 1;

type
  Port: 0..PORT_COUNT-1;
  Requester: 0..PORT_COUNT;
  Slot: 0..SLOT_COUNT-1;
  Line: 0..LINE_COUNT-1;
  Lines: 0..LINE_COUNT;
  Bank: 0..BANK_COUNT-1;
  Entry: 0..ENTRY_COUNT-1;
  Generation: 0..1;

  QueuedLine: record
    slot: Slot;
    index: Line;
    sequenceGhost: Line;
  end;

  ProducerPort: record
    ready: boolean;
    heldValid: boolean;
    heldSlot: Slot;
    heldSequenceGhost: Line;
    secondValid: boolean;
    queue: array [0..QUEUE_DEPTH-1] of QueuedLine;
    queued: 0..QUEUE_DEPTH;
  end;

  BankState: record
    writeValid: boolean;
    write: QueuedLine;
    last: Requester;
    updateValid: boolean;
    updateSlot: Slot;
    updateCount: Lines;
  end;

  Wait: record
    valid: boolean;
    entry: Entry;
    slot: Slot;
    lines: Lines;
  end;

  InsertStage: record
    valid: boolean;
    entry: Entry;
    slot: Slot;
    lines: Lines;
    taken: boolean;
    count: Lines;
  end;

  WaitEntry: record
    valid: boolean;
    slot: Slot;
    lines: Lines;
  end;

  Registers: record
    taken: array [Slot] of boolean;
    count: array [Slot] of Lines;
    nextIndex: array [Slot] of Lines;
    grantValid: boolean;
    grantSlot: Slot;
    freeValid: boolean;
    freeSlot: Slot;
    port: array [Port] of ProducerPort;
    bank: array [Bank] of BankState;
    waitPort: Wait;
    waitStage: Wait;
    insert: InsertStage;
    hit: array [Entry] of boolean;
    entry: array [Entry] of WaitEntry;
    wake: array [Entry] of boolean;
  end;

  WaitGhost: record
    pending: boolean;
    slot: Slot;
    lines: Lines;
    generation: Generation;
  end;

var
  now: Registers;

  -- Checker state. Names ending in Ghost have no hardware behind them.
  headGhost: Slot;
  ownerGhost: array [Slot] of Port;
  openGhost: array [Slot] of boolean;
  generationGhost: array [Slot] of Generation;
  sentGhost: array [Slot] of Lines;
  writtenGhost: array [Slot] of Lines;
  waitGhost: array [Entry] of WaitGhost;
  stallGhost: array [Port] of 0..PORT_COUNT + 1;

-- Address map of ring 0
function bank_of(slot: Slot; index: Line): Bank;
begin
  return (index + slot) % BANK_COUNT;
end;

function expect_second(port: ProducerPort): boolean;
begin
  return port.heldValid & !port.secondValid;
end;

-- Count updates and grants seen by a wait in this cycle
function update_wakes(registers: Registers; slot: Slot; lines: Lines): boolean;
begin
  for bank: Bank do
    if registers.bank[bank].updateValid then
      if registers.bank[bank].updateSlot = slot & registers.bank[bank].updateCount >= lines then
        return true;
      end;
    end;
  end;
  if registers.grantValid then
    if registers.grantSlot = slot & lines = 0 then
      return true;
    end;
  end;
  return false;
end;

-- The lines a wait asks for are in the SRAM, written by the tile it waits for
function wait_due(entry: Entry): boolean;
var slot: Slot;
begin
  if !waitGhost[entry].pending then
    return false;
  end;
  slot := waitGhost[entry].slot;
  if !openGhost[slot] then
    return false;
  end;
  return generationGhost[slot] = waitGhost[entry].generation & writtenGhost[slot] >= waitGhost[entry].lines;
end;

function waited_on(slot: Slot): boolean;
begin
  for entry: Entry do
    if waitGhost[entry].pending then
      if waitGhost[entry].slot = slot & waitGhost[entry].generation = generationGhost[slot] then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure clear_wait(var wait: Wait);
begin
  wait.valid := false;
  undefine wait.entry;
  undefine wait.slot;
  undefine wait.lines;
end;

-- Inputs
function beat_choices(): 0..BEAT_CHOICES * (SLOT_COUNT + 1);
var product: 0..BEAT_CHOICES * (SLOT_COUNT + 1);
begin
  product := 1;
  for port: Port do
    product := product * (SLOT_COUNT + 1);
  end;
  return product;
end;

function beat_of(beats: 0..BEAT_CHOICES-1; port: Port): 0..SLOT_COUNT;
var rest: 0..BEAT_CHOICES-1;
begin
  rest := beats;
  for other: Port do
    if other < port then
      rest := rest / (SLOT_COUNT + 1);
    end;
  end;
  return rest % (SLOT_COUNT + 1);
end;

function free_entry(): Entry;
begin
  for entry: Entry do
    if !waitGhost[entry].pending then
      return entry;
    end;
  end;
  error "no free wait entry";
end;

function entries_full(): boolean;
begin
  for entry: Entry do
    if !waitGhost[entry].pending then
      return false;
    end;
  end;
  return true;
end;

function beats_allowed(beats: 0..BEAT_CHOICES-1): boolean;
var beat: 0..SLOT_COUNT;
begin
  for port: Port do
    beat := beat_of(beats, port);
    if beat != NO_BEAT then
      if !now.port[port].ready then
        return false;
      end;
      if expect_second(now.port[port]) then
        if beat != now.port[port].heldSlot then
          return false;
        end;
      else
        if !openGhost[beat] then
          return false;
        end;
        if ownerGhost[beat] != port | sentGhost[beat] = LINE_COUNT then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

-- Grants follow ring order. A slot is freed once its tile is in the SRAM
-- and no wait on it is pending.
function host_allowed(host: 0..HOST_CHOICES-1): boolean;
var slot: Slot;
begin
  if host = HOST_IDLE then
    return true;
  end;
  if host < FIRST_FREE then
    return !now.taken[headGhost] & !openGhost[headGhost];
  end;
  slot := host - FIRST_FREE;
  return openGhost[slot] & writtenGhost[slot] = LINE_COUNT & !waited_on(slot);
end;

startstate "reset"
begin
  undefine now;
  undefine ownerGhost;
  undefine sentGhost;
  undefine writtenGhost;
  undefine waitGhost;

  for slot: Slot do
    now.taken[slot] := false;
    now.count[slot] := 0;
    now.nextIndex[slot] := 0;
    openGhost[slot] := false;
    generationGhost[slot] := 1;
  end;
  now.grantValid := false;
  now.freeValid := false;
  headGhost := 0;

  for port: Port do
    now.port[port].ready := true;
    now.port[port].heldValid := false;
    now.port[port].secondValid := false;
    now.port[port].queued := 0;
    stallGhost[port] := 0;
  end;

  for bank: Bank do
    now.bank[bank].writeValid := false;
    now.bank[bank].last := PORT_COUNT;
    now.bank[bank].updateValid := false;
  end;

  clear_wait(now.waitPort);
  clear_wait(now.waitStage);
  now.insert.valid := false;
  for entry: Entry do
    now.hit[entry] := false;
    now.entry[entry].valid := false;
    now.wake[entry] := false;
    waitGhost[entry].pending := false;
  end;

  assert BEAT_CHOICES = beat_choices() "BEAT_CHOICES does not match PORT_COUNT";
end;

-- Each rule is one clock edge, and its parameters are the inputs of that cycle.
ruleset beats: 0..BEAT_CHOICES-1; wait: 0..NO_WAIT; host: 0..HOST_CHOICES-1; busy: boolean do
rule "clock edge"
  beats_allowed(beats) &
  (wait = NO_WAIT | !entries_full()) &
  host_allowed(host)
==>
var next: Registers;
var waitInput: Wait;
var grant: boolean;
var free: boolean;
var hostSlot: Slot;
var slot: Slot;
var index: Lines;
var beat: 0..SLOT_COUNT;
var winner: Requester;
var candidate: Requester;
var found: boolean;
var requested: boolean;
var satisfied: boolean;
var head: QueuedLine;
var due: array [Entry] of boolean;
begin
  for entry: Entry do
    due[entry] := wait_due(entry);
  end;

  -- Decode inputs
  clear_wait(waitInput);
  if wait != NO_WAIT then
    waitInput.valid := true;
    waitInput.entry := free_entry();
    waitInput.slot := wait / (LINE_COUNT + 1);
    waitInput.lines := wait % (LINE_COUNT + 1);
  end;
  grant := host != HOST_IDLE & host < FIRST_FREE;
  free := host >= FIRST_FREE;
  if grant then
    hostSlot := headGhost;
  elsif free then
    hostSlot := host - FIRST_FREE;
  end;

  next := now;

  -- SRAM write and count update
  for bank: Bank do
    next.bank[bank].updateValid := false;
    undefine next.bank[bank].updateSlot;
    undefine next.bank[bank].updateCount;
    if now.bank[bank].writeValid then
      head := now.bank[bank].write;
      slot := head.slot;
      if !now.taken[slot] | !openGhost[slot] then
        error "line written into a slot that is not taken";
      end;
      if head.index != head.sequenceGhost then
        error "line written at the wrong index";
      end;
      if now.count[slot] != head.index | writtenGhost[slot] != head.index then
        error "lines of a slot written out of order";
      end;
      writtenGhost[slot] := writtenGhost[slot] + 1;
      next.count[slot] := now.count[slot] + 1;
      next.bank[bank].updateValid := true;
      next.bank[bank].updateSlot := slot;
      next.bank[bank].updateCount := now.count[slot] + 1;
    end;
  end;

  -- Grant and free in the token table
  next.grantValid := grant;
  undefine next.grantSlot;
  if grant then
    slot := hostSlot;
    next.taken[slot] := true;
    next.count[slot] := 0;
    next.nextIndex[slot] := 0;
    next.grantSlot := slot;
    ownerGhost[slot] := host - 1;
    openGhost[slot] := true;
    generationGhost[slot] := 1 - generationGhost[slot];
    sentGhost[slot] := 0;
    writtenGhost[slot] := 0;
    headGhost := (headGhost + 1) % SLOT_COUNT;
  end;

  -- Count and index of a free slot are cleared only to merge equivalent
  -- states. Both are rewritten by the next grant before anything reads them.
  if now.freeValid then
    slot := now.freeSlot;
    next.taken[slot] := false;
    next.count[slot] := 0;
    next.nextIndex[slot] := 0;
  end;
  next.freeValid := free;
  undefine next.freeSlot;
  if free then
    next.freeSlot := hostSlot;
    openGhost[hostSlot] := false;
    undefine ownerGhost[hostSlot];
    undefine sentGhost[hostSlot];
    undefine writtenGhost[hostSlot];
  end;

  -- Bank arbitration, round robin after the last winner
  for bank: Bank do
    found := false;
    winner := PORT_COUNT;
    candidate := now.bank[bank].last;
    for turn: Requester do
      if !found then
        if candidate = PORT_COUNT then
          candidate := 0;
        else
          candidate := candidate + 1;
        end;
        if candidate = PORT_COUNT then
          requested := busy & bank = BUSY_BANK;
        else
          requested := now.port[candidate].queued > 0;
          if requested then
            requested := bank_of(now.port[candidate].queue[0].slot, now.port[candidate].queue[0].index) = bank;
          end;
        end;
        if requested then
          found := true;
          winner := candidate;
        end;
      end;
    end;

    next.bank[bank].writeValid := false;
    undefine next.bank[bank].write;
    if found then
      next.bank[bank].last := winner;
      if winner != PORT_COUNT then
        next.bank[bank].writeValid := true;
        next.bank[bank].write := now.port[winner].queue[0];
        for position: 0..QUEUE_DEPTH-2 do
          next.port[winner].queue[position] := next.port[winner].queue[position + 1];
        end;
        undefine next.port[winner].queue[QUEUE_DEPTH - 1];
        next.port[winner].queued := next.port[winner].queued - 1;
      end;
    end;
  end;

  for bank: Bank do
    if next.bank[bank].writeValid then
      for other: Bank do
        if other != bank & next.bank[other].writeValid then
          if next.bank[other].write.slot = next.bank[bank].write.slot then
            error "two lines of one slot in the bank registers";
          end;
        end;
      end;
    end;
  end;

  -- Line completion takes the slot's next index
  for port: Port do
    if now.port[port].secondValid then
      slot := now.port[port].heldSlot;
      if !now.taken[slot] then
        error "line for a slot that is not taken";
      end;
      if grant & hostSlot = slot then
        error "grant meets a line completion";
      end;
      for other: Port do
        if other < port & now.port[other].secondValid then
          if now.port[other].heldSlot = slot then
            error "two lines of one slot complete together";
          end;
        end;
      end;
      index := now.nextIndex[slot];
      if index = LINE_COUNT then
        error "line for a full slot";
      end;
      next.nextIndex[slot] := index + 1;
      if next.port[port].queued = QUEUE_DEPTH then
        error "skid buffer overflow";
      end;
      next.port[port].queue[next.port[port].queued].slot := slot;
      next.port[port].queue[next.port[port].queued].index := index;
      next.port[port].queue[next.port[port].queued].sequenceGhost := now.port[port].heldSequenceGhost;
      next.port[port].queued := next.port[port].queued + 1;
    end;
  end;

  -- Beat pairing and ready
  for port: Port do
    next.port[port].secondValid := false;
    if now.port[port].secondValid then
      next.port[port].heldValid := false;
      undefine next.port[port].heldSlot;
      undefine next.port[port].heldSequenceGhost;
    end;
    beat := beat_of(beats, port);
    if beat != NO_BEAT then
      if expect_second(now.port[port]) then
        next.port[port].secondValid := true;
      else
        slot := beat;
        next.port[port].heldValid := true;
        next.port[port].heldSlot := slot;
        next.port[port].heldSequenceGhost := sentGhost[slot];
        sentGhost[slot] := sentGhost[slot] + 1;
      end;
    end;
    -- A second beat in the port register takes a queue place at the next
    -- edge, so ready counts it as queued already.
    if next.port[port].secondValid then
      next.port[port].ready := next.port[port].queued = 0;
    else
      next.port[port].ready := next.port[port].queued < QUEUE_DEPTH;
    end;
  end;

  -- Wake register and compare of held waits
  for entry: Entry do
    next.wake[entry] := now.hit[entry];
    if now.entry[entry].valid then
      if update_wakes(now, now.entry[entry].slot, now.entry[entry].lines) then
        next.wake[entry] := true;
        next.entry[entry].valid := false;
        undefine next.entry[entry].slot;
        undefine next.entry[entry].lines;
      end;
    end;
    next.hit[entry] := false;
  end;

  -- Insertion compare, with this cycle's updates bypassed in
  undefine next.insert;
  next.insert.valid := false;
  if now.insert.valid then
    satisfied := now.insert.taken & now.insert.count >= now.insert.lines;
    if update_wakes(now, now.insert.slot, now.insert.lines) then
      satisfied := true;
    end;
    if now.entry[now.insert.entry].valid then
      error "wait inserted into a busy entry";
    end;
    if satisfied then
      next.hit[now.insert.entry] := true;
    else
      next.entry[now.insert.entry].valid := true;
      next.entry[now.insert.entry].slot := now.insert.slot;
      next.entry[now.insert.entry].lines := now.insert.lines;
    end;
  end;

  -- Token table read for the wait behind
  if now.waitStage.valid then
    next.insert.valid := true;
    next.insert.entry := now.waitStage.entry;
    next.insert.slot := now.waitStage.slot;
    next.insert.lines := now.waitStage.lines;
    next.insert.taken := now.taken[now.waitStage.slot];
    next.insert.count := now.count[now.waitStage.slot];
  end;
  next.waitStage := now.waitPort;
  next.waitPort := waitInput;

  -- Head line stalls
  for port: Port do
    if now.port[port].queued > 0 & next.port[port].queued = now.port[port].queued + (now.port[port].secondValid ? 1 : 0) then
      stallGhost[port] := stallGhost[port] + 1;
      if stallGhost[port] > PORT_COUNT then
        error "head line starved at its bank";
      end;
    else
      stallGhost[port] := 0;
    end;
  end;

  -- Wakes against the SRAM contents before this edge
  for entry: Entry do
    if next.wake[entry] then
      if !waitGhost[entry].pending then
        error "wake without a wait";
      end;
      if !due[entry] then
        error "wake before the lines are in the SRAM";
      end;
      undefine waitGhost[entry];
      waitGhost[entry].pending := false;
    elsif waitGhost[entry].pending then
      if due[entry] & (now.entry[entry].valid | now.hit[entry]) then
        error "wait not woken";
      end;
      if !(next.entry[entry].valid | next.hit[entry] |
           (next.insert.valid & next.insert.entry = entry) |
           (next.waitStage.valid & next.waitStage.entry = entry) |
           (next.waitPort.valid & next.waitPort.entry = entry)) then
        error "wait lost";
      end;
    end;
  end;

  if waitInput.valid then
    slot := waitInput.slot;
    waitGhost[waitInput.entry].pending := true;
    waitGhost[waitInput.entry].slot := slot;
    waitGhost[waitInput.entry].lines := waitInput.lines;
    if openGhost[slot] then
      waitGhost[waitInput.entry].generation := generationGhost[slot];
    else
      waitGhost[waitInput.entry].generation := 1 - generationGhost[slot];
    end;
  end;

  now := next;
end;
end;
