const
  CLUSTERS: 2;
  DMA: 2;
  SOURCES: 3;
  CHANNELS: 2;
  CELLS: 2;
  CELL_WORDS: 2;
  BUDGET: 2;
  SECOND_BUDGET: 1;
  WINDOW_SLOTS: 2;
  VOQ_DEPTH: 2;
  DMA_VOQ_DEPTH: 1;
  CHANNEL_DEPTH: 1;
  MAX_WORDS: 3;
  MAX_WRITE_WORDS: 2;
  READ_SHAPES: 4;
  STAMP_MAX: 15;
  DMA_VALUE: 5;

  -- withdrawn or faulty variants, all false in the checked model
  TWO_CYCLE_ENQUEUE: false;
  GRANT_PAST_WAITING: false;
  READ_PAST_WRITE: false;
  DMA_BY_BEAT: false;

type
  cluster_t: 0..CLUSTERS-1;
  source_t: 0..SOURCES-1;
  channel_t: 0..CHANNELS-1;
  cell_t: 0..CELLS-1;
  word_t: 0..CELL_WORDS-1;
  seq_t: 0..BUDGET-1;
  count_t: 0..BUDGET;
  slot_t: 0..WINDOW_SLOTS-1;
  index_t: 0..MAX_WORDS-1;
  length_t: 1..MAX_WORDS;
  position_t: 0..CELLS*CELL_WORDS-1;
  value_t: 0..DMA_VALUE;
  stamp_t: 0..STAMP_MAX;
  entry_t: 0..VOQ_DEPTH-1;
  pick_t: 0..4;
  read_shape_t: 0..3;
  write_shape_t: 0..1;

  op_t: enum { READ, WRITE, LINK_WRITE };
  command_state_t: enum { ABSENT, WAITING, TAKEN, ANSWERED };

  command_t: record
    state: command_state_t;
    op: op_t;
    position: position_t;
    length: length_t;
    link_end: boolean;
  end;

  header_t: record
    write: boolean;
    cell: cell_t;
    word: word_t;
    waiting: boolean;
    void: boolean;
    seq: seq_t;
    slot: slot_t;
    index: index_t;
    stamp: stamp_t;
  end;

  voq_t: record
    count: 0..VOQ_DEPTH;
    entry: array [entry_t] of header_t;
  end;

  request_t: record
    write: boolean;
    cell: cell_t;
    word: word_t;
    value: value_t;
    cluster: cluster_t;
    seq: seq_t;
    slot: slot_t;
    index: index_t;
  end;

  channel_queue_t: record
    count: 0..CHANNEL_DEPTH;
    entry: array [0..CHANNEL_DEPTH-1] of request_t;
  end;

  window_t: record
    busy: boolean;
    cluster: cluster_t;
    seq: seq_t;
    length: length_t;
    cell: array [index_t] of cell_t;
    word: array [index_t] of word_t;
    expected: array [index_t] of value_t;
    data: array [index_t] of value_t;
    done: array [index_t] of boolean;
  end;

  write_slot_state_t: enum { FREE, PULL, ALIGN, LOADED, HELD };

  write_slot_t: record
    state: write_slot_state_t;
    seq: seq_t;
    position: position_t;
    length: length_t;
    link_end: boolean;
    ungranted: 0..MAX_WORDS;
  end;

  dma_state_t: enum { DMA_IDLE, DMA_PART, DMA_HELD };

  second_half_t: record
    valid: boolean;
    cluster: cluster_t;
    seq: seq_t;
    slot: slot_t;
  end;

var
  phase: 0..1;
  link_end: array [cell_t] of boolean;
  command: array [cluster_t] of array [seq_t] of command_t;
  issued: array [cluster_t] of count_t;
  taken: array [cluster_t] of count_t;
  effective: array [cluster_t] of count_t;
  pull_pending: array [cluster_t] of boolean;
  write_slot: array [cluster_t] of write_slot_t;
  window: array [slot_t] of window_t;
  voq: array [source_t] of array [channel_t] of voq_t;
  channel_queue: array [channel_t] of channel_queue_t;
  dma_state: dma_state_t;
  dma_cell: cell_t;
  dma_ungranted: 0..CELL_WORDS;
  dma_issued: 0..1;
  dma_first: boolean;
  dma_before: array [word_t] of value_t;
  second_half: second_half_t;
  moved: boolean;
  memory: array [cell_t] of array [word_t] of value_t;
  queued: array [cell_t] of array [word_t] of value_t;

