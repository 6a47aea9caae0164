-- One bank's combining protocol as messages between picker, buffer and SRAM port

const
  DEPTH: 2;
  ROWS: 2;
  BYTES: 2;
  QUEUE: 2;
  CREDIT_QUEUE: 3;

  -- 0 for the design, otherwise a known-bad variant from faults.list
  FAULT: 0;

type
  Slot: 0..DEPTH-1;
  SlotOrNone: 0..DEPTH;
  Row: 0..ROWS-1;
  Byte: 0..BYTES-1;
  Value: 0..1;
  MaskCode: 1..3;
  Count: 0..DEPTH;
  Bytes: array [Byte] of boolean;
  Data: array [Byte] of Value;

  -- Draining is split by the message the entry waits for
  Status: enum { Free, Open, RmwWait, RmwReady, Writing };

  Entry: record
    status: Status;
    row: Row;
    valid: Bytes;
    merged: Bytes;
    data: Data;
  end;

  Kind: enum { RoundMsg, CreditMsg, WriteMsg, RmwReadMsg, RmwDataMsg, WriteDoneMsg };

  Message: record
    kind: Kind;
    slot: Slot;
    row: Row;
    mask: Bytes;
    data: Data;
    credits: 1..2;
  end;

  QueueIndex: 0..QUEUE-1;
  QueueCount: 0..QUEUE;
  Queue: record
    count: QueueCount;
    item: array [QueueIndex] of Message;
  end;

  CreditIndex: 0..CREDIT_QUEUE-1;
  CreditCount: 0..CREDIT_QUEUE;
  CreditQueue: record
    count: CreditCount;
    item: array [CreditIndex] of Message;
  end;

var
  credits: Count;
  entry: array [Slot] of Entry;
  rmw_busy: boolean;
  rmw_slot: Slot;
  rmw_data: Data;
  sram: array [Row] of Data;

  -- picker to buffer, credits back, buffer to port, port to buffer
  rounds: Queue;
  returns: CreditQueue;
  port: Queue;
  replies: Queue;

  -- last value merged into each byte, not hardware
  memory: array [Row] of Data;

procedure push(var q: Queue; m: Message);
begin
  assert q.count < QUEUE "queue overflow";
  q.item[q.count] := m;
  q.count := q.count + 1;
end;

procedure pop(var q: Queue);
begin
  for i := 0 to QUEUE - 2 do
    if i + 1 < q.count then
      q.item[i] := q.item[i + 1];
    endif;
  endfor;
  q.count := q.count - 1;
  undefine q.item[q.count];
end;

procedure give_credit(n: 1..2);
var
  m: Message;
begin
  undefine m;
  m.kind := CreditMsg;
  m.credits := n;
  assert returns.count < CREDIT_QUEUE "credit queue overflow";
  returns.item[returns.count] := m;
  returns.count := returns.count + 1;
end;

procedure clear_entry(var e: Entry);
begin
  undefine e;
  e.status := Free;
end;

function full(e: Entry): boolean;
begin
  for b: Byte do
    if !e.valid[b] then
      return false;
    endif;
  endfor;
  return true;
end;

function any_merged(e: Entry): boolean;
begin
  for b: Byte do
    if e.merged[b] then
      return true;
    endif;
  endfor;
  return false;
end;

function draining(e: Entry): boolean;
begin
  return e.status = RmwWait | e.status = RmwReady | e.status = Writing;
end;

function find_row(r: Row): SlotOrNone;
begin
  for i: Slot do
    if entry[i].status != Free & entry[i].row = r then
      return i;
    endif;
  endfor;
  return DEPTH;
end;

function find_free(): SlotOrNone;
begin
  for i: Slot do
    if entry[i].status = Free then
      return i;
    endif;
  endfor;
  return DEPTH;
end;

function allocated(): Count;
var
  n: Count;
begin
  n := 0;
  for i: Slot do
    if entry[i].status != Free then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function credits_in_flight(): 0..2 * CREDIT_QUEUE;
var
  n: 0..2 * CREDIT_QUEUE;
