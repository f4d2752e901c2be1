-- Slot protocol of one ring, message by message

const
  PRODUCER_COUNT: 2;
  CONSUMER_COUNT: 2;
  SLOT_COUNT: 2;
  LINE_COUNT: 2;
  ENTRY_COUNT: 2;
  LINE_DEPTH: 2;
  REQUEST_DEPTH: 3;
  READ_DEPTH: 2;
  QUEUE_DEPTH: 2;
  HOLDING_SLICE: 0;
  RING: 0;
  PARTIAL_ENTRY: 0;
  FULL_ENTRY: 1;

type
  Producer: 0..PRODUCER_COUNT-1;
  Consumer: 0..CONSUMER_COUNT-1;
  Slot: 0..SLOT_COUNT-1;
  Slots: 0..SLOT_COUNT;
  Line: 0..LINE_COUNT-1;
  Lines: 0..LINE_COUNT;
  Entry: 0..ENTRY_COUNT-1;
  Slice: 0..1;
  RingNumber: 0..0;
  Generation: 0..1;

  LineData: record
    generation: Generation;
    line: Line;
  end;

  LineMessage: record
    slot: Slot;
    data: LineData;
  end;

  RequestKind: enum { WAIT, FREE };

  Request: record
    kind: RequestKind;
    slot: Slot;
    entry: Entry;
    lines: Lines;
  end;

  ReadMessage: record
    slot: Slot;
    line: Line;
  end;

  CreditMessage: record
    source: Slice;
    ring: RingNumber;
    count: Slots;
  end;

  WaitEntry: record
    valid: boolean;
    slot: Slot;
    lines: Lines;
  end;

  ProducerPhase: enum { PRODUCER_IDLE, RESERVING, WRITING };

  ProducerState: record
    phase: ProducerPhase;
    slot: Slot;
    sent: Lines;
    generation: Generation;
  end;

  EntryPhase: enum { UNUSED, PENDING, DONE };

  ConsumerState: record
    expected: Generation;
    entry: array [Entry] of EntryPhase;
    asked: array [Entry] of Lines;
    woken: Lines;
    nextRead: Lines;
    reading: 0..READ_DEPTH;
  end;

var
  -- reserve counter and token table
  head: Slot;
  tail: Slot;
  free: Slots;
  taken: array [Slot] of boolean;
  count: array [Slot] of Lines;
  sram: array [Slot] of array [Line] of LineData;
  waits: array [Consumer] of array [Entry] of WaitEntry;

  -- credit path into slice 1, whose engines produce into the ring
  pendingCredit: Slots;
  queue: array [0..QUEUE_DEPTH-1] of CreditMessage;
  queued: 0..QUEUE_DEPTH;
  clusterCredit: Slots;

  -- channels
  reserveRequest: array [Producer] of boolean;
  grantValid: array [Producer] of boolean;
  grantSlot: array [Producer] of Slot;
  lineChannel: array [Producer] of array [0..LINE_DEPTH-1] of LineMessage;
  lineUsed: array [Producer] of 0..LINE_DEPTH;
  -- Waits and frees of a consumer port share one ordered channel, because a
  -- wait accepted after a free has to see the slot free.
  requestChannel: array [Consumer] of array [0..REQUEST_DEPTH-1] of Request;
  requestUsed: array [Consumer] of 0..REQUEST_DEPTH;
  readChannel: array [Consumer] of array [0..READ_DEPTH-1] of ReadMessage;
  readUsed: array [Consumer] of 0..READ_DEPTH;
  dataChannel: array [Consumer] of array [0..READ_DEPTH-1] of LineData;
  dataUsed: array [Consumer] of 0..READ_DEPTH;
  wake: array [Consumer] of array [Entry] of boolean;

  -- agents
  producers: array [Producer] of ProducerState;
  consumers: array [Consumer] of ConsumerState;

  -- checker state
  generation: array [Slot] of Generation;
  owner: array [Slot] of Producer;

function next_slot(slot: Slot): Slot;
begin
  if slot = SLOT_COUNT - 1 then
    return 0;
  end;
  return slot + 1;
end;

function max_lines(a: Lines; b: Lines): Lines;
begin
  if a > b then
    return a;
  end;
  return b;
end;

function requested(): Slots;
var total: Slots;
begin
  total := 0;
  for producer: Producer do
    if reserveRequest[producer] then
      total := total + 1;
    end;
  end;
  return total;
end;

function queued_credit(): 0..QUEUE_DEPTH * SLOT_COUNT;
var total: 0..QUEUE_DEPTH * SLOT_COUNT;
begin
  total := 0;
  for index: 0..QUEUE_DEPTH-1 do
    if index < queued then
      total := total + queue[index].count;
    end;
  end;
  return total;