-- chain geometry

function next_cell(c: cell_t): cell_t;
begin
  if c = 0 then return 1; else return 0; end;
end;

function start_cell(p: position_t): cell_t;
begin
  return p / CELL_WORDS;
end;

function offset_of(p: position_t; k: index_t): 0..3;
begin
  return (p % CELL_WORDS) + k;
end;

function word_of(p: position_t; k: index_t): word_t;
begin
  return offset_of(p, k) % CELL_WORDS;
end;

function in_next_cell(p: position_t; k: index_t): boolean;
begin
  return offset_of(p, k) >= CELL_WORDS;
end;

function cell_of(p: position_t; k: index_t): cell_t;
begin
  if in_next_cell(p, k) then return next_cell(start_cell(p)); end;
  return start_cell(p);
end;

function write_value(c: cluster_t; s: seq_t): value_t;
begin
  return 1 + CELL_WORDS * c + s;
end;

-- room in the queues of one source

function capacity(s: source_t): 0..VOQ_DEPTH;
begin
  if s = DMA then return DMA_VOQ_DEPTH; end;
  return VOQ_DEPTH;
end;

function pending_headers(c: cluster_t; ch: channel_t): 0..MAX_WORDS;
var n: 0..MAX_WORDS; w: window_t;
begin
  n := 0;
  if second_half.valid & second_half.cluster = c then
    w := window[second_half.slot];
    for k: index_t do
      if k < w.length then
        if in_next_cell(command[c][second_half.seq].position, k) & w.word[k] = ch then
          if !command[c][second_half.seq].link_end then n := n + 1; end;
        end;
      end;
    end;
  end;
  return n;
end;

function read_room(c: cluster_t; p: position_t; n: length_t): boolean;
var need: 0..MAX_WORDS;
begin
  for ch: channel_t do
    need := 0;
    for k: index_t do
      if k < n & word_of(p, k) = ch then need := need + 1; end;
    end;
    if voq[c][ch].count + need + pending_headers(c, ch) > VOQ_DEPTH then return false; end;
  end;
  return true;
end;

function write_room(c: cluster_t): boolean;
var need: 0..MAX_WORDS; ws: write_slot_t;
begin
  ws := write_slot[c];
  for ch: channel_t do
    need := 0;
    for k: index_t do
      if k < ws.length & word_of(ws.position, k) = ch then
        if !(in_next_cell(ws.position, k) & ws.link_end) then need := need + 1; end;
      end;
    end;
    if voq[c][ch].count + need + pending_headers(c, ch) > VOQ_DEPTH then return false; end;
  end;
  return true;
end;

function free_window(): boolean;
begin
  return exists s: slot_t do !window[s].busy end;
end;

function write_outstanding(c: cluster_t): boolean;
begin
  return write_slot[c].state = PULL | write_slot[c].state = ALIGN | write_slot[c].state = LOADED;
end;

-- splitter choice

function can_take(c: cluster_t): boolean;
var cmd: command_t;
begin
  if taken[c] >= issued[c] then return false; end;
  if !READ_PAST_WRITE & write_outstanding(c) then return false; end;
  cmd := command[c][taken[c]];
  switch cmd.op
  case READ:
    return free_window() & read_room(c, cmd.position, cmd.length);
  case WRITE:
    return write_slot[c].state = FREE;
  else
    return true;
  end;
end;

function can_load(c: cluster_t): boolean;
begin
  return write_slot[c].state = LOADED & write_room(c);
end;

