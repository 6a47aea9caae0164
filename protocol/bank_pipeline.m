-- One bank of the combining buffer, one rule firing per clock edge

const
  DEPTH: 2;
  ROWS: 2;
  BYTES: 2;

  -- 0 for the design, otherwise a known-bad variant from faults.list
  FAULT: 0;

type
  Slot: 0..DEPTH-1;
  SlotOrNone: 0..DEPTH;
  Row: 0..ROWS-1;
  RowOrNone: 0..ROWS;
  Byte: 0..BYTES-1;
  Value: 0..1;
  MaskCode: 1..3;
  Count: 0..DEPTH;
  Returns: 0..2;
  Bytes: array [Byte] of boolean;
  Data: array [Byte] of Value;

  Status: enum { Free, Open, Draining };
  Drain: enum { FullWrite, Rmw };
  RmwPhase: enum { Idle, Pending, Reading, Writing };

  Entry: record
    status: Status;
    drain: Drain;
    row: Row;
    valid: Bytes;
    merged: Bytes;
    data: Data;
  end;

  Round: record
    valid: boolean;
    row: Row;
    mask: Bytes;
    value: Value;
  end;

  Request: record
    valid: boolean;
    row: Row;
  end;

  WriteRegister: record
    valid: boolean;
    slot: Slot;
    data: Data;
  end;

  -- SRAM word of a read-modify-write: fetched at the read edge, registered
  -- one edge later, and valid to the buffer in the cycle after that
  RmwWord: record
    valid: boolean;
    data: Data;
  end;

  LateRead: record
    valid: boolean;
    row: Row;
    sram: Data;
    expect: Data;
  end;

var
  -- picker
  credits: Count;

  -- round register (edge 2), partition input register (3), lane select register (4)
  stage: array [2..4] of Round;

  -- buffer
  returned: Returns;
  entry: array [Slot] of Entry;

  -- port
  read_request: Request;
  full_write: WriteRegister;
  rmw_phase: RmwPhase;
  rmw_slot: Slot;
  rmw_discard: boolean;
  rmw_fetch: RmwWord;
  rmw_word: RmwWord;
  rmw_write_data: Data;

  -- read data pipeline, used only by the late-lookup variants
  late: array [1..2] of LateRead;

  sram: array [Row] of Data;

  -- last value merged into each byte, not hardware
  memory: array [Row] of Data;

procedure clear_round(var r: Round);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_entry(var e: Entry);
begin
  undefine e;
  e.status := Free;
end;

procedure clear_word(var w: RmwWord);
begin
  undefine w;
  w.valid := false;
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

function rmw_owns(i: Slot): boolean;
begin
  return (rmw_phase = Pending | rmw_phase = Writing | (rmw_phase = Reading & !rmw_discard))
       & rmw_slot = i;
end;

function can_start_rmw(i: Slot): boolean;
begin
  return rmw_phase = Idle & entry[i].status = Open & !full(entry[i]);
end;

-- Byte values a read returns when its lookup and SRAM read see the current state
function check_read(r: Row; sram_row: Data; expect: Data): boolean;
var
  hit: SlotOrNone;
begin
  hit := find_row(r);
  for b: Byte do
    if hit != DEPTH & entry[hit].valid[b] then
      if entry[hit].data[b] != expect[b] then
        return false;
      endif;
    elsif sram_row[b] != expect[b] then
      return false;
    endif;
  endfor;
  return true;
end;

-- Weaker check for the late-lookup variant: each byte may be as at the SRAM
-- read or as at the lookup, but never older
function check_window(r: Row; sram_row: Data; expect: Data): boolean;
var
  hit: SlotOrNone;
  value: Value;
begin
  hit := find_row(r);
  for b: Byte do
    if hit != DEPTH & entry[hit].valid[b] then
      value := entry[hit].data[b];
    else
      value := sram_row[b];
    endif;
    if value != expect[b] & value != memory[r][b] then
      return false;
    endif;
  endfor;
  return true;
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

startstate
begin
  credits := DEPTH;
  for s := 2 to 4 do
    clear_round(stage[s]);
  endfor;
  returned := 0;
  for i: Slot do
    clear_entry(entry[i]);
  endfor;
  undefine read_request;
  read_request.valid := false;
  undefine full_write;
  full_write.valid := false;
  rmw_phase := Idle;
  undefine rmw_slot;
  rmw_discard := false;
  clear_word(rmw_fetch);
  clear_word(rmw_word);
  undefine rmw_write_data;
  for k := 1 to 2 do
    undefine late[k];
    late[k].valid := false;
  endfor;

  -- rows start as written by the clear sequence
  for r: Row do
    for b: Byte do
      sram[r][b] := 0;
      memory[r][b] := 0;
    endfor;
  endfor;
end;

-- Inputs of one cycle: a read request reaching the partition (read_row),
-- a round issued by the picker (round_row, round_mask, round_value) and
-- the idle timer or threshold of a partial entry (start).  ROWS and DEPTH
-- mean none.  A round without a credit waits in the picker, which is the
-- same as not offering it, so the picker holds no round of its own.
ruleset read_row: RowOrNone;
        round_row: RowOrNone; round_mask: MaskCode; round_value: Value;
        start: SlotOrNone do
