const
  BANKS: 2;
  ROWS: 2;
  BYTES: 2;
  VALUES: 2;
  QUEUE_DEPTH: 2;

  -- faulty variants, all false in the checked model
  STALL_OFF: false;
  FORWARD_BY_ROW: false;

type
  bank_t: 0..BANKS-1;
  row_t: 0..ROWS-1;
  byte_t: 0..BYTES-1;
  value_t: 0..VALUES-1;
  line_t: array [byte_t] of value_t;
  enables_t: array [byte_t] of boolean;
  kind_t: enum { READ, FULL, PARTIAL };

  request_t: record
    kind: kind_t;
    bank: bank_t;
    row: row_t;
    enables: enables_t;
    data: line_t;
    expected: line_t;
  end;

  write_phase_t: record
    valid: boolean;
    row: row_t;
    enables: enables_t;
    data: line_t;
    forward: boolean;
  end;

  read_stage_t: record
    valid: boolean;
    bank: bank_t;
    data: line_t;
    expected: line_t;
  end;

var
  memory: array [bank_t] of array [row_t] of line_t;
  reference: array [bank_t] of array [row_t] of line_t;
  count: 0..QUEUE_DEPTH;
  queue: array [0..QUEUE_DEPTH-1] of request_t;
  write_phase: array [bank_t] of write_phase_t;
  dout: array [bank_t] of line_t;
  last_merged: array [bank_t] of line_t;
  last_row: array [bank_t] of row_t;
  sram_read: read_stage_t;
  read_register: read_stage_t;

function idle(): boolean;
begin
  return count = 0 & !sram_read.valid & !read_register.valid
    & forall b: bank_t do !write_phase[b].valid end;
end;

function forwards(r: request_t): boolean;
begin
  if r.kind != PARTIAL then return false; end;
  if FORWARD_BY_ROW then
    return !isundefined(last_row[r.bank]) & last_row[r.bank] = r.row;
  end;
  return write_phase[r.bank].valid & write_phase[r.bank].row = r.row;
end;

function stalls(r: request_t): boolean;
begin
  if STALL_OFF then return false; end;
  return write_phase[r.bank].valid & !(r.kind = PARTIAL & write_phase[r.bank].row = r.row);
end;

procedure cycle(arrives: boolean; r: request_t);
var
  merged: array [bank_t] of line_t;
  accesses: array [bank_t] of 0..2;
  next_phase: array [bank_t] of write_phase_t;
  head: request_t;
  source: line_t;
begin
  -- merge slices
  for b: bank_t do
    if write_phase[b].valid then
      if write_phase[b].forward then source := last_merged[b]; else source := dout[b]; end;
      for i: byte_t do
        if write_phase[b].enables[i] then
          merged[b][i] := write_phase[b].data[i];
        else
          merged[b][i] := source[i];
        end;
      end;
    end;
  end;

  -- output register
  if read_register.valid then
    assert read_register.data = read_register.expected "read data differs from the queue-order reference";
  end;
  undefine read_register;
  read_register.valid := false;
  if sram_read.valid then
    read_register := sram_read;
    read_register.data := dout[sram_read.bank];
  end;
  undefine sram_read;
  sram_read.valid := false;

  -- write phase
  for b: bank_t do
    accesses[b] := 0;
    undefine next_phase[b];
    next_phase[b].valid := false;
    if write_phase[b].valid then
      memory[b][write_phase[b].row] := merged[b];
      accesses[b] := 1;
      undefine dout[b];
      last_merged[b] := merged[b];
      last_row[b] := write_phase[b].row;
    end;
  end;

  -- issue
  if count > 0 then
    head := queue[0];
    if !stalls(head) then
      switch head.kind
      case READ:
        accesses[head.bank] := accesses[head.bank] + 1;
        dout[head.bank] := memory[head.bank][head.row];
        sram_read.valid := true;
        sram_read.bank := head.bank;
        sram_read.expected := head.expected;
      case FULL:
        accesses[head.bank] := accesses[head.bank] + 1;
        memory[head.bank][head.row] := head.data;
        undefine dout[head.bank];
      case PARTIAL:
        next_phase[head.bank].valid := true;
        next_phase[head.bank].row := head.row;
        next_phase[head.bank].enables := head.enables;
        next_phase[head.bank].data := head.data;
        next_phase[head.bank].forward := forwards(head);
        if !next_phase[head.bank].forward then
          accesses[head.bank] := accesses[head.bank] + 1;
          dout[head.bank] := memory[head.bank][head.row];
        end;
      end;
      for i: 0..QUEUE_DEPTH-2 do
        queue[i] := queue[i + 1];
      end;
      count := count - 1;
      undefine queue[count];
    end;
  end;

  for b: bank_t do
    assert accesses[b] <= 1 "two accesses to one bank at one edge";
    write_phase[b] := next_phase[b];
    if !FORWARD_BY_ROW & !(next_phase[b].valid & next_phase[b].forward) then
      undefine last_merged[b];
      undefine last_row[b];
    end;
    if !(next_phase[b].valid & !next_phase[b].forward) & !(sram_read.valid & sram_read.bank = b) then
      undefine dout[b];
    end;
  end;

  -- request queue, with the reference applied in queue order
  if arrives then
    queue[count] := r;
    count := count + 1;
    switch r.kind
    case READ:
      queue[count - 1].expected := reference[r.bank][r.row];
    case FULL:
      reference[r.bank][r.row] := r.data;
    case PARTIAL:
      for i: byte_t do
        if r.enables[i] then reference[r.bank][r.row][i] := r.data[i]; end;
      end;
    end;
  end;
end;

startstate
begin
  for b: bank_t do
    for w: row_t do
      for i: byte_t do
        memory[b][w][i] := 0;
        reference[b][w][i] := 0;
      end;
    end;
    undefine write_phase[b];
    write_phase[b].valid := false;
    undefine dout[b];
    undefine last_merged[b];
    undefine last_row[b];
  end;
  count := 0;
  undefine queue;
  undefine sram_read;
  sram_read.valid := false;
  undefine read_register;
  read_register.valid := false;
end;

rule "cycle without a request"
  !idle()
==>
var r: request_t;
begin
  undefine r;
  cycle(false, r);
end;

ruleset b: bank_t; w: row_t do
  rule "read"
    count < QUEUE_DEPTH
  ==>
  var r: request_t;
  begin
    undefine r;
    r.kind := READ;
    r.bank := b;
    r.row := w;
    cycle(true, r);
  end;
end;

ruleset b: bank_t; w: row_t; v0: value_t; v1: value_t do
  rule "full-word write"
    count < QUEUE_DEPTH
  ==>
  var r: request_t;
  begin
    undefine r;
    r.kind := FULL;
    r.bank := b;
    r.row := w;
    r.data[0] := v0;
    r.data[1] := v1;
    cycle(true, r);
  end;
end;

ruleset b: bank_t; w: row_t; lane: byte_t; v: value_t do
  rule "partial write"
    count < QUEUE_DEPTH
  ==>
  var r: request_t;
  begin
    undefine r;
    r.kind := PARTIAL;
    r.bank := b;
    r.row := w;
    for i: byte_t do
      r.enables[i] := (i = lane);
    end;
    r.data[lane] := v;
    cycle(true, r);
  end;
end;

invariant "memory equals the queue-order reference when idle"
  idle() -> memory = reference;