function eligible(pick: pick_t): boolean;
begin
  switch pick
  case 0:
    return !(exists c: cluster_t do can_take(c) | can_load(c) end);
  case 1, 2:
    return can_take(pick - 1);
  else
    return can_load(pick - 3);
  end;
end;

function dma_can_enqueue(): boolean;
begin
  if DMA_BY_BEAT & dma_state = DMA_PART then
    return voq[DMA][1].count < DMA_VOQ_DEPTH;
  end;
  if dma_issued = 1 | dma_state != DMA_IDLE then return false; end;
  if DMA_BY_BEAT then return voq[DMA][0].count < DMA_VOQ_DEPTH; end;
  return forall ch: channel_t do voq[DMA][ch].count < DMA_VOQ_DEPTH end;
end;

-- queue helpers

procedure voq_push(s: source_t; ch: channel_t; h: header_t);
begin
  moved := true;
  assert voq[s][ch].count < capacity(s) "header enqueued into a full queue";
  voq[s][ch].entry[voq[s][ch].count] := h;
  voq[s][ch].count := voq[s][ch].count + 1;
end;

procedure voq_pop(s: source_t; ch: channel_t);
begin
  for i: entry_t do
    if i + 1 < voq[s][ch].count then
      voq[s][ch].entry[i] := voq[s][ch].entry[i + 1];
    end;
  end;
  voq[s][ch].count := voq[s][ch].count - 1;
  undefine voq[s][ch].entry[voq[s][ch].count];
end;

procedure take_effect(c: cluster_t; s: seq_t);
begin
  assert s = effective[c] "commands of one cluster take effect out of issue order";
  effective[c] := effective[c] + 1;
end;

procedure answer(c: cluster_t; s: seq_t);
begin
  assert command[c][s].state = TAKEN "push beat for a command that is not in flight";
  command[c][s].state := ANSWERED;
  undefine command[c][s].op;
  undefine command[c][s].position;
  undefine command[c][s].length;
  undefine command[c][s].link_end;
end;

procedure window_check_done(s: slot_t);
var w: window_t; torn_new: boolean; torn_old: boolean;
begin
  w := window[s];
  if forall k: index_t do k >= w.length | w.done[k] end then
    torn_new := false;
    torn_old := false;
    if dma_issued = 1 then
      for k: index_t do
        if k < w.length & w.cell[k] = dma_cell then
          if w.data[k] = DMA_VALUE then torn_new := true; end;
          if w.data[k] = dma_before[w.word[k]] then torn_old := true; end;
        end;
      end;
    end;
    assert !(torn_new & torn_old) "window sees a DMA cell write in part";
    for k: index_t do
      if k < w.length then
        assert w.data[k] = w.expected[k] "window word is not the last write queued before the window";
      end;
    end;
    answer(w.cluster, w.seq);
    undefine window[s];
    window[s].busy := false;
  end;
end;

-- channel return

procedure deliver(r: request_t; v: value_t);
begin
  assert window[r.slot].busy "read data for a free window slot";
  assert window[r.slot].cluster = r.cluster & window[r.slot].seq = r.seq "read data for a window slot owned by another command";
  assert r.index < window[r.slot].length "read data for a word that the window does not hold";
  assert !window[r.slot].done[r.index] "read data twice for one window word";
  window[r.slot].data[r.index] := v;
  window[r.slot].done[r.index] := true;
  window_check_done(r.slot);
end;

procedure serve(ch: channel_t);
var r: request_t;
begin
  moved := true;
  r := channel_queue[ch].entry[0];
  for i: 0..CHANNEL_DEPTH-1 do
    if i + 1 < channel_queue[ch].count then
      channel_queue[ch].entry[i] := channel_queue[ch].entry[i + 1];
    end;
  end;
  channel_queue[ch].count := channel_queue[ch].count - 1;
  undefine channel_queue[ch].entry[channel_queue[ch].count];
  if r.write then
    memory[r.cell][r.word] := r.value;
  else
    deliver(r, memory[r.cell][r.word]);
  end;
end;

-- channel grant