rule "clock edge"
  (round_row != ROWS | (round_mask = 1 & round_value = 0))
  & (round_row = ROWS | credits > 0)
  & (start = DEPTH | can_start_rmw(start))
==>
var
  incoming: Round;
  merge: Round;
  hit: SlotOrNone;
  target: SlotOrNone;
  read_issue: boolean;
  full_go: boolean;
  rmw_go: boolean;
  rmw_issue: boolean;
  rmw_load: boolean;
  abort: boolean;
  written: SlotOrNone;
  capture: SlotOrNone;
  was_draining: boolean;
  give_back: Returns;
  take: boolean;
  data_valid: boolean;
  owner: SlotOrNone;
  row: Row;
begin
  clear_round(incoming);
  if round_row != ROWS then
    incoming.valid := true;
    incoming.row := round_row;
    for b: Byte do
      incoming.mask[b] := ((round_mask >> b) & 1) = 1;
    endfor;
    incoming.value := round_value;
  endif;

  owner := DEPTH;
  if rmw_phase != Idle then
    owner := rmw_slot;
  endif;

  -- port control in the cycle before the edge
  read_issue := read_request.valid;
  full_go := full_write.valid & !read_issue;
  rmw_go := rmw_phase = Writing & !read_issue & !full_write.valid;
  rmw_issue := rmw_phase = Pending & !read_issue & !full_write.valid;

  assert !rmw_word.valid | rmw_phase = Reading "read-modify-write word without its read";

  -- A read-modify-write whose entry has filled is dropped and the entry goes
  -- the full-row way. The abort waits while the port issues the read or the
  -- write, because an abort in the issue cycle leaves a word in flight with
  -- no read-modify-write to take it.
  abort := false;
  if (rmw_phase = Pending | rmw_phase = Writing | (rmw_phase = Reading & !rmw_discard))
     & full(entry[owner]) & !rmw_go & (!rmw_issue | FAULT = 7) then
    abort := true;
  endif;
  rmw_load := rmw_phase = Reading & rmw_word.valid & !rmw_discard & !abort;

  written := DEPTH;
  if full_go then
    written := full_write.slot;
  elsif rmw_go then
    written := owner;
  endif;

  capture := DEPTH;
  if !full_write.valid | full_go then
    if abort then
      capture := owner;
    else
      for i: Slot do
        if capture = DEPTH & entry[i].status = Open & full(entry[i]) then
          capture := i;
        endif;
      endfor;
    endif;
  endif;

  merge := stage[4];
  hit := DEPTH;
  target := DEPTH;
  if merge.valid then
    hit := find_row(merge.row);
    if hit = DEPTH then
      target := find_free();
      assert target != DEPTH "round arrives with no free entry";
    endif;
  endif;

  give_back := 0;

  -- SRAM port
  if read_issue then
    row := read_request.row;
    if FAULT = 3 | FAULT = 5 then
      late[1].valid := true;
      late[1].row := row;
      late[1].sram := sram[row];
      late[1].expect := memory[row];
    else
      assert check_read(row, sram[row], memory[row]) "read returns what was merged before its SRAM read";
    endif;
  elsif full_go then
    sram[entry[written].row] := full_write.data;
  elsif rmw_go then
    sram[entry[written].row] := rmw_write_data;
  endif;

  -- late lookup, two edges after the SRAM read
  if FAULT = 3 | FAULT = 5 then
    if FAULT = 3 & late[2].valid then
      assert check_read(late[2].row, late[2].sram, late[2].expect) "read returns what was merged before its SRAM read";
    endif;
    if FAULT = 5 & late[2].valid then
      assert check_window(late[2].row, late[2].sram, late[2].expect) "read returns no byte older than its SRAM read";
    endif;
    late[2] := late[1];
    if !read_issue then
      undefine late[1];
      late[1].valid := false;
    endif;
  endif;

  -- read-modify-write word: fetched at the read edge, then registered
  data_valid := rmw_word.valid;
  if rmw_load then
    for b: Byte do
      if entry[owner].valid[b] then
        rmw_write_data[b] := entry[owner].data[b];
      else
        rmw_write_data[b] := rmw_word.data[b];
      endif;
      entry[owner].merged[b] := false;
    endfor;
  endif;
  rmw_word := rmw_fetch;
  if rmw_issue then
    rmw_fetch.valid := true;
    rmw_fetch.data := sram[entry[owner].row];
  else
    clear_word(rmw_fetch);
  endif;

  -- read-modify-write sequence
  switch rmw_phase
  case Idle:
    if start != DEPTH then
      rmw_phase := Pending;
      rmw_slot := start;
      entry[start].status := Draining;
      entry[start].drain := Rmw;
    endif;
  case Pending:
    if abort then
      rmw_phase := Idle;
    elsif rmw_issue then
      rmw_phase := Reading;
    endif;
  case Reading:
    if data_valid then
      if rmw_load then
        rmw_phase := Writing;
      elsif !(FAULT = 6 & rmw_discard) then
        rmw_phase := Idle;
      endif;
      if FAULT != 6 then
        rmw_discard := false;
      endif;
    elsif abort then
      rmw_discard := true;
    endif;
  case Writing:
    if rmw_go | abort then
      rmw_phase := Idle;
    endif;
  endswitch;
  if rmw_phase = Idle then
    undefine rmw_slot;
    undefine rmw_write_data;
  elsif rmw_phase != Writing then
    undefine rmw_write_data;
  endif;

  -- an aborted entry that the full write register cannot take yet waits open
  if abort & capture != owner then
    entry[owner].status := Open;
    undefine entry[owner].drain;
    for b: Byte do
      entry[owner].merged[b] := false;
    endfor;
  endif;

  -- full write register
  if capture != DEPTH then
    full_write.valid := true;
    full_write.slot := capture;
    full_write.data := entry[capture].data;
    entry[capture].status := Draining;
    entry[capture].drain := FullWrite;
    for b: Byte do
      entry[capture].merged[b] := false;
    endfor;
  elsif full_go then
    undefine full_write;
    full_write.valid := false;
  endif;

  -- merge or allocate, after any capture at this edge
  if hit != DEPTH then
    was_draining := entry[hit].status = Draining;
    for b: Byte do
      if merge.mask[b] then
        entry[hit].data[b] := merge.value;
        entry[hit].valid[b] := true;
        if was_draining then
          entry[hit].merged[b] := true;
        endif;
      endif;
    endfor;
    if !(FAULT = 4 & was_draining) then
      give_back := give_back + 1;
    endif;
  elsif target != DEPTH then
    entry[target].status := Open;
    entry[target].row := merge.row;
    for b: Byte do
      entry[target].valid[b] := merge.mask[b];
      entry[target].merged[b] := false;
      if merge.mask[b] then
        entry[target].data[b] := merge.value;
      endif;
    endfor;
  endif;
  if merge.valid then
    for b: Byte do
      if merge.mask[b] then
        memory[merge.row][b] := merge.value;
      endif;
    endfor;
  endif;

  -- write edge: free, or stay open with the bytes merged since capture
  if written != DEPTH then
    if FAULT != 1 & any_merged(entry[written]) then
      entry[written].status := Open;
      undefine entry[written].drain;
      for b: Byte do
        entry[written].valid[b] := entry[written].merged[b];
        entry[written].merged[b] := false;
        if !entry[written].valid[b] then
          undefine entry[written].data[b];
        endif;
      endfor;
      if FAULT = 2 & hit = written then
        give_back := give_back + 1;
      endif;
    else
      clear_entry(entry[written]);
      give_back := give_back + 1;
    endif;
  endif;

  -- read request register, drives the SRAM address in the next cycle
  if read_row != ROWS then
    read_request.valid := true;
    read_request.row := read_row;
  else
    undefine read_request;
    read_request.valid := false;
  endif;

  -- round pipeline and picker
  stage[4] := stage[3];
  stage[3] := stage[2];
  stage[2] := incoming;
  take := incoming.valid;

  -- credits counted one edge after the partition returns them
  assert credits + returned - (take ? 1 : 0) <= DEPTH "credit count above depth";
  credits := credits + returned - (take ? 1 : 0);
  returned := give_back;