end;

-- Wake matching
procedure send_wake(consumer: Consumer; entry: Entry);
begin
  if wake[consumer][entry] then
    error "second wake for one entry";
  end;
  wake[consumer][entry] := true;
  waits[consumer][entry].valid := false;
  undefine waits[consumer][entry].slot;
  undefine waits[consumer][entry].lines;
end;

procedure compare_waits(slot: Slot);
begin
  for consumer: Consumer do
    for entry: Entry do
      if waits[consumer][entry].valid then
        if waits[consumer][entry].slot = slot & count[slot] >= waits[consumer][entry].lines then
          send_wake(consumer, entry);
        end;
      end;
    end;
  end;
end;

-- FIFO heads
procedure pop_line(producer: Producer);
begin
  for index: 0..LINE_DEPTH-2 do
    lineChannel[producer][index] := lineChannel[producer][index + 1];
  end;
  undefine lineChannel[producer][LINE_DEPTH - 1];
  lineUsed[producer] := lineUsed[producer] - 1;
end;

procedure pop_request(consumer: Consumer);
begin
  for index: 0..REQUEST_DEPTH-2 do
    requestChannel[consumer][index] := requestChannel[consumer][index + 1];
  end;
  undefine requestChannel[consumer][REQUEST_DEPTH - 1];
  requestUsed[consumer] := requestUsed[consumer] - 1;
end;

procedure pop_read(consumer: Consumer);
begin
  for index: 0..READ_DEPTH-2 do
    readChannel[consumer][index] := readChannel[consumer][index + 1];
  end;
  undefine readChannel[consumer][READ_DEPTH - 1];
  readUsed[consumer] := readUsed[consumer] - 1;
end;

procedure pop_data(consumer: Consumer);
begin
  for index: 0..READ_DEPTH-2 do
    dataChannel[consumer][index] := dataChannel[consumer][index + 1];
  end;
  undefine dataChannel[consumer][READ_DEPTH - 1];
  dataUsed[consumer] := dataUsed[consumer] - 1;
end;

procedure pop_queue();
begin
  for index: 0..QUEUE_DEPTH-2 do
    queue[index] := queue[index + 1];
  end;
  undefine queue[QUEUE_DEPTH - 1];
  queued := queued - 1;
end;

procedure post_request(consumer: Consumer; kind: RequestKind; entry: Entry; lines: Lines);
begin
  requestChannel[consumer][requestUsed[consumer]].kind := kind;
  requestChannel[consumer][requestUsed[consumer]].slot := consumer;
  if kind = WAIT then
    requestChannel[consumer][requestUsed[consumer]].entry := entry;
    requestChannel[consumer][requestUsed[consumer]].lines := lines;
  end;
  requestUsed[consumer] := requestUsed[consumer] + 1;
end;

procedure start_round(consumer: Consumer);
begin
  for entry: Entry do
    consumers[consumer].entry[entry] := UNUSED;
    undefine consumers[consumer].asked[entry];
  end;
  consumers[consumer].woken := 0;
  consumers[consumer].nextRead := 0;
  consumers[consumer].reading := 0;
end;

startstate "reset"
begin
  undefine head;
  undefine tail;
  undefine sram;
  undefine waits;
  undefine queue;
  undefine grantSlot;
  undefine lineChannel;
  undefine requestChannel;
  undefine readChannel;
  undefine dataChannel;
  undefine producers;
  undefine consumers;
  undefine owner;

  head := 0;
  tail := 0;
  free := SLOT_COUNT;
  for slot: Slot do
    taken[slot] := false;
    count[slot] := 0;
    generation[slot] := 1;
  end;
  for consumer: Consumer do
    for entry: Entry do
      waits[consumer][entry].valid := false;
      wake[consumer][entry] := false;
    end;
    requestUsed[consumer] := 0;
    readUsed[consumer] := 0;
    dataUsed[consumer] := 0;
    consumers[consumer].expected := 0;
    start_round(consumer);
  end;

  pendingCredit := 0;
  queued := 0;
  clusterCredit := SLOT_COUNT;

  for producer: Producer do
    reserveRequest[producer] := false;
    grantValid[producer] := false;
    lineUsed[producer] := 0;
    producers[producer].phase := PRODUCER_IDLE;
  end;
end;