procedure grant_write_data(s: source_t; h: header_t; var r: request_t);
begin
  if s = DMA then
    assert dma_state != DMA_IDLE & dma_ungranted > 0 "DMA word granted with no DMA data held";
    r.value := DMA_VALUE;
    dma_ungranted := dma_ungranted - 1;
    if dma_ungranted = 0 & dma_state = DMA_HELD then
      dma_state := DMA_IDLE;
    end;
  else
    assert write_slot[s].state = HELD "write word granted from a write slot that holds no queued write";
    assert write_slot[s].seq = h.seq "write word granted from a write slot owned by another command";
    assert write_slot[s].ungranted > 0 "write slot granted more words than it holds";
    r.value := write_value(s, h.seq);
    write_slot[s].ungranted := write_slot[s].ungranted - 1;
    if write_slot[s].ungranted = 0 then
      undefine write_slot[s];
      write_slot[s].state := FREE;
    end;
  end;
end;

function oldest(ch: channel_t): 0..SOURCES;
var best: 0..SOURCES; h: header_t;
begin
  best := SOURCES;
  for s: source_t do
    if voq[s][ch].count > 0 then
      h := voq[s][ch].entry[0];
      if !(GRANT_PAST_WAITING & h.waiting) then
        if best = SOURCES then
          best := s;
        elsif h.stamp < voq[best][ch].entry[0].stamp then
          best := s;
        end;
      end;
    end;
  end;
  return best;
end;

function grant_acts(ch: channel_t): boolean;
var best: 0..SOURCES; h: header_t;
begin
  best := oldest(ch);
  if best = SOURCES then return false; end;
  h := voq[best][ch].entry[0];
  if h.waiting then return false; end;
  return h.void | channel_queue[ch].count < CHANNEL_DEPTH;
end;

procedure grant(ch: channel_t);
var
  best: source_t;
  h: header_t;
  r: request_t;
begin
  if !grant_acts(ch) then return; end;
  best := oldest(ch);
  h := voq[best][ch].entry[0];
  moved := true;
  if h.void then
    voq_pop(best, ch);
    return;
  end;

  undefine r;
  r.write := h.write;
  r.cell := h.cell;
  r.word := h.word;
  if h.write then
    grant_write_data(best, h, r);
  else
    r.cluster := best;
    r.seq := h.seq;
    r.slot := h.slot;
    r.index := h.index;
  end;
  channel_queue[ch].entry[channel_queue[ch].count] := r;
  channel_queue[ch].count := channel_queue[ch].count + 1;
  voq_pop(best, ch);
end;

-- next-cell fill, one cycle after the window is queued

procedure fill();
var h: header_t;
begin
  for s: source_t do
    for ch: channel_t do
      for i: entry_t do
        if i < voq[s][ch].count then
          h := voq[s][ch].entry[i];
          if h.waiting then
            moved := true;
            voq[s][ch].entry[i].waiting := false;
            if h.void then
              assert window[h.slot].busy & !window[h.slot].done[h.index] "void for a window word not in flight";
              window[h.slot].done[h.index] := true;
              window[h.slot].data[h.index] := 0;
            end;
          end;
        end;
      end;
    end;
  end;
  for s: slot_t do
    if window[s].busy then window_check_done(s); end;
  end;
end;

-- enqueue at the ordering point

function dma_word_queued(w: word_t): boolean;
begin
  return dma_state = DMA_HELD | (dma_state = DMA_PART & w = 0);
end;

procedure enqueue_read(c: cluster_t; st: stamp_t);
var
  s: slot_t;
  cmd: command_t;
  h: header_t;
  found: boolean;
  crossing: boolean;
  dma_new: boolean;
  dma_old: boolean;