end;
end;

-- Ownership

invariant "one entry per row"
  forall i: Slot do forall j: Slot do
    i = j | entry[i].status = Free | entry[j].status = Free | entry[i].row != entry[j].row
  endforall endforall;

invariant "full write register belongs to its entry"
  forall i: Slot do
    (entry[i].status = Draining & entry[i].drain = FullWrite)
    = (full_write.valid & full_write.slot = i)
  endforall;

invariant "read-modify-write belongs to its entry"
  forall i: Slot do
    (entry[i].status = Draining & entry[i].drain = Rmw) = rmw_owns(i)
  endforall;

-- Credits

invariant "credits, rounds and returns in flight and allocated entries add up to the depth"
  credits
  + (stage[2].valid ? 1 : 0) + (stage[3].valid ? 1 : 0) + (stage[4].valid ? 1 : 0)
  + returned + allocated() = DEPTH;

-- Data

invariant "every byte is held by its entry or by the SRAM"
  forall r: Row do forall b: Byte do
    (find_row(r) != DEPTH & entry[find_row(r)].valid[b])
      ? entry[find_row(r)].data[b] = memory[r][b]
      : sram[r][b] = memory[r][b]
  endforall endforall;

invariant "SRAM holds the last merged value once idle"
  (allocated() = 0 & !stage[2].valid & !stage[3].valid & !stage[4].valid)
  -> forall r: Row do forall b: Byte do sram[r][b] = memory[r][b] endforall endforall;

-- Progress: from every state some sequence of inputs (reads stopping)
-- lets a waiting round issue and returns every credit

liveness "a waiting round can issue"
  credits > 0;

liveness "every credit comes back"
  credits = DEPTH;