-- Producers
ruleset producer: Producer do

  rule "producer reserves"
    producers[producer].phase = PRODUCER_IDLE & clusterCredit > 0
  ==>
  begin
    clusterCredit := clusterCredit - 1;
    reserveRequest[producer] := true;
    producers[producer].phase := RESERVING;
  end;

  rule "producer takes grant"
    grantValid[producer]
  ==>
  begin
    if producers[producer].phase != RESERVING then
      error "grant to a producer that did not reserve";
    end;
    producers[producer].phase := WRITING;
    producers[producer].slot := grantSlot[producer];
    producers[producer].sent := 0;
    producers[producer].generation := generation[grantSlot[producer]];
    grantValid[producer] := false;
    undefine grantSlot[producer];
  end;

  rule "producer writes line"
    producers[producer].phase = WRITING & lineUsed[producer] < LINE_DEPTH
  ==>
  var position: 0..LINE_DEPTH-1;
  begin
    position := lineUsed[producer];
    lineChannel[producer][position].slot := producers[producer].slot;
    lineChannel[producer][position].data.generation := producers[producer].generation;
    lineChannel[producer][position].data.line := producers[producer].sent;
    lineUsed[producer] := lineUsed[producer] + 1;
    producers[producer].sent := producers[producer].sent + 1;
    if producers[producer].sent = LINE_COUNT then
      producers[producer].phase := PRODUCER_IDLE;
      undefine producers[producer].slot;
      undefine producers[producer].sent;
      undefine producers[producer].generation;
    end;
  end;

end;

-- Reservation unit
ruleset producer: Producer do

  rule "slice grants reservation"
    reserveRequest[producer] & !grantValid[producer]
  ==>
  begin
    -- Engines reserve only against credits, so an empty ring here means a
    -- credit was returned before its slot was.
    if free = 0 then
      error "reservation on a ring without free slots";
    end;
    if taken[head] then
      error "head slot is still taken";
    end;
    if !isundefined(owner[head]) then
      error "slot granted while owned";
    end;
    taken[head] := true;
    count[head] := 0;
    generation[head] := 1 - generation[head];
    owner[head] := producer;
    grantValid[producer] := true;
    grantSlot[producer] := head;
    reserveRequest[producer] := false;
    compare_waits(head);
    head := next_slot(head);
    free := free - 1;
  end;

end;

-- Line writes
ruleset producer: Producer do

  rule "slice writes line"
    lineUsed[producer] > 0
  ==>
  var slot: Slot;
  var data: LineData;
  begin
    slot := lineChannel[producer][0].slot;
    data := lineChannel[producer][0].data;
    if !taken[slot] then
      error "line for a slot that is not taken";
    end;
    if owner[slot] != producer then
      error "line from a producer that does not own the slot";
    end;
    if count[slot] = LINE_COUNT then
      error "line for a full slot";
    end;
    if data.line != count[slot] then
      error "line out of order";
    end;
    sram[slot][count[slot]] := data;
    count[slot] := count[slot] + 1;
    compare_waits(slot);
    pop_line(producer);
  end;

end;

-- Waits and frees
ruleset consumer: Consumer do

  rule "slice takes wait or free"
    requestUsed[consumer] > 0
  ==>
  var request: Request;
  begin
    request := requestChannel[consumer][0];
    if request.kind = WAIT then
      if waits[consumer][request.entry].valid | wake[consumer][request.entry] then
        error "wait posted to a busy entry";
      end;
      waits[consumer][request.entry].valid := true;
      waits[consumer][request.entry].slot := request.slot;
      waits[consumer][request.entry].lines := request.lines;
      if taken[request.slot] & count[request.slot] >= request.lines then
        send_wake(consumer, request.entry);
      end;
    else
      if !taken[request.slot] then
        error "free of a slot that is not taken";
      end;
      taken[request.slot] := false;
      count[request.slot] := 0;
      undefine owner[request.slot];
    end;
    pop_request(consumer);
  end;

  rule "slice reads line"
    readUsed[consumer] > 0 & dataUsed[consumer] < READ_DEPTH
  ==>
  var request: ReadMessage;
  begin
    request := readChannel[consumer][0];
    if isundefined(sram[request.slot][request.line].line) then
      error "read of a line never written";
    end;
    dataChannel[consumer][dataUsed[consumer]] := sram[request.slot][request.line];
    dataUsed[consumer] := dataUsed[consumer] + 1;
    pop_read(consumer);
  end;

end;

-- Tail and credits
rule "tail advances"
  free < SLOT_COUNT & !taken[tail]
==>
begin
  tail := next_slot(tail);
  free := free + 1;
  pendingCredit := pendingCredit + 1;
end;

rule "aggregator sends credit"
  pendingCredit > 0 & queued < QUEUE_DEPTH
==>
begin
  queue[queued].source := HOLDING_SLICE;
  queue[queued].ring := RING;
  queue[queued].count := pendingCredit;
  queued := queued + 1;
  pendingCredit := 0;
end;

rule "producing slice returns credit"
  queued > 0