begin
  cmd := command[c][taken[c]];
  dma_new := false;
  dma_old := false;
  found := false;
  for i: slot_t do
    if !found & !window[i].busy then
      s := i;
      found := true;
    end;
  end;
  assert found "read taken with no free window slot";

  window[s].busy := true;
  window[s].cluster := c;
  window[s].seq := taken[c];
  window[s].length := cmd.length;
  crossing := false;
  for k: index_t do
    if k < cmd.length then
      window[s].cell[k] := cell_of(cmd.position, k);
      window[s].word[k] := word_of(cmd.position, k);
      window[s].done[k] := false;
      if in_next_cell(cmd.position, k) & link_end[start_cell(cmd.position)] then
        window[s].expected[k] := 0;
      else
        window[s].expected[k] := queued[window[s].cell[k]][window[s].word[k]];
      end;
      if dma_state = DMA_PART & window[s].cell[k] = dma_cell then
        if !(in_next_cell(cmd.position, k) & link_end[start_cell(cmd.position)]) then
          if dma_word_queued(window[s].word[k]) then dma_new := true; else dma_old := true; end;
        end;
      end;

      undefine h;
      h.write := false;
      h.cell := window[s].cell[k];
      h.word := window[s].word[k];
      h.seq := taken[c];
      h.slot := s;
      h.index := k;
      h.stamp := st;
      h.waiting := false;
      h.void := false;
      if in_next_cell(cmd.position, k) then
        crossing := true;
        h.void := link_end[start_cell(cmd.position)];
        h.waiting := true;
      end;
      if !(TWO_CYCLE_ENQUEUE & in_next_cell(cmd.position, k)) then
        voq_push(c, window[s].word[k], h);
      end;
    end;
  end;

  assert !(dma_new & dma_old) "window queued between the beats of a DMA cell write";

  if TWO_CYCLE_ENQUEUE & crossing then
    command[c][taken[c]].link_end := link_end[start_cell(cmd.position)];
    second_half.valid := true;
    second_half.cluster := c;
    second_half.seq := taken[c];
    second_half.slot := s;
  end;

  take_effect(c, taken[c]);
  command[c][taken[c]].state := TAKEN;
  taken[c] := taken[c] + 1;
end;

procedure enqueue_second_half(half: second_half_t; st: stamp_t);
var
  s: slot_t;
  cmd: command_t;
  h: header_t;
  first_changed: boolean;
  second_changed: boolean;
begin
  moved := true;
  s := half.slot;
  cmd := command[half.cluster][half.seq];
  first_changed := false;
  second_changed := false;
  for k: index_t do
    if k < window[s].length then
      if !in_next_cell(cmd.position, k) then
        if queued[window[s].cell[k]][window[s].word[k]] != window[s].expected[k] then
          first_changed := true;
        end;
      elsif cmd.link_end then
        window[s].done[k] := true;
        window[s].data[k] := 0;
      else
        if queued[window[s].cell[k]][window[s].word[k]] != window[s].expected[k] then
          second_changed := true;
        end;
        window[s].expected[k] := queued[window[s].cell[k]][window[s].word[k]];
        undefine h;
        h.write := false;
        h.cell := window[s].cell[k];
        h.word := window[s].word[k];
        h.seq := half.seq;
        h.slot := s;
        h.index := k;
        h.stamp := st;
        h.waiting := false;
        h.void := false;
        voq_push(half.cluster, h.word, h);
      end;
    end;
  end;
  assert !(first_changed & second_changed) "window sees a write queued between its two halves in part";
  window_check_done(s);
end;

procedure take_write(c: cluster_t);
var cmd: command_t;
begin
  cmd := command[c][taken[c]];
  assert write_slot[c].state = FREE "write slot given to two commands";
  assert !pull_pending[c] "second pull request to a cluster with one outstanding";
  moved := true;
  write_slot[c].state := PULL;
  write_slot[c].seq := taken[c];
  write_slot[c].position := cmd.position;
  write_slot[c].length := cmd.length;
  write_slot[c].link_end := link_end[start_cell(cmd.position)];
  write_slot[c].ungranted := 0;
  pull_pending[c] := true;
  command[c][taken[c]].state := TAKEN;
  taken[c] := taken[c] + 1;
end;

procedure take_link_write(c: cluster_t);
begin
  moved := true;
  link_end[0] := command[c][taken[c]].link_end;
  take_effect(c, taken[c]);
  command[c][taken[c]].state := TAKEN;
  answer(c, taken[c]);
  taken[c] := taken[c] + 1;