begin
  n := 0;
  for i: CreditIndex do
    if i < returns.count then
      n := n + returns.item[i].credits;
    endif;
  endfor;
  return n;
end;

-- Write the entry's bytes over the read-modify-write data and send them
procedure capture(i: Slot);
var
  m: Message;
begin
  undefine m;
  m.kind := WriteMsg;
  m.slot := i;
  m.row := entry[i].row;
  for b: Byte do
    if entry[i].valid[b] then
      m.data[b] := entry[i].data[b];
    else
      m.data[b] := rmw_data[b];
    endif;
    entry[i].merged[b] := false;
  endfor;
  push(port, m);
  entry[i].status := Writing;
end;

startstate
begin
  credits := DEPTH;
  for i: Slot do
    clear_entry(entry[i]);
  endfor;
  rmw_busy := false;
  undefine rmw_slot;
  undefine rmw_data;
  undefine rounds;
  rounds.count := 0;
  undefine returns;
  returns.count := 0;
  undefine port;
  port.count := 0;
  undefine replies;
  replies.count := 0;

  -- rows start as written by the clear sequence
  for r: Row do
    for b: Byte do
      sram[r][b] := 0;
      memory[r][b] := 0;
    endfor;
  endfor;
end;

-- Picker

ruleset row: Row; mask: MaskCode; value: Value do
rule "picker sends a round"
  credits > 0 & rounds.count < QUEUE
==>
var
  m: Message;
begin
  undefine m;
  m.kind := RoundMsg;
  m.row := row;
  for b: Byte do
    m.mask[b] := ((mask >> b) & 1) = 1;
    if m.mask[b] then
      m.data[b] := value;
    endif;
  endfor;
  push(rounds, m);
  credits := credits - 1;
end;
end;

rule "picker takes a credit return"
  returns.count > 0
==>
var
  m: Message;
begin
  m := returns.item[0];
  if m.kind != CreditMsg then
    error "picker: unexpected message";
  endif;
  if credits + m.credits > DEPTH then
    error "picker: credit return above depth";
  endif;
  credits := credits + m.credits;
  for i := 0 to CREDIT_QUEUE - 2 do
    if i + 1 < returns.count then
      returns.item[i] := returns.item[i + 1];
    endif;
  endfor;
  returns.count := returns.count - 1;
  undefine returns.item[returns.count];
end;

-- Combining buffer

rule "buffer takes a round"
  rounds.count > 0
==>
var
  m: Message;
  i: SlotOrNone;
begin
  m := rounds.item[0];
  pop(rounds);
  if m.kind != RoundMsg then
    error "buffer: unexpected message on the round input";
  endif;

  i := find_row(m.row);
  if i != DEPTH then
    for b: Byte do
      if m.mask[b] then
        entry[i].data[b] := m.data[b];
        entry[i].valid[b] := true;
        if draining(entry[i]) then
          entry[i].merged[b] := true;
        endif;
      endif;
    endfor;
    if FAULT = 2 & entry[i].status = Writing then
      give_credit(2);
    else
      give_credit(1);
    endif;
  else
    i := find_free();
    if i = DEPTH then
      error "buffer: round with no free entry";
    endif;
    entry[i].status := Open;
    entry[i].row := m.row;
    for b: Byte do
      entry[i].valid[b] := m.mask[b];
      entry[i].merged[b] := false;
      if m.mask[b] then
        entry[i].data[b] := m.data[b];
      endif;
    endfor;
  endif;

  for b: Byte do
    if m.mask[b] then
      memory[m.row][b] := m.data[b];
    endif;
  endfor;
end;

-- Any open entry may start its drain at any time, which covers the threshold
-- and the idle timer for every setting
ruleset i: Slot do
rule "buffer writes a full entry"
  (entry[i].status = Open | (FAULT = 4 & entry[i].status = RmwWait))
  & full(entry[i]) & port.count < QUEUE
==>
begin
  capture(i);
  if FAULT = 3 then
    clear_entry(entry[i]);
    give_credit(1);
  endif;
end;