==>
begin
  if queue[0].source != HOLDING_SLICE | queue[0].ring != RING then
    error "credit for a ring the cluster does not produce into";
  end;
  if clusterCredit + queue[0].count > SLOT_COUNT then
    error "more credits than slots";
  end;
  clusterCredit := clusterCredit + queue[0].count;
  pop_queue();
end;

-- Consumers. Consumer c reads and frees every tile of slot c.
ruleset consumer: Consumer do

  ruleset lines: 0..LINE_COUNT-1 do
    rule "consumer posts partial wait"
      consumers[consumer].entry[PARTIAL_ENTRY] = UNUSED &
      consumers[consumer].entry[FULL_ENTRY] != DONE &
      requestUsed[consumer] < REQUEST_DEPTH
    ==>
    begin
      post_request(consumer, WAIT, PARTIAL_ENTRY, lines);
      consumers[consumer].entry[PARTIAL_ENTRY] := PENDING;
      consumers[consumer].asked[PARTIAL_ENTRY] := lines;
    end;
  end;

  rule "consumer posts full wait"
    consumers[consumer].entry[FULL_ENTRY] = UNUSED & requestUsed[consumer] < REQUEST_DEPTH
  ==>
  begin
    post_request(consumer, WAIT, FULL_ENTRY, LINE_COUNT);
    consumers[consumer].entry[FULL_ENTRY] := PENDING;
    consumers[consumer].asked[FULL_ENTRY] := LINE_COUNT;
  end;

  ruleset entry: Entry do
    rule "consumer takes wake"
      wake[consumer][entry]
    ==>
    begin
      if consumers[consumer].entry[entry] != PENDING then
        error "wake for an entry without a wait";
      end;
      for line: Line do
        if line < consumers[consumer].asked[entry] then
          if isundefined(sram[consumer][line].line) then
            error "wake before the line was written";
          end;
          if sram[consumer][line].generation != consumers[consumer].expected then
            error "wake on another tile's line";
          end;
        end;
      end;
      consumers[consumer].woken := max_lines(consumers[consumer].woken, consumers[consumer].asked[entry]);
      consumers[consumer].entry[entry] := DONE;
      undefine consumers[consumer].asked[entry];
      wake[consumer][entry] := false;
    end;
  end;

  rule "consumer reads"
    consumers[consumer].nextRead < consumers[consumer].woken &
    consumers[consumer].reading < READ_DEPTH &
    readUsed[consumer] < READ_DEPTH
  ==>
  begin
    readChannel[consumer][readUsed[consumer]].slot := consumer;
    readChannel[consumer][readUsed[consumer]].line := consumers[consumer].nextRead;
    readUsed[consumer] := readUsed[consumer] + 1;
    consumers[consumer].nextRead := consumers[consumer].nextRead + 1;
    consumers[consumer].reading := consumers[consumer].reading + 1;
  end;

  rule "consumer takes data"
    dataUsed[consumer] > 0
  ==>
  var line: Lines;
  begin
    if consumers[consumer].reading = 0 then
      error "data without a read";
    end;
    line := consumers[consumer].nextRead - consumers[consumer].reading;
    if dataChannel[consumer][0].generation != consumers[consumer].expected then
      error "read returned another tile's line";
    end;
    if dataChannel[consumer][0].line != line then
      error "read returned the wrong line";
    end;
    consumers[consumer].reading := consumers[consumer].reading - 1;
    pop_data(consumer);
  end;

  rule "consumer frees"
    consumers[consumer].entry[FULL_ENTRY] = DONE &
    consumers[consumer].entry[PARTIAL_ENTRY] != PENDING &
    consumers[consumer].nextRead = LINE_COUNT &
    consumers[consumer].reading = 0 &
    requestUsed[consumer] < REQUEST_DEPTH
  ==>
  begin
    post_request(consumer, FREE, 0, 0);
    consumers[consumer].expected := 1 - consumers[consumer].expected;
    start_round(consumer);
  end;

end;

-- Ownership
invariant "a slot is taken exactly while it has an owner"
  forall slot: Slot do
    taken[slot] = !isundefined(owner[slot])
  end;

invariant "a writing producer owns its slot"
  forall producer: Producer do
    producers[producer].phase = WRITING ->
      (taken[producers[producer].slot] & owner[producers[producer].slot] = producer)
  end;

-- Credits
invariant "every slot is with the cluster, the ring or on its way back"
  clusterCredit + requested() + (SLOT_COUNT - free) + pendingCredit + queued_credit() = SLOT_COUNT;

liveness "every freed slot is credited"
  pendingCredit = 0 & queued = 0;

liveness "every wait wakes"
  forall consumer: Consumer do
    forall entry: Entry do
      !waits[consumer][entry].valid
    end
  end;