end;

procedure enqueue_write(c: cluster_t; st: stamp_t);
var ws: write_slot_t; h: header_t;
begin
  ws := write_slot[c];
  assert ws.state = LOADED "write queued from a slot without pull data";
  for k: index_t do
    if k < ws.length then
      if !(in_next_cell(ws.position, k) & ws.link_end) then
        undefine h;
        h.write := true;
        h.cell := cell_of(ws.position, k);
        h.word := word_of(ws.position, k);
        h.seq := ws.seq;
        h.stamp := st;
        h.waiting := false;
        h.void := false;
        voq_push(c, h.word, h);
        queued[h.cell][h.word] := write_value(c, ws.seq);
        write_slot[c].ungranted := write_slot[c].ungranted + 1;
      end;
    end;
  end;
  write_slot[c].state := HELD;
  take_effect(c, ws.seq);
  answer(c, ws.seq);
end;

procedure enqueue_dma(c: cell_t; st: stamp_t);
var h: header_t; first: word_t; last: word_t;
begin
  if dma_state = DMA_PART then
    first := 1;
    last := 1;
  else
    first := 0;
    if DMA_BY_BEAT then last := 0; else last := CELL_WORDS - 1; end;
    dma_cell := c;
    dma_issued := 1;
    for w: word_t do
      dma_before[w] := queued[c][w];
    end;
  end;
  for w: word_t do
    if w >= first & w <= last then
      undefine h;
      h.write := true;
      h.cell := dma_cell;
      h.word := w;
      h.seq := 0;
      h.stamp := st;
      h.waiting := false;
      h.void := false;
      voq_push(DMA, w, h);
      queued[dma_cell][w] := DMA_VALUE;
      dma_ungranted := dma_ungranted + 1;
    end;
  end;
  if last = CELL_WORDS - 1 then dma_state := DMA_HELD; else dma_state := DMA_PART; end;
end;

function pick_cluster(pick: pick_t): cluster_t;
begin
  if pick <= 2 then return pick - 1; end;
  return pick - 3;
end;

procedure splitter_enqueue(pick: pick_t; st: stamp_t);
var c: cluster_t;
begin
  if pick = 1 | pick = 2 then
    c := pick - 1;
    switch command[c][taken[c]].op
    case READ:
      enqueue_read(c, st);
    case WRITE:
      take_write(c);
    else
      take_link_write(c);
    end;
  elsif pick >= 3 then
    enqueue_write(pick - 3, st);
  end;
end;

-- stamps are renumbered densely each cycle, which keeps their order and bounds the state

function next_stamp(): stamp_t;
var m: 0..STAMP_MAX;
begin
  m := 0;
  for s: source_t do
    for ch: channel_t do
      for i: entry_t do
        if i < voq[s][ch].count & voq[s][ch].entry[i].stamp + 1 > m then
          m := voq[s][ch].entry[i].stamp + 1;
        end;
      end;
    end;
  end;
  return m;
end;

procedure renumber();
var
  mark: array [source_t] of array [channel_t] of array [entry_t] of boolean;
  rank: 0..STAMP_MAX;
  least: 0..STAMP_MAX;
  found: boolean;
begin
  for s: source_t do
    for ch: channel_t do
      for i: entry_t do
        mark[s][ch][i] := !(i < voq[s][ch].count);
      end;
    end;
  end;
  rank := 0;
  found := true;
  while found do
    found := false;
    least := STAMP_MAX;
    for s: source_t do
      for ch: channel_t do
        for i: entry_t do
          if !mark[s][ch][i] & voq[s][ch].entry[i].stamp <= least then
            least := voq[s][ch].entry[i].stamp;
            found := true;
          end;
        end;
      end;
    end;
    if found then
      for s: source_t do
        for ch: channel_t do
          for i: entry_t do
            if !mark[s][ch][i] & voq[s][ch].entry[i].stamp = least then
              voq[s][ch].entry[i].stamp := rank;
              mark[s][ch][i] := true;
            end;
          end;
        end;
      end;
      rank := rank + 1;
    end;
  end;