rule "buffer starts a read-modify-write"
  entry[i].status = Open & !full(entry[i]) & !rmw_busy & port.count < QUEUE
==>
var
  m: Message;
begin
  undefine m;
  m.kind := RmwReadMsg;
  m.slot := i;
  m.row := entry[i].row;
  push(port, m);
  entry[i].status := RmwWait;
  rmw_busy := true;
  rmw_slot := i;
end;

rule "buffer writes a read-modify-write"
  entry[i].status = RmwReady & port.count < QUEUE
==>
begin
  capture(i);
  if FAULT = 3 then
    clear_entry(entry[i]);
    give_credit(1);
  endif;
end;
end;

rule "buffer takes a reply"
  replies.count > 0
==>
var
  m: Message;
  i: Slot;
begin
  m := replies.item[0];
  pop(replies);
  i := m.slot;

  switch m.kind
  case RmwDataMsg:
    if entry[i].status != RmwWait | !rmw_busy | rmw_slot != i then
      error "buffer: read-modify-write data for an entry not waiting for it";
    endif;
    rmw_data := m.data;
    entry[i].status := RmwReady;

  case WriteDoneMsg:
    if entry[i].status != Writing then
      error "buffer: write done for an entry not being written";
    endif;
    if rmw_busy & rmw_slot = i then
      rmw_busy := false;
      undefine rmw_slot;
      undefine rmw_data;
    endif;
    if FAULT != 1 & any_merged(entry[i]) then
      entry[i].status := Open;
      for b: Byte do
        entry[i].valid[b] := entry[i].merged[b];
        entry[i].merged[b] := false;
        if !entry[i].valid[b] then
          undefine entry[i].data[b];
        endif;
      endfor;
    else
      clear_entry(entry[i]);
      give_credit(1);
    endif;

  else
    error "buffer: unexpected message on the reply input";
  endswitch;
end;

-- SRAM port

rule "port serves a drain request"
  port.count > 0 & replies.count < QUEUE
==>
var
  m: Message;
  reply: Message;
begin
  m := port.item[0];
  pop(port);
  undefine reply;
  reply.slot := m.slot;

  switch m.kind
  case WriteMsg:
    sram[m.row] := m.data;
    reply.kind := WriteDoneMsg;

  case RmwReadMsg:
    reply.kind := RmwDataMsg;
    reply.data := sram[m.row];

  else
    error "port: unexpected message";
  endswitch;

  push(replies, reply);
end;

-- The lookup and the SRAM read are one step, because the read looks up the
-- buffer in the cycle in which it drives the SRAM address
ruleset row: Row do
rule "port serves a read"
  true
==>
var
  i: SlotOrNone;
begin
  i := find_row(row);
  for b: Byte do
    if i != DEPTH & entry[i].valid[b] then
      assert entry[i].data[b] = memory[row][b] "read returns every round merged before it";
    else
      assert sram[row][b] = memory[row][b] "read returns every round merged before it";
    endif;
  endfor;
end;
end;

-- Ownership

invariant "one entry per row"
  forall i: Slot do forall j: Slot do
    i = j | entry[i].status = Free | entry[j].status = Free | entry[i].row != entry[j].row
  endforall endforall;

invariant "a drain message names its own entry and row"
  forall k: QueueIndex do
    k >= port.count
    | (entry[port.item[k].slot].status != Free & entry[port.item[k].slot].row = port.item[k].row)
  endforall;

invariant "one read-modify-write in flight"
  forall i: Slot do
    (entry[i].status = RmwWait | entry[i].status = RmwReady) -> (rmw_busy & rmw_slot = i)
  endforall;

-- Credits

invariant "credits, rounds and returns in flight and allocated entries add up to the depth"
  credits + rounds.count + credits_in_flight() + allocated() = DEPTH;

-- Data

invariant "SRAM holds the last merged value once idle"
  (allocated() = 0 & rounds.count = 0 & port.count = 0 & replies.count = 0)
  -> forall r: Row do forall b: Byte do sram[r][b] = memory[r][b] endforall endforall;

-- Progress

liveness "every credit comes back"
  credits = DEPTH;
