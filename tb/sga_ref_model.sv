`timescale 1ns/1ps

package sga_ref_model;

  // sizes
  localparam int CELLS = 1024;
  localparam int CELL_BYTES = 64;
  localparam int MEMORY_BYTES = CELLS * CELL_BYTES;
  localparam int CLUSTERS = 4;
  localparam int SOURCES = 5;
  localparam int DMA_SOURCE = 4;
  localparam int MACROS = 18;

  // figures of the specification
  localparam int READ_LATENCY_CYCLES = 11;
  localparam int ALIGNED_LATENCY_CYCLES = 10;
  localparam int SHORT_COMMAND_CYCLES = 4;
  localparam real READ_WINDOW_CYCLES = 1.25;
  localparam int BIST_LATENCY_CYCLES = 8;
  localparam int READY_AFTER_RESET_CYCLES = 4;
  localparam int DMA_READY_AFTER_RESET_CYCLES = 4;
  localparam int RESET_MIN_CYCLES = 4;

  // ops and status
  localparam int OP_READ = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_LINK_WRITE = 2;
  localparam int OP_LINK_READ = 3;
  localparam int STATUS_GOOD = 0;
  localparam int STATUS_CHAIN_END = 1;
  localparam int STATUS_ILLEGAL = 2;

  // window byte kinds besides a memory address
  localparam int BYTE_ZERO = -1;
  localparam int BYTE_UNKNOWN = -2;

  localparam bit [15:0] LINK_MASK = 16'h07ff;

  function automatic int words_occupied(int offset, int len);
    int last;
    last = offset + len;
    if (last > 63) last = 63;
    return last / 8 - offset / 8 + 1;
  endfunction

  function automatic bit is_crossing(int offset, int len);
    return offset + len >= CELL_BYTES;
  endfunction

  // push cycle of a read window in an idle block, counted from acceptance. A crossing window
  // whose first cell ends the chain does not access the next cell, so it is timed as a window
  // inside its first cell.
  function automatic int read_latency(int offset, int len, bit chain_end = 0);
    if (is_crossing(offset, len) && !chain_end) return READ_LATENCY_CYCLES;
    if (words_occupied(offset, len) <= 4) return ALIGNED_LATENCY_CYCLES;
    return READ_LATENCY_CYCLES;
  endfunction

  // A pull request is outstanding from the cycle after it is on the pins, so a beat of its
  // cluster in or before the request's own cycle is not its answer and is ignored.
  function automatic bit pull_beat_taken(longint request_cycle, longint beat_cycle);
    return request_cycle >= 0 && beat_cycle > request_cycle;
  endfunction

  // packet memory location of a BIST macro row
  function automatic int bist_cell(int sel, int row);
    return row * 2 + ((sel % 4) >> 1);
  endfunction

  function automatic int bist_word(int sel);
    return (sel / 4) + 4 * (sel % 2);
  endfunction

  // stimulus numbers, repeatable from the run's seed
  class random_source;
    static longint unsigned state = 64'h9e37_79b9_7f4a_7c15;

    static function void start(int seed);
      state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) << 17) ^ 64'(seed);
      for (int i = 0; i < 8; i++) void'(next());
    endfunction

    static function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[31:0] ^ state[63:32];
    endfunction

    static function int below(int n);
      if (n <= 1) return 0;
      return int'(next() % n);
    endfunction

    static function bit [255:0] wide();
      bit [255:0] value;
      for (int i = 0; i < 8; i++) value[32*i +: 32] = next();
      return value;
    endfunction
  endclass

  // one write to packet memory, kept until no access can still miss it
  class write_record;
    int source;
    int seq;
    bit raw;
    bit done;
    bit uncertain;
    int addr[$];
    byte unsigned old_value[$];
    bit old_known[$];
    byte unsigned new_value[$];
    int index[int];
  endclass

  // writes of one source in their order; a class, so that each source's queue is updated in place
  class record_list;
    write_record items[$];
  endclass

  // where each byte of a window lives
  class window_plan;
    int addr[32];
    int status;
    bit crossing;
  endclass

  // command of a cluster, as the testbench sent it
  class command;
    int cluster;
    int op;
    int tag;
    int cell_id;
    int offset;
    int len;
    bit [15:0] link;
    byte unsigned data[32];
    bit raw;
    int expect_latency;
    int mark;
    longint present_cycle;
    longint accept_cycle;
    longint pull_cycle;
    longint rsp_cycle;
    longint push_cycle;
    bit accepted;
    bit pulled;
    bit responded;
    bit pushed;
    int lo[SOURCES];
    int cut_own;
    window_plan plan;
    write_record record;
    bit [15:0] expect_link;
    bit expect_link_known;
    bit [255:0] push_data;
    int push_status;
    int chosen[SOURCES];

    function new();
      expect_latency = -1;
      present_cycle = -1;
      accept_cycle = -1;
      pull_cycle = -1;
      rsp_cycle = -1;
      push_cycle = -1;
      for (int i = 0; i < 32; i++) data[i] = 0;
      for (int s = 0; s < SOURCES; s++) begin
        lo[s] = 0;
        chosen[s] = 0;
      end
    endfunction

    function void fill_random();
      for (int i = 0; i < 32; i++) data[i] = 8'(random_source::next());
    endfunction
  endclass

  // cell transfer on the DMA port
  class dma_transfer;
    bit write;
    int cell_id;
    int tag;
    byte unsigned data[64];
    int beats_taken;
    real first_ns;
    write_record record;
    int lo[SOURCES];
    int cut_own;
    byte unsigned read_data[64];
    int read_beats;
    bit answered;
    real answer_ns;
    int chosen[SOURCES];

    function new();
      for (int i = 0; i < 64; i++) begin
        data[i] = 0;
        read_data[i] = 0;
      end
    endfunction

    function void fill_random();
      for (int i = 0; i < 64; i++) data[i] = 8'(random_source::next());
    endfunction
  endclass

  class sga_model;
    byte unsigned mem[MEMORY_BYTES];
    bit known[MEMORY_BYTES];
    bit [15:0] link[CELLS];
    bit link_known[CELLS];
    record_list records[SOURCES];
    int issued[SOURCES];
    int done_seq[SOURCES];
    int prior_done_seq[SOURCES];
    real done_ns[SOURCES];
    int floor_seq[SOURCES];
    int checked_bytes;
    int skipped_bytes;

    function new();
      checked_bytes = 0;
      skipped_bytes = 0;
      for (int s = 0; s < SOURCES; s++) records[s] = new();
      core_reset();
    endfunction

    // after a core reset nothing in memory or the link table is defined
    function void core_reset();
      for (int a = 0; a < MEMORY_BYTES; a++) known[a] = 0;
      for (int c = 0; c < CELLS; c++) begin
        link_known[c] = 0;
        link[c] = 0;
      end
      for (int s = 0; s < SOURCES; s++) begin
        begin
          record_list list;
          list = records[s];
          list.items.delete();
        end
        issued[s] = 0;
        done_seq[s] = 0;
        prior_done_seq[s] = 0;
        done_ns[s] = -1.0;
        floor_seq[s] = 0;
      end
    endfunction

    // link table
    function void link_write(int cell_id, bit [15:0] value);
      link[cell_id] = value & LINK_MASK;
      link_known[cell_id] = 1;
    endfunction

    function bit link_end(int cell_id);
      return link[cell_id][10];
    endfunction

    function int link_next(int cell_id);
      return int'(link[cell_id][9:0]);
    endfunction

    function window_plan plan_window(int cell_id, int offset, int len);
      window_plan plan;
      int b;
      plan = new();
      plan.crossing = is_crossing(offset, len);
      plan.status = STATUS_GOOD;
      if (plan.crossing) begin
        if (!link_known[cell_id]) plan.status = -1;
        else if (link_end(cell_id)) plan.status = STATUS_CHAIN_END;
      end
      for (int i = 0; i < 32; i++) begin
        b = offset + i;
        if (i > len) plan.addr[i] = BYTE_ZERO;
        else if (b < CELL_BYTES) plan.addr[i] = cell_id * CELL_BYTES + b;
        else if (!link_known[cell_id]) plan.addr[i] = BYTE_UNKNOWN;
        else if (link_end(cell_id)) plan.addr[i] = BYTE_ZERO;
        else plan.addr[i] = link_next(cell_id) * CELL_BYTES + b - CELL_BYTES;
      end
      return plan;
    endfunction

    function bit pending_from_other(int source, int a, output int other);
      for (int s = 0; s < SOURCES; s++) begin
        if (s == source) continue;
        foreach (records[s].items[r]) begin
          if (records[s].items[r].index.exists(a)) begin
            other = s;
            return 1;
          end
        end
      end
      other = -1;
      return 0;
    endfunction

    // a write is applied when its source commits it; accesses that may precede it undo it
    function write_record apply(int source, int addr[$], byte unsigned values[$], bit raw, output string problem);
      write_record record;
      record_list list;
      int other;
      record = new();
      record.source = source;
      record.raw = raw;
      problem = "";
      foreach (addr[i]) begin
        int a;
        a = addr[i];
        if (!raw && pending_from_other(source, a, other))
          problem = $sformatf("byte %0d (cell %0d) has a pending write of source %0d", a, a / 64, other);
        record.index[a] = record.addr.size();
        record.addr.push_back(a);
        record.old_value.push_back(mem[a]);
        record.old_known.push_back(known[a]);
        record.new_value.push_back(values[i]);
        mem[a] = values[i];
        known[a] = !raw;
      end
      issued[source]++;
      record.seq = issued[source];
      list = records[source];
      list.items.push_back(record);
      return record;
    endfunction

    function write_record window_write(int cluster, int cell_id, int offset, int len, byte unsigned data[32], bit raw,
                                       output string problem);
      window_plan plan;
      int addr[$];
      byte unsigned values[$];
      plan = plan_window(cell_id, offset, len);
      problem = "";
      for (int i = 0; i <= len; i++) begin
        if (plan.addr[i] == BYTE_UNKNOWN) problem = "write crosses from a cell whose link is undefined";
        if (plan.addr[i] >= 0) begin
          addr.push_back(plan.addr[i]);
          values.push_back(data[i]);
        end
      end
      if (problem == "") return apply(cluster, addr, values, raw, problem);
      void'(apply(cluster, addr, values, 1, problem));
      problem = "write crosses from a cell whose link is undefined";
      return records[cluster].items[$];
    endfunction

    function write_record cell_write(int cell_id, byte unsigned data[64], output string problem);
      int addr[$];
      byte unsigned values[$];
      for (int i = 0; i < CELL_BYTES; i++) begin
        addr.push_back(cell_id * CELL_BYTES + i);
        values.push_back(data[i]);
      end
      return apply(DMA_SOURCE, addr, values, 0, problem);
    endfunction

    // a DMA cell dropped by a DMA reset before it was whole
    function void drop_last(int source, write_record record);
      record_list list;
      list = records[source];
      if (list.items.size() == 0) return;
      if (list.items[$] != record) return;
      for (int i = record.addr.size() - 1; i >= 0; i--) begin
        mem[record.addr[i]] = record.old_value[i];
        known[record.addr[i]] = record.old_known[i];
      end
      void'(list.items.pop_back());
      issued[source]--;
    endfunction

    // outcome of a cell whose fate a DMA reset left open, decided by reading it back
    function void settle(int source, write_record record, bit took_effect);
      int position;
      record_list list;
      list = records[source];
      position = -1;
      foreach (records[source].items[r]) if (records[source].items[r] == record) position = r;
      if (position < 0) return;
      if (!took_effect) begin
        for (int i = record.addr.size() - 1; i >= 0; i--) begin
          mem[record.addr[i]] = record.old_value[i];
          known[record.addr[i]] = record.old_known[i];
        end
      end
      list.items.delete(position);
    endfunction

    // completion seen on the pins at time now_ns
    function void complete(int source, int seq, real now_ns);
      if (seq <= done_seq[source]) return;
      prior_done_seq[source] = done_seq[source];
      done_seq[source] = seq;
      done_ns[source] = now_ns;
    endfunction

    // writes that an access issued at now_ns is certain to see
    function int visible_floor(int source, real now_ns);
      int seen;
      seen = (done_ns[source] < now_ns) ? done_seq[source] : prior_done_seq[source];
      if (floor_seq[source] > seen) seen = floor_seq[source];
      return seen;
    endfunction

    function void learn(int source, int seq);
      if (seq > floor_seq[source]) floor_seq[source] = seq;
    endfunction

    // value of byte a with the writes of source beyond cut undone
    function void value_at(int source, int cut, int a, output byte unsigned value, output bit is_known);
      foreach (records[source].items[r]) begin
        write_record record;
        record = records[source].items[r];
        if (record.seq > cut && record.index.exists(a)) begin
          value = record.old_value[record.index[a]];
          is_known = record.old_known[record.index[a]];
          return;
        end
      end
      value = mem[a];
      is_known = known[a];
    endfunction

    // The access of source src sees the writes of its own source up to cut_own, and a prefix of
    // every other source's writes no shorter than lo. Each source's prefix must explain all its
    // bytes in the access at once, so a torn write fails.
    function string check_access(int src, int cut_own, int lo[SOURCES], int count, int addr[64],
                                 byte unsigned data[64], output int chosen[SOURCES]);
      int owner[64];
      int first_seq[SOURCES];
      string problem;
      problem = "";
      for (int s = 0; s < SOURCES; s++) chosen[s] = -1;
      for (int i = 0; i < count; i++) begin
        owner[i] = -1;
        if (addr[i] < 0) continue;
        for (int s = 0; s < SOURCES; s++) begin
          int cut;
          cut = (s == src && lo[s] >= cut_own) ? cut_own : lo[s];
          foreach (records[s].items[r]) begin
            if (records[s].items[r].seq > cut && records[s].items[r].index.exists(addr[i])) begin
              if (owner[i] >= 0 && owner[i] != s)
                return $sformatf("model: byte %0d has pending writes of sources %0d and %0d", addr[i], owner[i], s);
              owner[i] = s;
            end
          end
        end
      end

      for (int i = 0; i < count; i++) begin
        if (addr[i] < 0 || owner[i] >= 0) continue;
        if (!known[addr[i]]) begin
          skipped_bytes++;
          continue;
        end
        checked_bytes++;
        if (data[i] != mem[addr[i]])
          return $sformatf("byte %0d (cell %0d byte %0d) is %02x, expected %02x%s", i, addr[i] / 64, addr[i] % 64,
                           data[i], mem[addr[i]], history(addr[i], src, cut_own, lo));
      end

      for (int s = 0; s < SOURCES; s++) begin
        int cuts[$];
        bit used;
        bit matched;
        used = 0;
        for (int i = 0; i < count; i++) if (owner[i] == s) used = 1;
        if (!used) continue;
        if (s == src) begin
          cuts.push_back(lo[s] < cut_own ? lo[s] : cut_own);
          foreach (records[s].items[r])
            if (records[s].items[r].seq > lo[s] && records[s].items[r].seq <= cut_own) cuts.push_back(records[s].items[r].seq);
        end else begin
          cuts.push_back(lo[s]);
          foreach (records[s].items[r]) if (records[s].items[r].seq > lo[s]) cuts.push_back(records[s].items[r].seq);
        end
        matched = 0;
        foreach (cuts[k]) begin
          bit ok;
          ok = 1;
          for (int i = 0; i < count && ok; i++) begin
            byte unsigned value;
            bit is_known;
            if (owner[i] != s) continue;
            value_at(s, cuts[k], addr[i], value, is_known);
            if (is_known && value != data[i]) ok = 0;
          end
          if (ok) begin
            chosen[s] = cuts[k];
            matched = 1;
            break;
          end
        end
        if (!matched) begin
          for (int i = 0; i < count; i++) begin
            byte unsigned old_value;
            byte unsigned new_value;
            bit old_known;
            bit new_known;
            if (owner[i] != s) continue;
            value_at(s, cuts[0], addr[i], old_value, old_known);
            value_at(s, cuts[cuts.size() - 1], addr[i], new_value, new_known);
            problem = {problem, $sformatf(" [%0d]=%02x(old %02x new %02x)", i, data[i], old_value, new_value)};
          end
          return $sformatf("bytes pending from source %0d match no single point of its write order (all old or all new):%s",
                           s, problem);
        end
        for (int i = 0; i < count; i++) if (owner[i] == s) checked_bytes++;
      end
      return "";
    endfunction

    // writes still kept for one byte, for failure messages
    function string history(int a, int src, int cut_own, int lo[SOURCES]);
      string text;
      text = $sformatf("; own cut %0d, views", cut_own);
      for (int s = 0; s < SOURCES; s++) text = {text, $sformatf(" %0d", lo[s])};
      for (int s = 0; s < SOURCES; s++) begin
        foreach (records[s].items[r]) begin
          if (records[s].items[r].index.exists(a))
            text = {text, $sformatf("; source %0d write %0d old %02x new %02x", s, records[s].items[r].seq,
                                    records[s].items[r].old_value[records[s].items[r].index[a]],
                                    records[s].items[r].new_value[records[s].items[r].index[a]])};
        end
      end
      return text;
    endfunction

    // drop what no access can still miss; min_cut is the lowest view of each source still in flight
    function void retire(int min_cut[SOURCES]);
      for (int s = 0; s < SOURCES; s++) begin
        record_list list;
        list = records[s];
        while (list.items.size() > 0 && !list.items[0].uncertain && list.items[0].seq <= done_seq[s]
               && list.items[0].seq <= min_cut[s])
          void'(list.items.pop_front());
      end
    endfunction

    function int pending_records();
      int total;
      total = 0;
      for (int s = 0; s < SOURCES; s++) total += records[s].items.size();
      return total;
    endfunction

    // BIST view of a macro row
    function void bist_row(int sel, int row, output bit [63:0] value, output bit [63:0] mask);
      value = 0;
      mask = 0;
      if (sel < 16) begin
        int base;
        base = bist_cell(sel, row) * CELL_BYTES + bist_word(sel) * 8;
        for (int b = 0; b < 8; b++) begin
          value[8*b +: 8] = mem[base + b];
          mask[8*b +: 8] = known[base + b] ? 8'hff : 8'h00;
        end
      end else begin
        int cell_id;
        cell_id = row * 2 + (sel - 16);
        value[15:0] = link[cell_id];
        mask[15:0] = link_known[cell_id] ? 16'hffff : 16'h0000;
      end
    endfunction

    function void bist_write(int sel, int row, bit [63:0] din, bit [63:0] bm);
      if (sel < 16) begin
        int base;
        base = bist_cell(sel, row) * CELL_BYTES + bist_word(sel) * 8;
        for (int b = 0; b < 8; b++) begin
          bit [7:0] m;
          m = bm[8*b +: 8];
          if (m == 0) continue;
          mem[base + b] = (mem[base + b] & ~m) | (din[8*b +: 8] & m);
          if (m == 8'hff) known[base + b] = 1;
        end
      end else begin
        int cell_id;
        cell_id = row * 2 + (sel - 16);
        link[cell_id] = (link[cell_id] & ~bm[15:0]) | (din[15:0] & bm[15:0]);
        if (bm[15:0] == 16'hffff) link_known[cell_id] = 1;
      end
    endfunction

  endclass

endpackage