end;

-- progress

function quiet(): boolean;
begin
  return
    (forall c: cluster_t do
      (forall s: seq_t do command[c][s].state = ABSENT | command[c][s].state = ANSWERED end)
      & write_slot[c].state = FREE
    end)
    & dma_state = DMA_IDLE
    & (forall ch: channel_t do
        channel_queue[ch].count = 0
        & (forall s: source_t do voq[s][ch].count = 0 end)
      end);
end;

function internal_progress(): boolean;
begin
  return
    second_half.valid
    | (exists c: cluster_t do write_slot[c].state = ALIGN end)
    | (exists ch: channel_t do grant_acts(ch) end)
    | (exists s: source_t do exists ch: channel_t do exists i: entry_t do
        i < voq[s][ch].count & voq[s][ch].entry[i].waiting end end end);
end;

-- cycle

procedure cycle(pull0: boolean; pull1: boolean; dma_offer: 0..2; serve0: boolean; serve1: boolean; pick: pick_t);
var
  base: stamp_t;
  splitter_stamp: stamp_t;
  dma_stamp: stamp_t;
  splitter_active: boolean;
  dma_active: boolean;
  pull: array [cluster_t] of boolean;
  pending: second_half_t;
begin
  moved := false;
  if serve0 then serve(0); end;
  if serve1 then serve(1); end;

  for ch: channel_t do
    grant(ch);
  end;

  fill();

  splitter_active := (pick = 1 | pick = 2) & command[pick - 1][taken[pick - 1]].op = READ;
  splitter_active := splitter_active | pick >= 3 | second_half.valid;
  dma_active := dma_offer != 0;
  base := next_stamp();
  splitter_stamp := base;
  dma_stamp := base;
  if splitter_active & dma_active then
    if dma_first then
      splitter_stamp := base + 1;
    else
      dma_stamp := base + 1;
    end;
    dma_first := !dma_first;
  end;

  if dma_active & dma_stamp = base then enqueue_dma(dma_offer - 1, dma_stamp); end;
  pending := second_half;
  undefine second_half;
  second_half.valid := false;
  if pending.valid & pick != 0 then
    if pick_cluster(pick) < pending.cluster then
      splitter_enqueue(pick, splitter_stamp);
      enqueue_second_half(pending, splitter_stamp);
    else
      enqueue_second_half(pending, splitter_stamp);
      splitter_enqueue(pick, splitter_stamp);
    end;
  elsif pending.valid then
    enqueue_second_half(pending, splitter_stamp);
  else
    splitter_enqueue(pick, splitter_stamp);
  end;
  if dma_active & dma_stamp != base then enqueue_dma(dma_offer - 1, dma_stamp); end;

  pull[0] := pull0;
  pull[1] := pull1;
  for i: cluster_t do
    if write_slot[i].state = ALIGN then
      write_slot[i].state := LOADED;
      moved := true;
    end;
    if pull[i] then
      assert write_slot[i].state = PULL "pull data for a write slot that is not waiting for it";
      write_slot[i].state := ALIGN;
      pull_pending[i] := false;
      moved := true;
    end;
  end;

  renumber();
  assert moved | quiet() "cycle that moves nothing in a busy block";
  undefine moved;
end;

startstate
begin
  phase := 0;
  link_end[0] := false;
  link_end[1] := true;
  for c: cluster_t do
    for s: seq_t do
      undefine command[c][s];
      command[c][s].state := ABSENT;
    end;
    issued[c] := 0;
    taken[c] := 0;
    effective[c] := 0;
    pull_pending[c] := false;
    undefine write_slot[c];
    write_slot[c].state := FREE;
  end;
  for s: slot_t do
    undefine window[s];
    window[s].busy := false;
  end;
  for s: source_t do
    for ch: channel_t do
      undefine voq[s][ch];
      voq[s][ch].count := 0;
    end;
  end;
  for ch: channel_t do
    undefine channel_queue[ch];
    channel_queue[ch].count := 0;
  end;
  dma_state := DMA_IDLE;
  undefine dma_cell;
  dma_ungranted := 0;
  dma_issued := 0;
  dma_first := false;
  undefine dma_before;
  undefine second_half;
  second_half.valid := false;
  undefine moved;
  for c: cell_t do
    for w: word_t do
      memory[c][w] := 0;
      queued[c][w] := 0;
    end;
  end;
