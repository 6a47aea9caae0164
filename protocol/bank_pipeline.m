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
  -- RmwRead: address loaded, RmwWait: SRAM read done, RmwHold: word registered,
  -- RmwReady: corrected word held for the capture
  Phase: enum { RmwRead, RmwWait, RmwHold, RmwReady, Captured };

  Entry: record
    status: Status;
    phase: Phase;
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

  -- partition
  returned: Returns;
  entry: array [Slot] of Entry;
  read_request: Request;
  write_register: WriteRegister;
  rmw_busy: boolean;
  rmw_slot: Slot;
  rmw_data: Data;

  -- read data pipeline, used only by the late-lookup variant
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

function write_ready(i: Slot): boolean;
begin
  return (entry[i].status = Open & full(entry[i]))
       | (entry[i].status = Draining & entry[i].phase = RmwReady);
end;

-- The finished read-modify-write goes first so that full rows cannot starve it.
function pick_write(): SlotOrNone;
begin
  if rmw_busy & write_ready(rmw_slot) then
    return rmw_slot;
  endif;
  for i: Slot do
    if write_ready(i) then
      return i;
    endif;
  endfor;
  return DEPTH;
end;

function can_start_rmw(i: Slot; reading: boolean): boolean;
begin
  return !reading
       & pick_write() = DEPTH
       & !rmw_busy
       & entry[i].status = Open
       & !full(entry[i]);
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
  undefine write_register;
  write_register.valid := false;
  rmw_busy := false;
  undefine rmw_slot;
  undefine rmw_data;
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
-- the idle timer or threshold of a partial entry (expire).  ROWS and DEPTH
-- mean none.  A round without a credit waits in the picker, which is the
-- same as not offering it, so the picker holds no round of its own.
ruleset read_row: RowOrNone;
        round_row: RowOrNone; round_mask: MaskCode; round_value: Value;
        expire: SlotOrNone do
rule "clock edge"
  (round_row != ROWS | (round_mask = 1 & round_value = 0))
  & (round_row = ROWS | credits > 0)
  & (expire = DEPTH | can_start_rmw(expire, read_row != ROWS))
==>
var
  incoming: Round;
  merge: Round;
  hit: SlotOrNone;
  target: SlotOrNone;
  written: SlotOrNone;
  rmw_reading: SlotOrNone;
  rmw_waiting: SlotOrNone;
  rmw_holding: SlotOrNone;
  capture: SlotOrNone;
  was_draining: boolean;
  give_back: Returns;
  take: boolean;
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

  -- decisions from the state before the edge
  written := DEPTH;
  rmw_reading := DEPTH;
  rmw_waiting := DEPTH;
  rmw_holding := DEPTH;
  for i: Slot do
    if entry[i].status = Draining & entry[i].phase = RmwRead then
      rmw_reading := i;
    endif;
    if entry[i].status = Draining & entry[i].phase = RmwWait then
      rmw_waiting := i;
    endif;
    if entry[i].status = Draining & entry[i].phase = RmwHold then
      rmw_holding := i;
    endif;
  endfor;
  if !read_request.valid & write_register.valid then
    written := write_register.slot;
  endif;
  if read_request.valid | write_register.valid then
    rmw_reading := DEPTH;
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

  capture := DEPTH;
  if read_row = ROWS then
    capture := pick_write();
  endif;

  give_back := 0;

  -- SRAM port: read, drain write or read-modify-write read
  if read_request.valid then
    row := read_request.row;
    if FAULT = 3 | FAULT = 5 then
      late[1].valid := true;
      late[1].row := row;
      late[1].sram := sram[row];
      late[1].expect := memory[row];
    else
      assert check_read(row, sram[row], memory[row]) "read returns what was merged before its SRAM read";
    endif;
  elsif written != DEPTH then
    sram[entry[written].row] := write_register.data;
  elsif rmw_reading != DEPTH then
    rmw_data := sram[entry[rmw_reading].row];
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
    if !read_request.valid then
      undefine late[1];
      late[1].valid := false;
    endif;
  endif;

  -- read-modify-write progress
  if rmw_holding != DEPTH then
    entry[rmw_holding].phase := RmwReady;
  endif;
  if rmw_waiting != DEPTH then
    entry[rmw_waiting].phase := RmwHold;
  endif;
  if rmw_reading != DEPTH then
    entry[rmw_reading].phase := RmwWait;
  endif;

  -- capture for next edge's write, from the entry before any merge at this edge
  if capture != DEPTH then
    write_register.valid := true;
    write_register.slot := capture;
    for b: Byte do
      if entry[capture].valid[b] then
        write_register.data[b] := entry[capture].data[b];
      else
        write_register.data[b] := rmw_data[b];
      endif;
      entry[capture].merged[b] := false;
    endfor;
    entry[capture].status := Draining;
    entry[capture].phase := Captured;
  else
    undefine write_register;
    write_register.valid := false;
  endif;

  -- merge or allocate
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
      undefine entry[written].phase;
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
    if FAULT != 6 & rmw_busy & rmw_slot = written then
      rmw_busy := false;
      undefine rmw_slot;
      undefine rmw_data;
    endif;
  endif;

  -- start a read-modify-write
  if expire != DEPTH then
    entry[expire].status := Draining;
    entry[expire].phase := RmwRead;
    rmw_busy := true;
    rmw_slot := expire;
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

invariant "one user of the SRAM port per edge"
  (read_request.valid ? 1 : 0) + (write_register.valid ? 1 : 0)
  + (exists i: Slot do entry[i].status = Draining & entry[i].phase = RmwRead endexists ? 1 : 0) <= 1;

invariant "write register belongs to a captured entry"
  forall i: Slot do
    (entry[i].status = Draining & entry[i].phase = Captured)
    = (write_register.valid & write_register.slot = i)
  endforall;

invariant "one read-modify-write in flight"
  forall i: Slot do
    (entry[i].status = Draining & (entry[i].phase = RmwRead | entry[i].phase = RmwWait
                                    | entry[i].phase = RmwHold | entry[i].phase = RmwReady))
    -> (rmw_busy & rmw_slot = i)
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
-- lets the waiting round issue and returns every credit

liveness "a waiting round can issue"
  credits > 0;

liveness "every credit comes back"
  credits = DEPTH;