end;

-- commands on the pins, one a cycle per cluster

procedure issue(c: cluster_t; op: op_t; p: position_t; n: length_t; e: boolean);
begin
  command[c][issued[c]].state := WAITING;
  command[c][issued[c]].op := op;
  command[c][issued[c]].position := p;
  command[c][issued[c]].length := n;
  if op = LINK_WRITE then command[c][issued[c]].link_end := e; end;
  issued[c] := issued[c] + 1;
end;

function budget(c: cluster_t): count_t;
begin
  if c = 0 then return BUDGET; end;
  return SECOND_BUDGET;
end;

-- read shapes: a crossing window with two words in the next cell, a whole cell,
-- a window across the boundary, and a window past the chain end
function read_position(r: read_shape_t): position_t;
begin
  switch r
  case 0: return 1;
  case 1: return 2;
  case 2: return 1;
  else return 3;
  end;
end;

function read_length(r: read_shape_t): length_t;
begin
  if r = 0 then return 3; end;
  return 2;
end;

-- write shapes: across the boundary, and one word of the next cell
function write_position(w: write_shape_t): position_t;
begin
  if w = 0 then return 1; end;
  return 2;
end;

function write_length(w: write_shape_t): length_t;
begin
  if w = 0 then return 2; end;
  return 1;
end;

ruleset c: cluster_t; r: read_shape_t do
  rule "read window"
    phase = 0 & issued[c] < budget(c) & r < READ_SHAPES
  ==>
  begin
    issue(c, READ, read_position(r), read_length(r), false);
  end;
end;

ruleset c: cluster_t; w: write_shape_t do
  rule "write window"
    phase = 0 & issued[c] < budget(c)
  ==>
  begin
    issue(c, WRITE, write_position(w), write_length(w), false);
  end;
end;

ruleset c: cluster_t do
  rule "link write ending the chain at cell 0"
    phase = 0 & issued[c] < budget(c)
  ==>
  begin
    issue(c, LINK_WRITE, 0, 1, true);
  end;
end;

rule "pins done"
  phase = 0
==>
begin
  phase := 1;
end;

ruleset pull0: boolean; pull1: boolean; dma_offer: 0..2; serve0: boolean; serve1: boolean; pick: pick_t do
  rule "cycle"
    phase = 1
    & (pull0 -> pull_pending[0])
    & (pull1 -> pull_pending[1])
    & (dma_offer != 0 -> dma_can_enqueue())
    & (dma_offer = 2 -> !(DMA_BY_BEAT & dma_state = DMA_PART))
    & (serve0 -> channel_queue[0].count > 0)
    & (serve1 -> channel_queue[1].count > 0)
    & eligible(pick)
    & (pull0 | pull1 | dma_offer != 0 | serve0 | serve1 | pick != 0 | internal_progress() | quiet())
  ==>
  begin
    cycle(pull0, pull1, dma_offer, serve0, serve1, pick);
    phase := 0;
  end;
end;

invariant "window slot owned by one command"
  forall s: slot_t do
    window[s].busy -> command[window[s].cluster][window[s].seq].state = TAKEN
  end;

invariant "queue heads of one channel carry distinct stamps"
  forall ch: channel_t do
    forall a: source_t do
      forall b: source_t do
        (a < b & voq[a][ch].count > 0 & voq[b][ch].count > 0
         & !(TWO_CYCLE_ENQUEUE & a != DMA & b != DMA))
        -> voq[a][ch].entry[0].stamp != voq[b][ch].entry[0].stamp
      end
    end
  end;
