`timescale 1ns/1ps

module sga_top_tb;

  import sga_ref_model::*;

  // clocks and resets
  logic clk;
  logic dma_clk;
  logic rst_n;
  logic dma_rst_n;
  real clk_period;
  real dma_period;

  // command ports
  logic        cmd_valid [CLUSTERS];
  logic        cmd_ready [CLUSTERS];
  logic [2:0]  cmd_op [CLUSTERS];
  logic [4:0]  cmd_tag [CLUSTERS];
  logic [9:0]  cmd_cell [CLUSTERS];
  logic [5:0]  cmd_offset [CLUSTERS];
  logic [4:0]  cmd_len [CLUSTERS];
  logic [15:0] cmd_link [CLUSTERS];

  // push and pull
  logic         push_valid;
  logic [1:0]   push_cluster;
  logic [4:0]   push_tag;
  logic [2:0]   push_op;
  logic [1:0]   push_status;
  logic [255:0] push_data;
  logic         pull_req_valid;
  logic [1:0]   pull_req_cluster;
  logic [4:0]   pull_req_tag;
  logic [4:0]   pull_req_len;
  logic         pull_rsp_valid;
  logic [1:0]   pull_rsp_cluster;
  logic [255:0] pull_rsp_data;

  // dma
  logic         dma_in_valid;
  logic         dma_in_ready;
  logic         dma_in_write;
  logic [9:0]   dma_in_cell;
  logic [3:0]   dma_in_tag;
  logic [127:0] dma_in_data;
  logic         dma_out_valid;
  logic         dma_out_ready;
  logic         dma_out_write;
  logic [9:0]   dma_out_cell;
  logic [3:0]   dma_out_tag;
  logic [127:0] dma_out_data;

  // bist
  logic         bist_en;
  logic         bist_ready;
  logic [4:0]   bist_sel;
  logic         bist_men;
  logic         bist_wen;
  logic         bist_ren;
  logic [8:0]   bist_addr;
  logic [63:0]  bist_din;
  logic [63:0]  bist_bm;
  logic [63:0]  bist_dout;

  // scan
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  sga_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .dma_clk(dma_clk),
    .dma_rst_n(dma_rst_n),
    .cmd0_valid(cmd_valid[0]),
    .cmd0_ready(cmd_ready[0]),
    .cmd0_op(cmd_op[0]),
    .cmd0_tag(cmd_tag[0]),
    .cmd0_cell(cmd_cell[0]),
    .cmd0_offset(cmd_offset[0]),
    .cmd0_len(cmd_len[0]),
    .cmd0_link(cmd_link[0]),
    .cmd1_valid(cmd_valid[1]),
    .cmd1_ready(cmd_ready[1]),
    .cmd1_op(cmd_op[1]),
    .cmd1_tag(cmd_tag[1]),
    .cmd1_cell(cmd_cell[1]),
    .cmd1_offset(cmd_offset[1]),
    .cmd1_len(cmd_len[1]),
    .cmd1_link(cmd_link[1]),
    .cmd2_valid(cmd_valid[2]),
    .cmd2_ready(cmd_ready[2]),
    .cmd2_op(cmd_op[2]),
    .cmd2_tag(cmd_tag[2]),
    .cmd2_cell(cmd_cell[2]),
    .cmd2_offset(cmd_offset[2]),
    .cmd2_len(cmd_len[2]),
    .cmd2_link(cmd_link[2]),
    .cmd3_valid(cmd_valid[3]),
    .cmd3_ready(cmd_ready[3]),
    .cmd3_op(cmd_op[3]),
    .cmd3_tag(cmd_tag[3]),
    .cmd3_cell(cmd_cell[3]),
    .cmd3_offset(cmd_offset[3]),
    .cmd3_len(cmd_len[3]),
    .cmd3_link(cmd_link[3]),
    .push_valid(push_valid),
    .push_cluster(push_cluster),
    .push_tag(push_tag),
    .push_op(push_op),
    .push_status(push_status),
    .push_data(push_data),
    .pull_req_valid(pull_req_valid),
    .pull_req_cluster(pull_req_cluster),
    .pull_req_tag(pull_req_tag),
    .pull_req_len(pull_req_len),
    .pull_rsp_valid(pull_rsp_valid),
    .pull_rsp_cluster(pull_rsp_cluster),
    .pull_rsp_data(pull_rsp_data),
    .dma_in_valid(dma_in_valid),
    .dma_in_ready(dma_in_ready),
    .dma_in_write(dma_in_write),
    .dma_in_cell(dma_in_cell),
    .dma_in_tag(dma_in_tag),
    .dma_in_data(dma_in_data),
    .dma_out_valid(dma_out_valid),
    .dma_out_ready(dma_out_ready),
    .dma_out_write(dma_out_write),
    .dma_out_cell(dma_out_cell),
    .dma_out_tag(dma_out_tag),
    .dma_out_data(dma_out_data),
    .bist_en(bist_en),
    .bist_ready(bist_ready),
    .bist_sel(bist_sel),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_bm(bist_bm),
    .bist_dout(bist_dout),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bench state
  sga_model model;
  string test;
  int seed;
  int errors;
  longint cycle;
  longint max_cycles;
  bit checks_on;
  bit trace;
  bit finished;

  command waiting [CLUSTERS][$];
  command presented [CLUSTERS];
  command outstanding [CLUSTERS][32];
  bit tag_busy [CLUSTERS][32];
  bit hold_cluster [CLUSTERS];
  int outstanding_count;
  int valid_gap_pct;
  int age_limit;
  bit undefined_link_allowed;

  command pull_pending[$];
  longint pull_due[$];
  int pull_delay_min;
  int pull_delay_max;
  bit spurious_pull;
  int spurious_cluster;
  command pull_open [CLUSTERS];
  command pull_answer;
  int pull_beats_ignored;
  int stray_plan [CLUSTERS][$];
  longint stray_cycle[$];
  int stray_cluster[$];
  bit stray_stream_plan [CLUSTERS];
  command stray_stream;
  int stray_stream_left;
  bit [255:0] strays_sent[$];
  longint strays_sent_cycle[$];

  dma_transfer dma_waiting[$];
  dma_transfer dma_current;
  dma_transfer dma_answers[$];
  dma_transfer dma_unsettled[$];
  int dma_out_ready_pct;
  bit dma_hold;
  int dma_tag_counter;
  bit dma_out_stalled;
  bit [143:0] dma_out_stalled_payload;

  bit [63:0] bist_expect [longint];
  bit [63:0] bist_expect_mask [longint];
  bit bist_en_before;
  bit bist_ready_before;
  int bist_reads_checked;

  real core_release_ns;
  real dma_release_ns;
  bit dma_reset_alone;
  int edges_since_core_release;
  real dma_ready_deadline_ns;
  bit dma_ready_deadline_on;
  int core_resets;
  int dma_resets;

  longint stream_push_cycles[$];
  int dma_seen_new;
  int dma_seen_old;
  int pushes;
  int read_checks;

  // random numbers
  function automatic int unsigned next_random();
    return random_source::next();
  endfunction

  function automatic int urand(int n);
    return random_source::below(n);
  endfunction

  function automatic bit [255:0] random_256();
    return random_source::wide();
  endfunction

  // failures
  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL test %s cycle %0d time %0t: %s", test, cycle, $realtime, message);
    if (errors >= 20) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endfunction

  // clocks
  initial begin
    clk_period = 8.70;
    dma_period = 8.00;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 8.70;
    if (!$value$plusargs("dma_period_ns=%f", dma_period)) dma_period = 8.00;
    clk = 0;
    #(clk_period / 2.0);
    forever begin
      clk = 1;
      #(clk_period / 2.0);
      clk = 0;
      #(clk_period / 2.0);
    end
  end

  initial begin
    int phase;
    dma_clk = 0;
    phase = 0;
    if ($value$plusargs("seed=%d", phase)) phase = phase % 7;
    #(1.3 + phase * 0.9);
    forever begin
      dma_clk = 1;
      #(dma_period / 2.0);
      dma_clk = 0;
      #(dma_period / 2.0);
    end
  end

  // control outputs are never unknown once reset has acted
  always @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert (!$isunknown({push_valid, cmd_ready[0], cmd_ready[1], cmd_ready[2], cmd_ready[3], pull_req_valid,
                           bist_ready}))
      else $error("control output unknown after reset");
    end
  end

  always @(posedge dma_clk) begin
    if (checks_on && rst_n && dma_rst_n) begin
      assert (!$isunknown({dma_in_ready, dma_out_valid}))
      else $error("dma control output unknown after reset");
    end
  end

  // command construction
  function automatic command make_command(int cluster, int op, int cell_id, int offset, int len);
    command item;
    item = new();
    item.cluster = cluster;
    item.op = op;
    item.cell_id = cell_id;
    item.offset = offset;
    item.len = len;
    item.link = 16'(next_random());
    return item;
  endfunction

  function automatic command make_read(int cluster, int cell_id, int offset, int len);
    return make_command(cluster, OP_READ, cell_id, offset, len);
  endfunction

  function automatic command make_write(int cluster, int cell_id, int offset, int len);
    command item;
    item = make_command(cluster, OP_WRITE, cell_id, offset, len);
    item.fill_random();
    return item;
  endfunction

  function automatic command make_link_write(int cluster, int cell_id, int next, bit last, bit [4:0] reserved);
    command item;
    item = make_command(cluster, OP_LINK_WRITE, cell_id, urand(64), urand(32));
    item.link = {reserved, last, 10'(next)};
    return item;
  endfunction

  function automatic command make_link_read(int cluster, int cell_id);
    return make_command(cluster, OP_LINK_READ, cell_id, urand(64), urand(32));
  endfunction

  function automatic void send(command item);
    waiting[item.cluster].push_back(item);
  endfunction

  function automatic dma_transfer dma_write(int cell_id);
    dma_transfer item;
    item = new();
    item.write = 1;
    item.cell_id = cell_id;
    item.tag = dma_tag_counter % 16;
    dma_tag_counter++;
    item.fill_random();
    dma_waiting.push_back(item);
    return item;
  endfunction

  function automatic dma_transfer dma_read(int cell_id);
    dma_transfer item;
    item = new();
    item.write = 0;
    item.cell_id = cell_id;
    item.tag = dma_tag_counter % 16;
    dma_tag_counter++;
    dma_waiting.push_back(item);
    return item;
  endfunction

  function automatic bit bench_idle();
    for (int c = 0; c < CLUSTERS; c++) begin
      if (waiting[c].size() > 0) return 0;
      if (presented[c] != null) return 0;
    end
    if (outstanding_count > 0 || pull_pending.size() > 0) return 0;
    if (dma_current != null) return 0;
    if (dma_waiting.size() > 0 || dma_answers.size() > 0) return 0;
    return 1;
  endfunction

  function automatic int free_tag(int cluster);
    int start;
    start = urand(32);
    for (int i = 0; i < 32; i++) if (!tag_busy[cluster][(start + i) % 32]) return (start + i) % 32;
    return -1;
  endfunction

  // command drivers, pull responder and DMA ready on the falling edge
  always @(negedge clk) begin
    for (int c = 0; c < CLUSTERS; c++) begin
      if (presented[c] == null) begin
        if (waiting[c].size() > 0 && !hold_cluster[c] && urand(100) >= valid_gap_pct) begin
          int tag;
          tag = free_tag(c);
          if (tag >= 0) begin
            presented[c] = waiting[c].pop_front();
            presented[c].tag = tag;
            tag_busy[c][tag] = 1;
            presented[c].present_cycle = cycle;
            foreach (stray_plan[c][i]) begin
              stray_cycle.push_back(cycle + stray_plan[c][i]);
              stray_cluster.push_back(c);
            end
            stray_plan[c].delete();
            if (stray_stream_plan[c]) stray_stream = presented[c];
            stray_stream_plan[c] = 0;
          end
        end
      end
      if (presented[c] != null) begin
        cmd_valid[c] = 1;
        cmd_op[c] = 3'(presented[c].op);
        cmd_tag[c] = 5'(presented[c].tag);
        cmd_cell[c] = 10'(presented[c].cell_id);
        cmd_offset[c] = 6'(presented[c].offset);
        cmd_len[c] = 5'(presented[c].len);
        cmd_link[c] = presented[c].link;
      end else begin
        cmd_valid[c] = 0;
        cmd_op[c] = 3'(next_random());
        cmd_tag[c] = 5'(next_random());
        cmd_cell[c] = 10'(next_random());
        cmd_offset[c] = 6'(next_random());
        cmd_len[c] = 5'(next_random());
        cmd_link[c] = 16'(next_random());
      end
    end

    pull_rsp_valid = 0;
    pull_rsp_cluster = 2'(next_random());
    pull_rsp_data = random_256();
    pull_answer = null;
    if (spurious_pull) begin
      pull_rsp_valid = 1;
      pull_rsp_cluster = 2'(spurious_cluster);
      spurious_pull = 0;
    end else if (stray_cycle.size() > 0 && stray_cycle[0] <= cycle) begin
      if (stray_cycle[0] < cycle) fail($sformatf("bench: stray pull beat of cycle %0d sent late", stray_cycle[0]));
      pull_rsp_valid = 1;
      pull_rsp_cluster = 2'(stray_cluster[0]);
      strays_sent.push_back(pull_rsp_data);
      strays_sent_cycle.push_back(cycle);
      void'(stray_cycle.pop_front());
      void'(stray_cluster.pop_front());
    end else if (stray_stream_due()) begin
      pull_rsp_valid = 1;
      pull_rsp_cluster = 2'(stray_stream.cluster);
      strays_sent.push_back(pull_rsp_data);
      strays_sent_cycle.push_back(cycle);
      stray_stream_left--;
    end else begin
      int pick;
      pick = -1;
      foreach (pull_pending[i]) if (pull_due[i] <= cycle && (pick < 0 || pull_due[i] < pull_due[pick])) pick = i;
      if (pick >= 0) begin
        command item;
        item = pull_pending[pick];
        pull_pending.delete(pick);
        pull_due.delete(pick);
        pull_rsp_valid = 1;
        pull_rsp_cluster = 2'(item.cluster);
        for (int i = 0; i <= item.len; i++) pull_rsp_data[8*i +: 8] = item.data[i];
        item.responded = 1;
        item.rsp_cycle = cycle;
        pull_answer = item;
      end
    end

    // settled writes retire every cycle, so that a step that follows an idle block may
    // write the same bytes from another source at once
    retire_records();
  end

  function automatic bit stray_stream_due();
    if (stray_stream == null) return 0;
    return !stray_stream.pulled && stray_stream_left > 0;
  endfunction

  function automatic void retire_records();
    int min_cut[SOURCES];
    for (int s = 0; s < SOURCES; s++) min_cut[s] = 32'h7fffffff;
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int t = 0; t < 32; t++) begin
        if (outstanding[c][t] != null) begin
          if (outstanding[c][t].op == OP_READ) begin
            for (int s = 0; s < SOURCES; s++) begin
              int cut;
              cut = (s == c) ? outstanding[c][t].cut_own : outstanding[c][t].lo[s];
              if (cut < min_cut[s]) min_cut[s] = cut;
            end
          end
        end
      end
    end
    foreach (dma_answers[i]) begin
      if (!dma_answers[i].write) begin
        for (int s = 0; s < SOURCES; s++) begin
          int cut;
          cut = (s == DMA_SOURCE) ? dma_answers[i].cut_own : dma_answers[i].lo[s];
          if (cut < min_cut[s]) min_cut[s] = cut;
        end
      end
    end
    for (int s = 0; s < SOURCES; s++) begin
      int settled;
      settled = (model.done_ns[s] < $realtime - 1.0) ? model.done_seq[s] : model.prior_done_seq[s];
      if (settled < min_cut[s]) min_cut[s] = settled;
    end
    model.retire(min_cut);
  endfunction

  // monitors on the rising edge of clk
  always @(posedge clk) begin
    if (checks_on && !rst_n) begin
      for (int c = 0; c < CLUSTERS; c++) if (cmd_ready[c] !== 1'b0) fail($sformatf("cmd%0d_ready high in reset", c));
      if (push_valid !== 1'b0) fail("push_valid high in reset");
      if (pull_req_valid !== 1'b0) fail("pull_req_valid high in reset");
    end

    if (checks_on && rst_n) begin
      check_ready_after_reset();
      check_bist_pins();
      track_drop_pins();
      if (push_valid) take_push();
      for (int c = 0; c < CLUSTERS; c++) if (cmd_valid[c] && cmd_ready[c]) accept_command(c);
      if (pull_req_valid) take_pull_request();
      if (pull_rsp_valid) take_pull_beat();
      if (cycle % 256 == 0) check_ages();
    end

    bist_en_before = bist_en;
    bist_ready_before = bist_ready;
    if (cycle > max_cycles && !finished) begin
      fail($sformatf("watchdog: run passed %0d cycles", max_cycles));
      $display("BENCH FAIL watchdog");
      $finish;
    end
    cycle = cycle + 1;
  end

  function automatic void check_ready_after_reset();
    if (edges_since_core_release < 1000) edges_since_core_release++;
    if (edges_since_core_release == READY_AFTER_RESET_CYCLES + 1 && !bist_en) begin
      for (int c = 0; c < CLUSTERS; c++)
        if (cmd_ready[c] !== 1'b1)
          fail($sformatf("cmd%0d_ready not high %0d cycles after rst_n rose", c, READY_AFTER_RESET_CYCLES));
    end
  endfunction

  function automatic void check_bist_pins();
    bit [63:0] expect_value;
    bit [63:0] expect_mask;
    expect_value = 0;
    expect_mask = '1;
    if (bist_expect.exists(cycle)) begin
      expect_value = bist_expect[cycle];
      expect_mask = bist_expect_mask[cycle];
      bist_expect.delete(cycle);
      bist_expect_mask.delete(cycle);
      bist_reads_checked++;
    end
    if ((bist_dout & expect_mask) !== (expect_value & expect_mask))
      fail($sformatf("bist_dout %016x, expected %016x under mask %016x", bist_dout, expect_value, expect_mask));

    if (bist_en_before) begin
      for (int c = 0; c < CLUSTERS; c++)
        if (cmd_ready[c]) fail($sformatf("cmd%0d_ready high in the cycle after bist_en was high", c));
    end
    if (bist_ready) begin
      for (int c = 0; c < CLUSTERS; c++) if (cmd_ready[c]) fail($sformatf("cmd%0d_ready high in BIST", c));
    end
    if (bist_ready && !bist_en_before) fail("bist_ready high in the cycle after bist_en was low");
    if (bist_ready && !bist_ready_before) begin
      if (outstanding_count != 0) fail($sformatf("bist_ready rose with %0d commands unanswered", outstanding_count));
      if (pull_pending.size() != 0) fail("bist_ready rose with pull data still to come");
      if (dma_answers.size() != 0) fail($sformatf("bist_ready rose with %0d DMA answers missing", dma_answers.size()));
      if (dma_current != null) begin
        if (dma_current.beats_taken > 0) fail("bist_ready rose inside a DMA cell write");
      end
      $display("bist_ready rose in cycle %0d", cycle);
    end

    if (bist_ready && bist_men && bist_sel < MACROS) begin
      if (bist_wen) model.bist_write(int'(bist_sel), int'(bist_addr), bist_din, bist_bm);
      else if (bist_ren) begin
        bit [63:0] value;
        bit [63:0] mask;
        model.bist_row(int'(bist_sel), int'(bist_addr), value, mask);
        if (bist_sel >= 16) mask[63:16] = '1;
        bist_expect[cycle + BIST_LATENCY_CYCLES] = value;
        bist_expect_mask[cycle + BIST_LATENCY_CYCLES] = mask;
      end
    end
  endfunction

  function automatic void accept_command(int c);
    command item;
    string problem;
    item = presented[c];
    presented[c] = null;
    if (item == null) begin
      fail($sformatf("cmd%0d accepted with nothing presented", c));
      return;
    end
    item.accepted = 1;
    item.accept_cycle = cycle;
    if (trace) $display("%0t cycle %0d cmd%0d op %0d tag %0d cell %0d offset %0d len %0d", $realtime, cycle, c, item.op,
                        item.tag, item.cell_id, item.offset, item.len);
    outstanding[c][item.tag] = item;
    outstanding_count++;
    for (int s = 0; s < SOURCES; s++) item.lo[s] = model.visible_floor(s, $realtime);
    item.cut_own = model.issued[c];
    item.lo[c] = item.cut_own;
    case (item.op)
      OP_READ: item.plan = model.plan_window(item.cell_id, item.offset, item.len);
      OP_WRITE: begin
        item.plan = model.plan_window(item.cell_id, item.offset, item.len);
        item.record = model.window_write(c, item.cell_id, item.offset, item.len, item.data, item.raw, problem);
        if (problem != "" && !undefined_link_allowed) fail($sformatf("bench: %s", problem));
        if (trace) $display("  write %0d of cluster %0d, %0d bytes", item.record.seq, c, item.record.addr.size());
      end
      OP_LINK_WRITE: model.link_write(item.cell_id, item.link);
      OP_LINK_READ: begin
        item.expect_link = model.link[item.cell_id];
        item.expect_link_known = model.link_known[item.cell_id];
      end
      default: ;
    endcase
  endfunction

  function automatic void take_pull_request();
    int c;
    command item;
    c = int'(pull_req_cluster);
    item = outstanding[c][pull_req_tag];
    if (item == null) begin
      fail($sformatf("pull request for cluster %0d tag %0d with no command outstanding", c, pull_req_tag));
      return;
    end
    if (item.op != OP_WRITE || item.pulled) begin
      fail($sformatf("pull request for cluster %0d tag %0d with no write waiting", c, pull_req_tag));
      return;
    end
    for (int t = 0; t < 32; t++) begin
      command other;
      other = outstanding[c][t];
      if (other == null) continue;
      if (other == item) continue;
      if (other.op == OP_WRITE && other.accept_cycle < item.accept_cycle && !other.responded)
        fail($sformatf("pull request of cluster %0d tag %0d before the pull data of its earlier write tag %0d", c,
                       pull_req_tag, t));
    end
    if (int'(pull_req_len) != item.len) fail($sformatf("pull_req_len %0d, command len %0d", pull_req_len, item.len));
    item.pulled = 1;
    item.pull_cycle = cycle;
    pull_open[c] = item;
    pull_pending.push_back(item);
    pull_due.push_back(cycle + pull_delay_min + urand(pull_delay_max - pull_delay_min + 1));
  endfunction

  // the write takes the first beat of its cluster after the request, as the model rules
  function automatic void take_pull_beat();
    int c;
    command item;
    longint open_cycle;
    c = int'(pull_rsp_cluster);
    item = pull_open[c];
    if (item == null) open_cycle = -1;
    else open_cycle = item.pull_cycle;
    if (!pull_beat_taken(open_cycle, cycle)) begin
      pull_beats_ignored++;
      if (pull_answer != null) fail($sformatf("bench: the answer of cluster %0d came with no request outstanding", c));
      return;
    end
    pull_open[c] = null;
    if (pull_answer != item)
      fail($sformatf("bench: cluster %0d sent pull data after its request that is not the answer of tag %0d", c, item.tag));
  endfunction

  function automatic void take_push();
    int c;
    command item;
    c = int'(push_cluster);
    item = outstanding[c][push_tag];
    pushes++;
    if (trace) $display("%0t cycle %0d push cluster %0d tag %0d op %0d status %0d", $realtime, cycle, c, push_tag, push_op,
                        push_status);
    if (item == null) begin
      fail($sformatf("push beat for cluster %0d tag %0d with no command outstanding", c, push_tag));
      return;
    end
    item.pushed = 1;
    item.push_cycle = cycle;
    item.push_data = push_data;
    item.push_status = int'(push_status);
    outstanding[c][item.tag] = null;
    tag_busy[c][item.tag] = 0;
    outstanding_count--;

    if (int'(push_op) != item.op) fail($sformatf("push op %0d for cluster %0d tag %0d, command op %0d", push_op, c, item.tag, item.op));
    if (item.expect_latency >= 0 && cycle - item.accept_cycle != item.expect_latency)
      fail($sformatf("cluster %0d op %0d cell %0d offset %0d len %0d answered after %0d cycles, model gives %0d", c,
                     item.op, item.cell_id, item.offset, item.len, cycle - item.accept_cycle, item.expect_latency));

    case (item.op)
      OP_READ: check_read(item);
      OP_WRITE: begin
        if (item.plan.status >= 0 && int'(push_status) != item.plan.status)
          fail($sformatf("write cluster %0d cell %0d offset %0d len %0d status %0d, expected %0d", c, item.cell_id, item.offset,
                         item.len, push_status, item.plan.status));
        if (push_data != 0) fail("write acknowledged with non-zero data");
        if (!item.responded) fail($sformatf("write cluster %0d tag %0d acknowledged before its pull data", c, item.tag));
        model.complete(c, item.record.seq, $realtime);
      end
      OP_LINK_WRITE: begin
        if (push_status != STATUS_GOOD) fail($sformatf("link write status %0d", push_status));
        if (push_data != 0) fail("link write answered with non-zero data");
      end
      OP_LINK_READ: begin
        if (push_status != STATUS_GOOD) fail($sformatf("link read status %0d", push_status));
        if (push_data[255:16] != 0) fail("link read data above bit 15 not zero");
        if (push_data[15:11] != 0) fail("link read reserved bits not zero");
        if (item.expect_link_known && push_data[15:0] != (item.expect_link & LINK_MASK))
          fail($sformatf("link read of cell %0d gave %04x, expected %04x", item.cell_id, push_data[15:0],
                         item.expect_link & LINK_MASK));
      end
      default: begin
        if (push_status != STATUS_ILLEGAL) fail($sformatf("op %0d answered with status %0d", item.op, push_status));
        if (push_data != 0) fail($sformatf("op %0d answered with non-zero data", item.op));
      end
    endcase
  endfunction

  function automatic void check_read(command item);
    int addr[64];
    byte unsigned data[64];
    int chosen[SOURCES];
    string problem;
    read_checks++;
    if (item.plan.status >= 0 && int'(push_status) != item.plan.status)
      fail($sformatf("read cluster %0d cell %0d offset %0d len %0d status %0d, expected %0d", item.cluster, item.cell_id,
                     item.offset, item.len, push_status, item.plan.status));
    for (int i = 0; i < 64; i++) begin
      addr[i] = -1;
      data[i] = 0;
    end
    for (int i = 0; i < 32; i++) begin
      data[i] = push_data[8*i +: 8];
      addr[i] = item.plan.addr[i];
      if (addr[i] == BYTE_ZERO && data[i] != 0) begin
        fail($sformatf("read cluster %0d cell %0d offset %0d len %0d: byte %0d is %02x, expected zero", item.cluster,
                       item.cell_id, item.offset, item.len, i, data[i]));
        return;
      end
    end
    problem = model.check_access(item.cluster, item.cut_own, item.lo, 32, addr, data, chosen);
    if (problem != "") begin
      fail($sformatf("read cluster %0d tag %0d cell %0d offset %0d len %0d accepted %0d: %s", item.cluster, item.tag,
                     item.cell_id, item.offset, item.len, item.accept_cycle, problem));
      return;
    end
    for (int s = 0; s < SOURCES; s++) begin
      item.chosen[s] = chosen[s];
      if (s != item.cluster && chosen[s] >= 0) model.learn(s, chosen[s]);
    end
    if (item.mark == 1) stream_push_cycles.push_back(cycle);
  endfunction

  function automatic void check_ages();
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int t = 0; t < 32; t++) begin
        if (outstanding[c][t] == null) continue;
        if (cycle - outstanding[c][t].accept_cycle > age_limit) begin
          fail($sformatf("cluster %0d tag %0d op %0d accepted in cycle %0d has no push beat", c, t, outstanding[c][t].op,
                         outstanding[c][t].accept_cycle));
          outstanding[c][t] = null;
          tag_busy[c][t] = 0;
          outstanding_count--;
        end
      end
    end
  endfunction

  // DMA driver
  always @(negedge dma_clk) begin
    if (dma_current == null) begin
      if (dma_waiting.size() > 0 && !dma_hold) dma_current = dma_waiting.pop_front();
    end
    if (dma_current != null) begin
      dma_in_valid = 1;
      dma_in_write = dma_current.write;
      dma_in_cell = 10'(dma_current.cell_id);
      dma_in_tag = 4'(dma_current.tag);
      dma_in_data = {next_random(), next_random(), next_random(), next_random()};
      if (dma_current.write)
        for (int j = 0; j < 16; j++) dma_in_data[8*j +: 8] = dma_current.data[16*dma_current.beats_taken + j];
    end else begin
      dma_in_valid = 0;
      dma_in_write = 1'(next_random());
      dma_in_cell = 10'(next_random());
      dma_in_tag = 4'(next_random());
      dma_in_data = {next_random(), next_random(), next_random(), next_random()};
    end
    dma_out_ready = urand(100) < dma_out_ready_pct;
  end

  // DMA monitor
  always @(posedge dma_clk) begin
    if (checks_on && (!rst_n || !dma_rst_n)) begin
      if (dma_in_ready !== 1'b0) fail("dma_in_ready high in reset");
      if (dma_out_valid !== 1'b0) fail("dma_out_valid high in reset");
      dma_out_stalled = 0;
    end
    if (checks_on && rst_n && dma_rst_n) begin
      if (dma_ready_deadline_on && dma_in_ready) dma_ready_deadline_on = 0;
      if (dma_ready_deadline_on && $realtime > dma_ready_deadline_ns && !bist_en) begin
        fail("dma_in_ready not high in time after reset");
        dma_ready_deadline_on = 0;
      end
      if (bist_ready && dma_in_ready) fail("dma_in_ready high in BIST");
      if (dma_in_valid && dma_in_ready) take_dma_beat();
      if (dma_out_stalled) begin
        if (!dma_out_valid) fail("dma_out_valid fell before the beat was taken");
        else if ({dma_out_write, dma_out_cell, dma_out_tag, dma_out_data[127:0]} != dma_out_stalled_payload)
          fail("dma_out payload changed before the beat was taken");
      end
      dma_out_stalled = dma_out_valid && !dma_out_ready;
      dma_out_stalled_payload = {dma_out_write, dma_out_cell, dma_out_tag, dma_out_data[127:0]};
      if (dma_out_valid && dma_out_ready) take_dma_answer();
    end
  end

  function automatic void take_dma_beat();
    dma_transfer item;
    string problem;
    item = dma_current;
    if (item == null) begin
      fail("DMA beat taken with nothing presented");
      return;
    end
    if (item.beats_taken == 0) begin
      item.first_ns = $realtime;
      if (item.write) begin
        item.record = model.cell_write(item.cell_id, item.data, problem);
        if (problem != "") fail($sformatf("bench: DMA write: %s", problem));
      end else begin
        for (int s = 0; s < SOURCES; s++) item.lo[s] = model.visible_floor(s, $realtime);
        item.cut_own = model.issued[DMA_SOURCE];
        item.lo[DMA_SOURCE] = item.cut_own;
        foreach (dma_unsettled[i])
          if (dma_unsettled[i].record.seq - 1 < item.lo[DMA_SOURCE]) item.lo[DMA_SOURCE] = dma_unsettled[i].record.seq - 1;
      end
    end
    item.beats_taken++;
    if (trace) $display("%0t dma_in beat %0d write %0d cell %0d tag %0d", $realtime, item.beats_taken, item.write,
                        item.cell_id, item.tag);
    if (!item.write || item.beats_taken == 4) begin
      dma_answers.push_back(item);
      dma_current = null;
    end
  endfunction

  function automatic void take_dma_answer();
    dma_transfer item;
    if (dma_answers.size() == 0) begin
      fail($sformatf("dma_out beat write %0d cell %0d tag %0d with no transfer waiting for an answer", dma_out_write,
                     dma_out_cell, dma_out_tag));
      return;
    end
    item = dma_answers[0];
    if (trace) $display("%0t dma_out write %0d cell %0d tag %0d", $realtime, dma_out_write, dma_out_cell, dma_out_tag);
    if (dma_out_write != item.write || int'(dma_out_cell) != item.cell_id || int'(dma_out_tag) != item.tag) begin
      fail($sformatf("dma_out write %0d cell %0d tag %0d, expected write %0d cell %0d tag %0d", dma_out_write, dma_out_cell,
                     dma_out_tag, item.write, item.cell_id, item.tag));
    end
    if (item.write) begin
      if (dma_out_data != 0) fail("DMA write completion with non-zero data");
      model.complete(DMA_SOURCE, item.record.seq, $realtime);
      item.answered = 1;
      item.answer_ns = $realtime;
      void'(dma_answers.pop_front());
      return;
    end
    for (int j = 0; j < 16; j++) item.read_data[16*item.read_beats + j] = dma_out_data[8*j +: 8];
    item.read_beats++;
    if (item.read_beats == 4) begin
      int addr[64];
      int chosen[SOURCES];
      string problem;
      for (int i = 0; i < 64; i++) addr[i] = item.cell_id * CELL_BYTES + i;
      problem = model.check_access(DMA_SOURCE, item.cut_own, item.lo, 64, addr, item.read_data, chosen);
      if (problem != "") fail($sformatf("DMA read of cell %0d: %s", item.cell_id, problem));
      else for (int s = 0; s < CLUSTERS; s++) if (chosen[s] >= 0) model.learn(s, chosen[s]);
      for (int s = 0; s < SOURCES; s++) item.chosen[s] = chosen[s];
      item.answered = 1;
      item.answer_ns = $realtime;
      void'(dma_answers.pop_front());
    end
  endfunction

  function automatic void clear_pull_bus();
    for (int c = 0; c < CLUSTERS; c++) begin
      pull_open[c] = null;
      stray_plan[c].delete();
    end
    stray_cycle.delete();
    stray_cluster.delete();
    for (int c = 0; c < CLUSTERS; c++) stray_stream_plan[c] = 0;
    stray_stream = null;
  endfunction

  // resets as they act on the bench's own records
  always @(negedge rst_n) begin
    if (checks_on) begin
      core_resets++;
      for (int c = 0; c < CLUSTERS; c++) begin
        waiting[c].delete();
        for (int t = 0; t < 32; t++) begin
          outstanding[c][t] = null;
          tag_busy[c][t] = 0;
        end
        if (presented[c] != null) tag_busy[c][presented[c].tag] = 1;
      end
      outstanding_count = 0;
      pull_pending.delete();
      pull_due.delete();
      clear_pull_bus();
      dma_reset_transfers(1);
      dma_unsettled.delete();
      bist_expect.delete();
      bist_expect_mask.delete();
      model.core_reset();
      dma_ready_deadline_on = 0;
    end
  end

  always @(negedge dma_rst_n) begin
    if (checks_on && rst_n) begin
      dma_resets++;
      dma_reset_transfers(0);
      dma_ready_deadline_on = 0;
    end
  end

  // A write whose four beats were taken and whose completion was lost may or may not have been
  // written, so it stays open until a read settles it. A partial cell must leave memory as it was.
  function automatic void dma_reset_transfers(bit core);
    if (dma_current != null) begin
      if (dma_current.beats_taken > 0) begin
        if (!core && dma_current.write) model.drop_last(DMA_SOURCE, dma_current.record);
        dma_current = null;
      end else if (dma_current.write) begin
        dma_current = null;
      end
    end
    if (!core) begin
      foreach (dma_answers[i]) begin
        if (dma_answers[i].write) begin
          dma_answers[i].record.uncertain = 1;
          dma_unsettled.push_back(dma_answers[i]);
        end
      end
    end
    dma_answers.delete();
    dma_waiting.delete();
    dma_out_stalled = 0;
  endfunction

  always @(posedge rst_n) begin
    core_release_ns = $realtime;
    edges_since_core_release = 0;
    dma_reset_alone = 0;
    arm_dma_deadline();
  end

  always @(posedge dma_rst_n) begin
    dma_release_ns = $realtime;
    if (rst_n && $realtime - core_release_ns > 8 * clk_period) dma_reset_alone = 1;
    arm_dma_deadline();
  end

  // A DMA port that BIST kept closed after a DMA reset is given its reopening time again
  // from the BIST exit, as for a DMA reset alone.
  always @(negedge bist_en) begin
    if (dma_ready_deadline_on && dma_ready_deadline_ns < $realtime + 64 * clk_period)
      dma_ready_deadline_ns = $realtime + 64 * clk_period;
  end

  // dma_in_ready is due four dma_clk cycles after both halves of the port are out of reset
  function automatic void arm_dma_deadline();
    real core_out;
    if (!(rst_n && dma_rst_n)) return;
    core_out = core_release_ns + READY_AFTER_RESET_CYCLES * clk_period;
    if (dma_reset_alone) dma_ready_deadline_ns = dma_release_ns + 64 * clk_period;
    else dma_ready_deadline_ns = ((core_out > dma_release_ns) ? core_out : dma_release_ns) +
                                 (DMA_READY_AFTER_RESET_CYCLES + 1) * dma_period;
    dma_ready_deadline_on = 1;
  endfunction

  // waiting
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_idle(int limit, string what);
    int spent;
    spent = 0;
    while (!bench_idle() && spent < limit) begin
      @(negedge clk);
      spent++;
    end
    if (!bench_idle()) begin
      stuck_what = what;
      stuck_limit = limit;
      stuck_report = 1;
      @(negedge clk);
    end
  endtask

  // a run that stops making progress is reported and cleared in one place
  string stuck_what;
  int stuck_limit;
  bit stuck_report;

  always @(negedge clk) begin
    if (stuck_report) begin
      stuck_report = 0;
      fail($sformatf("%s: not idle after %0d cycles (%0d commands outstanding, %0d DMA answers missing)", stuck_what,
                     stuck_limit, outstanding_count, dma_answers.size()));
      for (int c = 0; c < CLUSTERS; c++) begin
        for (int t = 0; t < 32; t++) begin
          if (outstanding[c][t] != null)
            $display("  outstanding cluster %0d tag %0d op %0d cell %0d offset %0d len %0d accepted %0d pulled %0d responded %0d",
                     c, t, outstanding[c][t].op, outstanding[c][t].cell_id, outstanding[c][t].offset, outstanding[c][t].len,
                     outstanding[c][t].accept_cycle, outstanding[c][t].pulled, outstanding[c][t].responded);
        end
        if (presented[c] != null) $display("  cluster %0d command presented since cycle %0d, ready %0d", c,
                                           presented[c].present_cycle, cmd_ready[c]);
      end
      for (int c = 0; c < CLUSTERS; c++) begin
        waiting[c].delete();
        for (int t = 0; t < 32; t++) begin
          outstanding[c][t] = null;
          tag_busy[c][t] = 0;
        end
        presented[c] = null;
      end
      outstanding_count = 0;
      pull_pending.delete();
      pull_due.delete();
      clear_pull_bus();
      dma_waiting.delete();
      dma_answers.delete();
      dma_current = null;
    end
  end

  task automatic wait_command(command item, int limit);
    int spent;
    spent = 0;
    while (!item.pushed && spent < limit) begin
      @(negedge clk);
      spent++;
    end
    if (!item.pushed) fail($sformatf("cluster %0d op %0d cell %0d not answered in %0d cycles", item.cluster, item.op,
                                     item.cell_id, limit));
  endtask

  task automatic wait_dma(dma_transfer item, int limit);
    int spent;
    spent = 0;
    while (!item.answered && spent < limit) begin
      @(negedge clk);
      spent++;
    end
    if (!item.answered) fail($sformatf("DMA %s of cell %0d not answered in %0d cycles", item.write ? "write" : "read",
                                       item.cell_id, limit));
  endtask

  // resets, asserted at a random point of the cycle; accesses for the first ready cycle are
  // presented while the reset is low
  task automatic reset_assert(bit core, bit dma, real dma_skew_ns);
    #(clk_period * (0.05 + 0.9 * urand(1000) / 1000.0));
    if (dma) dma_rst_n = 0;
    if (dma && core) #(dma_skew_ns);
    if (core) rst_n = 0;
    traffic_stop = 1;
  endtask

  task automatic reset_release(bit core, bit dma, real length_ns, real dma_skew_ns);
    #(length_ns);
    if (dma) dma_rst_n = 1;
    if (dma && core) #(dma_skew_ns);
    if (core) rst_n = 1;
  endtask

  task automatic reset_pulse(bit core, bit dma, real length_ns, real dma_skew_ns);
    reset_assert(core, dma, dma_skew_ns);
    #(length_ns / 2.0);
    present_during_reset(core);
    reset_release(core, dma, length_ns / 2.0, dma_skew_ns);
  endtask

  function automatic real min_reset_ns();
    real core_length;
    real dma_length;
    core_length = RESET_MIN_CYCLES * clk_period;
    dma_length = RESET_MIN_CYCLES * dma_period;
    return $ceil(((core_length > dma_length) ? core_length : dma_length) * 10.0) / 10.0 + 0.2;
  endfunction

  task automatic wait_ports_open(int limit, string what);
    int spent;
    spent = 0;
    while (!(cmd_ready[0] && cmd_ready[1] && cmd_ready[2] && cmd_ready[3] && dma_in_ready) && spent < limit) begin
      @(negedge clk);
      spent++;
    end
    if (spent >= limit) fail($sformatf("%s: ports not open after %0d cycles", what, limit));
  endtask

  // set-up
  task automatic init_links(int first, int count, int end_every);
    for (int i = 0; i < count; i++) begin
      int cell_id;
      cell_id = first + i;
      send(make_link_write(i % CLUSTERS, cell_id, first + (i + 1) % count, (end_every > 0) && (i % end_every == end_every - 1),
                           5'(next_random())));
    end
    wait_idle(40 * count + 200, "link set-up");
  endtask

  task automatic init_cells(int first, int count);
    for (int i = 0; i < count; i++) void'(dma_write(first + i));
    wait_idle(20 * count + 400, "cell set-up");
  endtask

  // the fate of DMA cells left open by a DMA reset, decided by reading each back whole
  task automatic settle_dma_cells();
    while (dma_unsettled.size() > 0) begin
      dma_transfer item;
      command low;
      command high;
      bit new_low;
      bit new_high;
      item = dma_unsettled.pop_front();
      low = make_read(0, item.cell_id, 0, 31);
      high = make_read(0, item.cell_id, 32, 31);
      send(low);
      send(high);
      wait_command(low, 400);
      wait_command(high, 400);
      new_low = low.chosen[DMA_SOURCE] >= item.record.seq;
      new_high = high.chosen[DMA_SOURCE] >= item.record.seq;
      if (low.chosen[DMA_SOURCE] < 0 || high.chosen[DMA_SOURCE] < 0) begin
        new_low = 1;
        new_high = 1;
      end
      if (new_low != new_high) fail($sformatf("DMA cell %0d half written after a DMA reset", item.cell_id));
      if (new_low) $display("DMA write of cell %0d open at a DMA reset: written whole", item.cell_id);
      else $display("DMA write of cell %0d open at a DMA reset: not written", item.cell_id);
      model.settle(DMA_SOURCE, item.record, new_low);
    end
    model.done_seq[DMA_SOURCE] = model.issued[DMA_SOURCE];
    model.prior_done_seq[DMA_SOURCE] = model.issued[DMA_SOURCE];
  endtask

  // random traffic with one writer per cell, so that every outcome the ordering table allows is known
  int owner [CELLS];
  int region_first;
  int region_count;
  bit traffic_stop;
  bit traffic_running;

  task automatic start_traffic(int cycles, int load_pct, int dma_pct);
    traffic_stop = 0;
    traffic_running = 1;
    fork
      random_traffic(cycles, load_pct, dma_pct);
    join_none
  endtask

  task automatic stop_traffic();
    traffic_stop = 1;
    while (traffic_running) @(negedge clk);
  endtask

  task automatic assign_owners(int first, int count);
    region_first = first;
    region_count = count;
    for (int i = 0; i < count; i++) owner[first + i] = urand(SOURCES);
    for (int i = 0; i < count; i++) begin
      int cell_id;
      int next;
      cell_id = first + i;
      next = first + urand(count);
      for (int k = 0; k < count; k++) begin
        if (owner[first + (next - first + k) % count] == owner[cell_id]) begin
          next = first + (next - first + k) % count;
          break;
        end
      end
      send(make_link_write(urand(CLUSTERS), cell_id, next, urand(6) == 0, 5'(next_random())));
    end
    wait_idle(30 * count + 200, "owner set-up");
  endtask

  function automatic command random_command(int c);
    int cell_id;
    int offset;
    int len;
    int pick;
    cell_id = region_first + urand(region_count);
    offset = urand(64);
    len = urand(32);
    pick = urand(100);
    if (pick < 55) begin
      if (is_crossing(offset, len) && !model.link_known[cell_id]) len = 63 - offset;
      return make_read(c, cell_id, offset, len);
    end
    if (pick < 85) begin
      for (int k = 0; k < region_count && owner[cell_id] != c; k++) cell_id = region_first + (cell_id - region_first + 1) % region_count;
      if (owner[cell_id] != c) return make_read(c, cell_id, offset, len > 63 - offset ? 63 - offset : len);
      if (is_crossing(offset, len)) begin
        if (!model.link_known[cell_id] || (!model.link_end(cell_id) && owner[model.link_next(cell_id)] != c)) len = 63 - offset;
      end
      return make_write(c, cell_id, offset, len);
    end
    if (pick < 95) return make_link_read(c, cell_id);
    return make_command(c, 4 + urand(4), cell_id, offset, len);
  endfunction

  task automatic random_traffic(int cycles, int load_pct, int dma_pct);
    traffic_stop = 0;
    traffic_running = 1;
    for (int n = 0; n < cycles && !traffic_stop; n++) begin
      @(negedge clk);
      if (traffic_stop) break;
      for (int c = 0; c < CLUSTERS; c++)
        if (waiting[c].size() < 3 && urand(100) < load_pct) send(random_command(c));
      if (dma_waiting.size() < 2 && urand(100) < dma_pct && dma_rst_n && rst_n) begin
        int cell_id;
        cell_id = region_first + urand(region_count);
        if (owner[cell_id] == DMA_SOURCE && urand(2) == 0) void'(dma_write(cell_id));
        else void'(dma_read(cell_id));
      end
    end
    traffic_running = 0;
  endtask

  task automatic soak_phase(int cycles, int load_pct, int dma_pct);
    assign_owners(region_first, region_count);
    random_traffic(cycles, load_pct, dma_pct);
    wait_idle(3000, "soak phase");
  endtask

  // One channel is held backlogged: every cluster writes bytes of that channel's word in its own
  // even cells (bank 0), so each partial write blocks the bank for a cycle, while reads of every
  // shape need the channel as well. Its request queue and the cluster queues in front of it then
  // fill, most window slots wait at once, and DMA read answers come back out of word order.
  task automatic channel_backlog(int rounds, int channel, bit chain_ends, int dma_ready_pct);
    command reads[$];
    int base;
    int longest;
    int voided;
    base = 8 * channel;
    init_links(0, 64, 0);
    init_cells(0, 64);
    if (chain_ends) begin
      for (int k = 0; k < 16; k++) send(make_link_write(k % CLUSTERS, 4 * k + 1, 4 * k + 2, 1, 5'(next_random())));
      wait_idle(200, "backlog chain ends");
    end
    pull_delay_min = 1;
    pull_delay_max = 3;
    dma_out_ready_pct = dma_ready_pct;

    for (int round = 0; round < rounds; round++) begin
      for (int c = 0; c < CLUSTERS; c++) begin
        int own;
        int lane;
        own = 2 * c + 8 * urand(8);
        lane = urand(8);
        if (urand(2) == 0) send(make_write(c, own, base + lane, urand(lane == 7 ? 1 : 7 - lane)));
        else send(make_write(c, own, base + 1 + urand(7), 31));
        for (int k = 0; k < 3; k++) begin
          command item;
          int even;
          int pick;
          even = 2 * urand(32);
          pick = urand(100);
          if (pick < 30) item = make_read(c, even, 7, 31);
          else if (pick < 50) item = make_read(c, even, 9 + urand(7), 31);
          else if (pick < 65) item = make_read(c, even, base + 1 + urand(7), 31);
          else if (pick < 75) begin
            lane = urand(8);
            item = make_read(c, even, base + lane, urand(8 - lane));
          end else if (chain_ends) item = make_read(c, 4 * urand(16) + 1, 40 + urand(24), 31);
          else item = make_read(c, even, 40 + urand(24), 31);
          reads.push_back(item);
          send(item);
        end
      end
      void'(dma_read(2 * urand(32)));
      if (round % 2 == 1) void'(dma_write(2 * urand(32) + 1));
    end
    wait_idle(40 * rounds + 2000, "channel backlog");

    longest = 0;
    voided = 0;
    foreach (reads[i]) begin
      if (reads[i].pushed && reads[i].push_cycle - reads[i].accept_cycle > longest)
        longest = int'(reads[i].push_cycle - reads[i].accept_cycle);
      if (reads[i].pushed && reads[i].push_status == STATUS_CHAIN_END) voided++;
    end
    $display("channel %0d backlog: %0d windows, %0d past a chain end, longest %0d cycles", channel, reads.size(), voided,
             longest);
    pull_delay_min = 1;
    pull_delay_max = 6;
    dma_out_ready_pct = 100;
  endtask

  // Bank 0 of channel 0 (word 0 of the even cells) takes a dense mix from every source at once.
  // Each cluster writes part of word 0 in even cells of its own, row after row, and reads word 0
  // of any even cell, so each of those reads waits behind the write phase of a partial write.
  // DMA reads even cells and writes whole cells of its own. The push beats give the longest
  // window and the most of these reads, one channel 0 word each, in flight at once.
  task automatic bank_stream(int rounds);
    command reads[$];
    int words_in_flight;
    int most_in_flight;
    int longest;
    longint first_accept;
    longint last_push;
    int accesses;
    pull_delay_min = 1;
    pull_delay_max = 2;
    dma_out_ready_pct = 100;
    accesses = 0;

    for (int round = 0; round < rounds; round++) begin
      for (int c = 0; c < CLUSTERS; c++) begin
        int lane;
        lane = urand(8);
        send(make_write(c, 2 * (5 * ((round + urand(2)) % 6) + c), lane, (lane == 0) ? urand(7) : urand(8 - lane)));
        accesses++;
        for (int k = 0; k < 3; k++) begin
          command item;
          lane = urand(8);
          item = make_read(c, 2 * urand(30), lane, urand(8 - lane));
          reads.push_back(item);
          send(item);
        end
      end
      void'(dma_read(2 * urand(30)));
      accesses += 2;
      if (round % 2 == 1) begin
        void'(dma_write(2 * (5 * urand(6) + 4)));
        accesses += 2;
      end
    end

    // reads between acceptance and push
    first_accept = -1;
    last_push = 0;
    most_in_flight = 0;
    longest = 0;
    while (!bench_idle()) begin
      @(negedge clk);
      words_in_flight = 0;
      foreach (reads[i]) begin
        if (reads[i].accepted && !reads[i].pushed) words_in_flight++;
        if (reads[i].accepted && (first_accept < 0 || reads[i].accept_cycle < first_accept)) first_accept = reads[i].accept_cycle;
      end
      if (words_in_flight > most_in_flight) most_in_flight = words_in_flight;
      if (first_accept >= 0 && cycle - first_accept > 40 * rounds + 2000) begin
        wait_idle(1, "bank stream");
        break;
      end
    end
    foreach (reads[i]) begin
      if (!reads[i].pushed) continue;
      if (reads[i].push_cycle - reads[i].accept_cycle > longest) longest = int'(reads[i].push_cycle - reads[i].accept_cycle);
      if (reads[i].push_cycle > last_push) last_push = reads[i].push_cycle;
    end
    accesses += reads.size();
    $display("FIGURE bank_stream_longest_cycles %0d", longest);
    $display("FIGURE bank_stream_words_in_flight %0d", most_in_flight);
    $display("bank stream: %0d channel 0 accesses (%0d reads) in %0d cycles", accesses, reads.size(), last_push - first_accept);
    if (most_in_flight < 2 * CLUSTERS) fail($sformatf("bank stream: at most %0d reads in flight", most_in_flight));
    pull_delay_min = 1;
    pull_delay_max = 6;
  endtask

  // tests
  task automatic test_workload();
    command probe;
    int latency;
    real rate;
    int first;
    int last;
    init_links(0, 64, 0);
    init_cells(0, 64);

    probe = make_read(0, 5, 3, 31);
    probe.expect_latency = read_latency(3, 31);
    send(probe);
    wait_command(probe, 200);
    latency = int'(probe.push_cycle - probe.accept_cycle);
    $display("FIGURE read_latency_cycles %0d", latency);
    if (latency != READ_LATENCY_CYCLES || read_latency(3, 31) != READ_LATENCY_CYCLES)
      fail($sformatf("read latency %0d, model %0d", latency, READ_LATENCY_CYCLES));

    stream_push_cycles.delete();
    for (int i = 0; i < 100; i++) begin
      for (int c = 0; c < CLUSTERS; c++) begin
        command item;
        item = make_read(c, urand(64), 8 * ((i + c) % 4) + 1 + (3 * i + c) % 7, 31);
        item.mark = 1;
        send(item);
      end
    end
    wait_idle(4000, "window stream");
    first = 40;
    last = stream_push_cycles.size() - 21;
    if (stream_push_cycles.size() != 400 || last <= first) begin
      fail($sformatf("window stream: %0d of 400 windows checked", stream_push_cycles.size()));
      rate = 99.0;
    end else begin
      rate = real'(stream_push_cycles[last] - stream_push_cycles[first]) / real'(last - first);
    end
    $display("FIGURE read_window_cycles %0.3f", rate);
    if (rate > READ_WINDOW_CYCLES) fail($sformatf("read window every %0.3f cycles, model %0.2f", rate, READ_WINDOW_CYCLES));

    region_first = 0;
    region_count = 64;
    assign_owners(0, 64);
    random_traffic(300, 60, 30);
    wait_idle(2000, "workload tail");
  endtask

  task automatic test_offsets();
    real rate;
    int first;
    int last;
    init_links(0, 64, 16);
    init_cells(0, 64);
    for (int offset = 0; offset < 64; offset++) begin
      int lengths[4];
      lengths[0] = 31;
      lengths[1] = 0;
      lengths[2] = 7;
      lengths[3] = urand(32);
      for (int k = 0; k < 4; k++) begin
        command item;
        int cell_id;
        cell_id = urand(64);
        if (cell_id % 16 == 15) cell_id--;
        item = make_read(offset % CLUSTERS, cell_id, offset, lengths[k]);
        item.expect_latency = read_latency(offset, lengths[k]);
        send(item);
        wait_idle(100, "latency probe");
        wait_cycles(2);
      end
    end

    stream_push_cycles.delete();
    for (int i = 0; i < 60; i++) begin
      for (int c = 0; c < CLUSTERS; c++) begin
        command item;
        item = make_read(c, urand(64), urand(64), 31);
        item.mark = 1;
        send(item);
      end
    end
    wait_idle(3000, "random-offset stream");
    first = 20;
    last = stream_push_cycles.size() - 11;
    if (stream_push_cycles.size() != 240 || last <= first) begin
      fail($sformatf("random-offset stream: %0d of 240 windows checked", stream_push_cycles.size()));
      rate = 99.0;
    end else begin
      rate = real'(stream_push_cycles[last] - stream_push_cycles[first]) / real'(last - first);
    end
    $display("FIGURE read_window_random_cycles %0.3f", rate);

    stream_push_cycles.delete();
    for (int i = 0; i < 60; i++) begin
      for (int c = 0; c < CLUSTERS; c++) begin
        command item;
        item = make_read(c, urand(64), 8 * urand(8) + 1 + urand(7), 31);
        item.mark = 1;
        send(item);
      end
    end
    wait_idle(3000, "unaligned stream");
    first = 20;
    last = stream_push_cycles.size() - 11;
    if (stream_push_cycles.size() != 240 || last <= first) begin
      fail($sformatf("unaligned stream: %0d of 240 windows checked", stream_push_cycles.size()));
      rate = 99.0;
    end else begin
      rate = real'(stream_push_cycles[last] - stream_push_cycles[first]) / real'(last - first);
    end
    $display("FIGURE read_window_unaligned_cycles %0.3f", rate);
  endtask

  task automatic test_writes();
    init_links(0, 64, 0);
    init_cells(0, 64);

    // a write and the read behind it from one cluster, with the fastest and slowest pull data
    for (int pass = 0; pass < 4; pass++) begin
      command write_item;
      command read_item;
      command other;
      pull_delay_min = (pass % 2 == 0) ? 1 : 40;
      pull_delay_max = pull_delay_min;
      write_item = make_write(pass, 10 + pass, 16, 3);
      read_item = make_read(pass, 10 + pass, 16, 31);
      other = make_read((pass + 1) % CLUSTERS, 10 + pass, 12, 15);
      if (pass >= 2) begin
        write_item = make_write(pass, 10 + pass, 50, 20);
        read_item = make_read(pass, 10 + pass, 45, 31);
      end
      send(write_item);
      send(read_item);
      send(other);
      wait_idle(400, "write then read");
      if (read_item.accept_cycle != write_item.accept_cycle + 1)
        $display("note: read accepted %0d cycles after the write", read_item.accept_cycle - write_item.accept_cycle);
    end

    // partial writes of four clusters into one word, then one bank, back to back
    for (int gap = 1; gap <= 3; gap++) begin
      pull_delay_min = gap;
      pull_delay_max = gap;
      for (int c = 0; c < CLUSTERS; c++) send(make_write(c, 20, 24 + 2 * c, 1));
      for (int c = 0; c < CLUSTERS; c++) send(make_read(c, 20, 16 + 4 * c, 15));
      wait_idle(400, "partial writes on one word");
      for (int c = 0; c < CLUSTERS; c++) send(make_write(c, 20 + 2 * c, 24 + c, urand(3)));
      for (int c = 0; c < CLUSTERS; c++) send(make_read(c, 20 + 2 * ((c + 1) % CLUSTERS), 24, 7));
      wait_idle(400, "partial writes on one bank");
      for (int c = 0; c < CLUSTERS; c++) send(make_write(c, 30, 8 * c + c, 7 - c));
      send(make_write(0, 30, 32, 7));
      for (int c = 0; c < CLUSTERS; c++) send(make_read(c, 30, 0, 31));
      wait_idle(400, "partial and full words on one line");
    end

    // read before a write of the same cluster sees the old bytes
    pull_delay_min = 1;
    pull_delay_max = 3;
    for (int k = 0; k < 8; k++) begin
      send(make_read(k % CLUSTERS, 40 + k, 8 * k % 40, 24));
      send(make_write(k % CLUSTERS, 40 + k, 8 * k % 40 + 3, 9));
      send(make_read(k % CLUSTERS, 40 + k, 8 * k % 40, 24));
    end
    wait_idle(600, "read, write, read");

    // overlapping writes of two clusters on one word take effect in either order
    for (int k = 0; k < 4; k++) begin
      command first_write;
      command second_write;
      command check;
      first_write = make_write(k, 50, 4, 5);
      second_write = make_write((k + 1) % CLUSTERS, 50, 6, 5);
      first_write.raw = 1;
      second_write.raw = 1;
      pull_delay_min = 1;
      pull_delay_max = 2;
      send(first_write);
      send(second_write);
      wait_idle(300, "overlapping writes");
      check = make_read(2, 50, 4, 7);
      send(check);
      wait_command(check, 200);
      begin
        bit first_last;
        bit second_last;
        first_last = 1;
        second_last = 1;
        for (int i = 0; i < 8; i++) begin
          byte unsigned value;
          byte unsigned a_then_b;
          byte unsigned b_then_a;
          value = check.push_data[8*i +: 8];
          a_then_b = (i >= 2) ? second_write.data[i - 2] : first_write.data[i];
          b_then_a = (i <= 5) ? first_write.data[i] : second_write.data[i - 2];
          if (value != a_then_b) second_last = 0;
          if (value != b_then_a) first_last = 0;
        end
        if (!first_last && !second_last) fail("overlapping writes of two clusters merged into neither order");
        for (int i = 0; i < 8; i++) begin
          model.mem[50 * 64 + 4 + i] = check.push_data[8*i +: 8];
          model.known[50 * 64 + 4 + i] = 1;
        end
      end
    end

    // pull data with no request outstanding is ignored
    for (int k = 0; k < 4; k++) begin
      command write_item;
      command read_item;
      wait_cycles(2);
      spurious_cluster = k;
      spurious_pull = 1;
      wait_cycles(2);
      pull_delay_min = 12;
      pull_delay_max = 12;
      write_item = make_write(k, 55 + k, 8, 15);
      send(write_item);
      wait_cycles(6);
      spurious_cluster = (k + 1) % CLUSTERS;
      spurious_pull = 1;
      wait_idle(300, "pull data without a request");
      read_item = make_read((k + 2) % CLUSTERS, 55 + k, 0, 31);
      send(read_item);
      read_item = make_read((k + 1) % CLUSTERS, 55 + ((k + 1) % CLUSTERS), 0, 31);
      send(read_item);
      wait_idle(300, "read after spurious pull data");
    end

    // every length at random offsets, crossing too
    pull_delay_min = 1;
    pull_delay_max = 8;
    for (int len = 0; len < 32; len++) begin
      int c;
      int cell_id;
      int offset;
      c = len % CLUSTERS;
      cell_id = 4 * urand(16) + c;
      offset = urand(64 - len);
      send(make_write(c, cell_id, offset, len));
      send(make_read(c, cell_id, offset, len));
      send(make_read(c, cell_id, (offset + 32) % 64, 31));
    end
    wait_idle(2000, "write lengths");

    channel_backlog(40, 2, 1, 30);
    bank_stream(60);
  endtask

  // One write of cluster c, with stray beats of that cluster at the given cycles from its
  // acceptance in cycle a, or with stream set in every cycle from a to that of the pull request,
  // and the answer answer_delay cycles after the request. The block is idle and every ready is
  // high, so the write is accepted in the cycle in which it is presented.
  task automatic stray_pull_case(int c, int offsets[$], bit stream, int answer_delay);
    command write_item;
    command read_item;
    int cell_id;
    int offset;
    int delay;
    string where;
    cell_id = 16 + 4 * urand(12) + c;
    offset = urand(64);
    wait_ports_open(100, "before a stray pull case");
    pull_delay_min = answer_delay;
    pull_delay_max = answer_delay;
    strays_sent.delete();
    strays_sent_cycle.delete();
    foreach (offsets[i]) stray_plan[c].push_back(offsets[i]);
    stray_stream_plan[c] = stream;
    stray_stream_left = 16;
    write_item = make_write(c, cell_id, offset, 31);
    send(write_item);
    wait_idle(300, "write with stray pull data");
    stray_stream = null;
    delay = int'(write_item.pull_cycle - write_item.accept_cycle);
    where = "";
    foreach (strays_sent_cycle[i])
      where = {where, $sformatf(" a+%0d (r%0d)", strays_sent_cycle[i] - write_item.accept_cycle,
                                strays_sent_cycle[i] - write_item.pull_cycle)};
    $display("cluster %0d: strays at%s, pull request r at a+%0d, answer at r+%0d", c, where, delay,
             write_item.rsp_cycle - write_item.pull_cycle);
    if (write_item.accept_cycle != write_item.present_cycle)
      fail($sformatf("bench: write of cluster %0d presented in cycle %0d was accepted in cycle %0d, so the strays missed their cycles",
                     c, write_item.present_cycle, write_item.accept_cycle));
    if (!write_item.pulled) return;
    if (!stream && strays_sent.size() != offsets.size())
      fail($sformatf("bench: %0d of %0d stray beats sent", strays_sent.size(), offsets.size()));
    if (stream && strays_sent.size() != delay + 1)
      fail($sformatf("cluster %0d: %0d stray beats sent up to a pull request at a+%0d", c, strays_sent.size(), delay));
    if (!write_item.pushed) return;

    read_item = make_read((c + 1) % CLUSTERS, cell_id, offset, 31);
    send(read_item);
    wait_command(read_item, 200);
    if (!read_item.pushed) return;
    foreach (strays_sent[k]) begin
      int same;
      same = 0;
      for (int i = 0; i < 32; i++) if (read_item.push_data[8*i +: 8] == strays_sent[k][8*i +: 8]) same++;
      if (same == 32)
        fail($sformatf("cluster %0d write of cell %0d offset %0d, pull request at a+%0d, took the stray beat at a+%0d", c, cell_id,
                       offset, delay, strays_sent_cycle[k] - write_item.accept_cycle));
    end
    for (int i = 0; i < 32; i++) begin
      if (read_item.push_data[8*i +: 8] != write_item.data[i]) begin
        fail($sformatf("cluster %0d write of cell %0d offset %0d with strays at%s: byte %0d reads %02x, the answer gave %02x", c,
                       cell_id, offset, where, i, read_item.push_data[8*i +: 8], write_item.data[i]));
        break;
      end
    end
  endtask

  // stray pull data of a cluster in and before the cycle of its write's pull request
  task automatic test_pull_before_request();
    init_links(0, 64, 0);
    init_cells(0, 64);
    for (int c = 0; c < CLUSTERS; c++) begin
      command probe;
      int delay;
      pull_delay_min = 2;
      pull_delay_max = 2;
      probe = make_write(c, 4 + c, urand(64), 31);
      send(probe);
      wait_idle(300, "pull request timing");
      if (!probe.pulled) begin
        fail($sformatf("cluster %0d: write without a pull request", c));
        continue;
      end
      delay = int'(probe.pull_cycle - probe.accept_cycle);
      $display("cluster %0d: write accepted in cycle a, pull request in cycle a+%0d", c, delay);
      if (delay < 1) begin
        fail($sformatf("cluster %0d: pull request in the cycle of its write's acceptance", c));
        continue;
      end

      stray_pull_case(c, '{delay - 1}, 0, 2);
      stray_pull_case(c, '{delay}, 0, 2);
      stray_pull_case(c, '{0}, 0, 2);
      stray_pull_case(c, '{1}, 0, 2);
      stray_pull_case(c, '{}, 1, 2);
      stray_pull_case(c, '{delay}, 0, 1);
    end
    $display("stray pull beats ignored: %0d", pull_beats_ignored);
  endtask

  task automatic test_chains();
    command item;
    init_links(0, 64, 0);
    init_cells(0, 64);

    // answers without memory access come in cycle 4
    for (int c = 0; c < CLUSTERS; c++) begin
      item = make_link_write(c, 100 + c, 200 + c, c % 2, 5'h1f);
      item.expect_latency = SHORT_COMMAND_CYCLES;
      send(item);
      wait_idle(50, "link write latency");
      item = make_link_read((c + 1) % CLUSTERS, 100 + c);
      item.expect_latency = SHORT_COMMAND_CYCLES;
      send(item);
      wait_idle(50, "link read latency");
      for (int op = 4; op < 8; op++) begin
        item = make_command(c, op, urand(1024), urand(64), urand(32));
        item.expect_latency = SHORT_COMMAND_CYCLES;
        send(item);
        wait_idle(50, "illegal op latency");
      end
    end

    // windows across cell boundaries
    for (int k = 0; k < 40; k++) send(make_read(k % CLUSTERS, urand(64), 33 + urand(31), 31 - urand(8)));
    wait_idle(800, "crossing windows");
    for (int k = 0; k < 16; k++) begin
      send(make_write(k % CLUSTERS, 4 * urand(16) + k % CLUSTERS, 40 + urand(24), 20 + urand(12)));
      send(make_read((k + 1) % CLUSTERS, urand(64), 40 + urand(24), 31));
    end
    wait_idle(1200, "crossing writes");

    // past the end of a chain: next-cell bytes are zero on a read and untouched on a write
    init_cells(0, 2);
    send(make_link_write(0, 60, 61, 1, 0));
    send(make_link_write(0, 62, 0, 1, 0));
    wait_idle(100, "chain end set-up");
    for (int k = 0; k < 4; k++) begin
      item = make_read(k, 60 + 2 * (k % 2), 40 + 4 * k, 31);
      item.expect_latency = read_latency(40 + 4 * k, 31, 1);
      send(item);
      wait_idle(100, "read past chain end");
      item = make_write(k, 60 + 2 * (k % 2), 36 + 4 * k, 31);
      send(item);
      wait_idle(200, "write past chain end");
      if (item.push_status != STATUS_CHAIN_END) fail("write past chain end not acknowledged with chain end");
      send(make_read(k, 61, 0, 31));
      send(make_read(k, 61, 32, 31));
      send(make_read(k, 0, 0, 31));
      send(make_read(k, 0, 32, 31));
      send(make_read(k, 60 + 2 * (k % 2), 32, 31));
      wait_idle(300, "cells behind a chain end");
    end

    // a link write takes effect for the next command of its cluster
    for (int k = 0; k < 12; k++) begin
      int c;
      c = k % CLUSTERS;
      send(make_link_write(c, 63, k + 1, k % 3 == 2, 5'(k)));
      send(make_read(c, 63, 48 + k, 31));
      send(make_write(c, 63, 60, 7));
      send(make_read(c, 63, 56, 15));
      send(make_link_read(c, 63));
      wait_idle(300, "link write then window");
    end

    // illegal ops among traffic
    for (int k = 0; k < 32; k++) begin
      send(make_command(k % CLUSTERS, 4 + k % 4, urand(1024), urand(64), urand(32)));
      send(make_read((k + 1) % CLUSTERS, urand(64), urand(64), urand(32)));
    end
    wait_idle(800, "illegal ops in traffic");
  endtask

  // back-to-back cell writes, then reads of the same cells, with both DMA handshakes always on;
  // the rate is taken between answers on dma_out once the ingress FIFO has filled
  task automatic dma_stream(int first_cell, int count);
    dma_transfer writes[$];
    dma_transfer reads[$];
    int first;
    int last;
    real write_ns;
    real read_ns;
    first = 8;
    last = count - 1;

    for (int k = 0; k < count; k++) writes.push_back(dma_write(first_cell + k));
    wait_idle(20 * count + 400, "DMA write stream");
    for (int k = 0; k < count; k++) reads.push_back(dma_read(first_cell + k));
    wait_idle(20 * count + 400, "DMA read stream");

    write_ns = 999.0;
    read_ns = 999.0;
    if (writes[last].answered && writes[first].answered)
      write_ns = (writes[last].answer_ns - writes[first].answer_ns) / real'(last - first);
    if (reads[last].answered && reads[first].answered)
      read_ns = (reads[last].answer_ns - reads[first].answer_ns) / real'(last - first);
    $display("FIGURE dma_write_cell_ns %0.2f", write_ns);
    $display("FIGURE dma_read_cell_ns %0.2f", read_ns);

    // no other source writes these cells, so each read returns its write whole
    for (int k = 0; k < count; k++) begin
      int wrong;
      wrong = 0;
      if (!writes[k].answered || !reads[k].answered) begin
        fail($sformatf("DMA stream cell %0d not answered", first_cell + k));
        continue;
      end
      for (int i = 0; i < 64; i++) if (reads[k].read_data[i] != writes[k].data[i]) wrong++;
      if (wrong != 0) fail($sformatf("DMA stream cell %0d read back with %0d bytes wrong", first_cell + k, wrong));
    end
  endtask

  task automatic test_dma();
    init_links(0, 64, 0);
    init_cells(0, 64);
    dma_stream(64, 48);

    // a read issued after the completion beat sees the new cell
    for (int k = 0; k < 8; k++) begin
      dma_transfer write_item;
      command read_item;
      write_item = dma_write(8 + k);
      wait_dma(write_item, 200);
      read_item = make_read(k % CLUSTERS, 8 + k, 8 * (k % 4) + k, 31);
      send(read_item);
      wait_command(read_item, 100);
      if (read_item.chosen[DMA_SOURCE] < write_item.record.seq && read_item.chosen[DMA_SOURCE] >= 0)
        fail("read after the completion beat saw the old cell");
    end

    // a window over a cell under DMA write, issued in every cycle of the write's arrival, and a
    // crossing window into a cell under DMA write while channel 2 is backlogged
    for (int crossing = 0; crossing < 2; crossing++) begin
      for (int phase = 0; phase < 24; phase++) begin
        dma_transfer write_item;
        command read_item;
        int target;
        target = crossing ? 33 : 32;
        if (crossing) begin
          for (int k = 0; k < 9; k++) send(make_read(1 + k % 3, 40 + k, 16, 3));
        end
        write_item = dma_write(target);
        wait_cycles(phase);
        if (crossing) read_item = make_read(0, 32, 44, 31);
        else read_item = make_read(phase % CLUSTERS, 32, 8, 31);
        send(read_item);
        wait_idle(400, "window against DMA write");
        begin
          int same;
          same = 0;
          for (int i = 0; i < 32; i++) begin
            if (crossing && i >= 20 && read_item.push_data[8*i +: 8] == write_item.data[i - 20]) same++;
            if (!crossing && read_item.push_data[8*i +: 8] == write_item.data[8 + i]) same++;
          end
          if (same >= (crossing ? 10 : 28)) dma_seen_new++;
          else dma_seen_old++;
        end
      end
    end
    $display("windows against DMA writes: %0d saw the new cell, %0d the old", dma_seen_new, dma_seen_old);
    if (dma_seen_new == 0 || dma_seen_old == 0) fail("the phase sweep never reached both outcomes");

    // DMA reads after DMA writes of the same cell, with back-pressure on the answers
    dma_out_ready_pct = 40;
    for (int k = 0; k < 12; k++) begin
      void'(dma_write(16 + k % 4));
      void'(dma_read(16 + k % 4));
      void'(dma_read(urand(64)));
    end
    wait_idle(1500, "DMA transfers under back-pressure");

    // cluster writes and DMA reads of one cell
    pull_delay_min = 1;
    pull_delay_max = 20;
    for (int k = 0; k < 12; k++) begin
      send(make_write(k % CLUSTERS, 20 + k % 4, urand(32), 31));
      void'(dma_read(20 + k % 4));
      wait_cycles(urand(6));
    end
    wait_idle(1500, "cluster writes against DMA reads");
    dma_out_ready_pct = 100;

    region_first = 0;
    region_count = 64;
    assign_owners(0, 64);
    random_traffic(400, 50, 60);
    wait_idle(2000, "mixed DMA traffic");
  endtask

  task automatic bist_access(int sel, int row, bit write, bit [63:0] din, bit [63:0] bm);
    @(negedge clk);
    bist_sel = 5'(sel);
    bist_addr = 9'(row);
    bist_men = 1;
    bist_wen = write;
    bist_ren = !write;
    bist_din = din;
    bist_bm = bm;
  endtask

  task automatic bist_quiet();
    @(negedge clk);
    bist_men = 0;
    bist_wen = 0;
    bist_ren = 0;
    bist_sel = 5'(urand(18));
    bist_addr = 9'(next_random());
    bist_din = {next_random(), next_random()};
    bist_bm = {next_random(), next_random()};
  endtask

  task automatic bist_session(int entry_kind);
    int spent;
    longint exit_cycle;
    dma_transfer cell_write;
    command held;

    // traffic in flight at entry
    pull_delay_min = 1;
    pull_delay_max = (entry_kind == 1) ? 40 : 6;
    for (int c = 0; c < CLUSTERS; c++) begin
      send(make_write(c, 8 + c, urand(32), 31));
      send(make_read(c, urand(64), urand(64), 31));
    end
    cell_write = dma_write(4 + entry_kind);
    void'(dma_read(6));
    spent = 0;
    while ((cell_write.beats_taken < 1 + entry_kind % 3) && spent < 200) begin
      @(negedge clk);
      spent++;
    end
    if (cell_write.beats_taken == 0) fail("DMA cell write never started");
    @(negedge clk);
    bist_en = 1;
    for (int c = 0; c < CLUSTERS; c++) send(make_read(c, urand(64), urand(64), 31));
    held = make_read(0, 5, 8, 31);
    send(held);

    spent = 0;
    while (!bist_ready && spent < 1000) begin
      @(negedge clk);
      spent++;
    end
    if (!bist_ready) begin
      fail("bist_ready never rose");
      return;
    end
    if (!cell_write.answered) fail("DMA cell write open at BIST entry not completed before bist_ready");

    // every macro: write two rows under a mask, read them back, and read a row the function wrote
    for (int sel = 0; sel < MACROS; sel++) begin
      int row;
      row = urand(32);
      bist_access(sel, 2, 0, 0, 0);
      bist_access(sel, row, 1, {next_random(), next_random()}, '1);
      bist_access(sel, row + 100, 1, {next_random(), next_random()}, {next_random(), next_random()});
      bist_access(sel, row, 0, 0, 0);
      bist_access(sel, row + 100, 0, 0, 0);
      bist_quiet();
      bist_access(sel, row, 0, 0, 0);
    end
    for (int k = 0; k < 20; k++) bist_quiet();

    // rows the functional side will read after exit
    for (int sel = 0; sel < 16; sel++) bist_access(sel, 1, 1, {next_random(), next_random()}, '1);
    bist_access(16, 1, 1, 64'h0000_0000_0000_0004, '1);
    bist_quiet();
    for (int k = 0; k < 10; k++) bist_quiet();

    @(negedge clk);
    bist_en = 0;
    exit_cycle = cycle;
    spent = 0;
    while (!(cmd_ready[0] && cmd_ready[1] && cmd_ready[2] && cmd_ready[3]) && spent < 50) begin
      @(negedge clk);
      spent++;
    end
    if (spent > 8) fail($sformatf("command ports reopened %0d cycles after bist_en fell", spent));
    wait_idle(1500, "traffic held over BIST");

    // what BIST left is what the function reads
    send(make_read(1, 2, 0, 31));
    send(make_read(2, 2, 32, 31));
    send(make_read(3, 3, 0, 31));
    send(make_read(0, 3, 32, 31));
    send(make_link_read(1, 2));
    void'(dma_read(2));
    void'(dma_write(7));
    void'(dma_read(7));
    wait_idle(800, "after BIST exit");
  endtask

  task automatic test_bist();
    init_links(0, 64, 0);
    init_cells(0, 64);

    // accesses outside BIST are ignored
    for (int k = 0; k < 8; k++) bist_access(k, 2, 1, {next_random(), next_random()}, '1);
    for (int k = 0; k < 8; k++) bist_access(k, 2, 0, 0, 0);
    bist_quiet();
    for (int k = 0; k < 12; k++) bist_quiet();
    for (int c = 0; c < CLUSTERS; c++) send(make_read(c, 4, 16 * c, 31));
    for (int c = 0; c < CLUSTERS; c++) send(make_read(c, 5, 16 * c, 31));
    wait_idle(300, "reads after ignored BIST accesses");

    for (int entry_kind = 0; entry_kind < 3; entry_kind++) bist_session(entry_kind);

    region_first = 0;
    region_count = 64;
    init_cells(0, 64);
    assign_owners(0, 64);
    random_traffic(200, 50, 40);
    wait_idle(2000, "traffic after BIST");
  endtask

  // a random point inside cycle target, or inside the rest of it when it has begun
  task automatic to_cycle_point(longint target);
    real start;
    real earliest;
    real latest;
    start = clk_period / 2.0 + real'(target - 1) * clk_period;
    earliest = start + 0.05 * clk_period;
    latest = start + 0.95 * clk_period;
    if ($realtime + 0.05 * clk_period > earliest) earliest = $realtime + 0.05 * clk_period;
    if (earliest > latest) begin
      fail($sformatf("bench: cycle %0d has passed", target));
      return;
    end
    #(earliest - $realtime + (latest - earliest) * urand(1000) / 1000.0);
  endtask

  task automatic dma_reset_pulse_at(longint target);
    to_cycle_point(target);
    dma_rst_n = 0;
    #(min_reset_ns());
    dma_rst_n = 1;
  endtask

  task automatic wait_bist_ready(string what);
    int spent;
    spent = 0;
    while (!bist_ready && spent < 1000) begin
      @(negedge clk);
      spent++;
    end
    if (!bist_ready) fail($sformatf("%s: bist_ready never rose", what));
  endtask

  task automatic wait_commands_open(string what);
    int spent;
    spent = 0;
    while (!(cmd_ready[0] && cmd_ready[1] && cmd_ready[2] && cmd_ready[3]) && spent < 50) begin
      @(negedge clk);
      spent++;
    end
    if (spent > 8) fail($sformatf("%s: command ports reopened %0d cycles after bist_en fell", what, spent));
  endtask

  // bist_en rises or falls while the DMA domain is in reset or goes into it. Kinds: 0 reset
  // pulse k cycles after bist_en rises, 1 reset held from 40 cycles before bist_en rises and
  // released k cycles after, 2 reset pulse k cycles after bist_en falls, 3 reset from a cycle
  // in BIST released k cycles before bist_en falls
  task automatic bist_reset_session(int kind, int k);
    string what;
    longint entry_cycle;
    longint exit_cycle;
    longint low_cycle;
    int ready_after;
    int open_after;
    int sel;
    int row;
    bit [63:0] written;
    command held;
    dma_transfer held_dma;
    dma_transfer cell_write;

    what = $sformatf("BIST with DMA reset kind %0d offset %0d", kind, k);
    wait_idle(800, {what, ": set-up"});
    wait_ports_open(100, {what, ": set-up"});
    held_dma = null;

    // entry
    @(negedge clk);
    if (kind == 1) begin
      low_cycle = cycle + 1;
      to_cycle_point(low_cycle);
      dma_rst_n = 0;
      while (cycle < low_cycle + 40) @(negedge clk);
    end
    entry_cycle = cycle;
    bist_en = 1;
    fork
      begin
        if (kind == 0) dma_reset_pulse_at(entry_cycle + k);
        if (kind == 1) begin
          to_cycle_point(entry_cycle + k);
          dma_rst_n = 1;
        end
      end
      wait_bist_ready(what);
    join
    ready_after = int'(cycle - entry_cycle);
    if (!bist_ready) begin
      @(negedge clk);
      bist_en = 0;
      return;
    end

    // accesses, with a cluster command and a DMA transfer held at the closed ports
    held = make_read(urand(CLUSTERS), urand(64), urand(64), 31);
    send(held);
    if (kind < 2) held_dma = dma_read(urand(64));
    sel = urand(16);
    row = 40 + urand(400);
    written = {next_random(), next_random()};
    bist_access(sel, row, 1, written, '1);
    bist_access(sel, row, 0, 0, 0);
    bist_access(urand(16), urand(32), 0, 0, 0);
    bist_access(16 + urand(2), urand(32), 0, 0, 0);
    bist_access(urand(16), 40 + urand(400), 1, {next_random(), next_random()}, {next_random(), next_random()});
    for (int i = 0; i < 10; i++) bist_quiet();

    // exit
    if (kind == 3) begin
      @(negedge clk);
      low_cycle = cycle + 1;
      exit_cycle = low_cycle + 14;
      fork
        begin
          to_cycle_point(low_cycle);
          dma_rst_n = 0;
          to_cycle_point(exit_cycle - k);
          dma_rst_n = 1;
          held_dma = dma_read(urand(64));
        end
        begin
          while (cycle < low_cycle + 2) @(negedge clk);
          bist_access(sel, row, 0, 0, 0);
          bist_quiet();
          while (cycle < exit_cycle) @(negedge clk);
          bist_en = 0;
        end
      join
    end else begin
      @(negedge clk);
      exit_cycle = cycle;
      bist_en = 0;
      if (kind == 2) begin
        fork
          dma_reset_pulse_at(exit_cycle + k);
          wait_commands_open(what);
        join
        held_dma = dma_read(urand(64));
      end
    end
    wait_commands_open(what);
    wait_ports_open(100, {what, ": after exit"});
    open_after = int'(cycle - exit_cycle);
    $display("%s: bist_ready %0d cycles after bist_en rose, all ports open %0d cycles after it fell", what, ready_after,
             open_after);

    // traffic after exit, and what BIST left
    wait_idle(800, {what, ": traffic held over BIST"});
    if (held_dma == null) fail($sformatf("bench: %s: no DMA read held", what));
    else if (!held_dma.answered) fail($sformatf("%s: DMA read held over BIST not answered", what));
    send(make_read(urand(CLUSTERS), bist_cell(sel, row), 8 * bist_word(sel), 7));
    cell_write = dma_write(20 + urand(20));
    void'(dma_read(cell_write.cell_id));
    for (int c = 0; c < CLUSTERS; c++) begin
      send(make_write(c, 8 + 2 * c, urand(64), urand(32)));
      send(make_read(c, 8 + 2 * c, urand(64), 31));
    end
    wait_idle(800, {what, ": traffic after exit"});
    send(make_read(urand(CLUSTERS), cell_write.cell_id, urand(33), 31));
    wait_idle(300, {what, ": read of the DMA cell"});
    settle_dma_cells();
  endtask

  task automatic test_bist_dma_reset();
    init_links(0, 64, 0);
    init_cells(0, 64);
    pull_delay_min = 1;
    pull_delay_max = 4;
    for (int k = 0; k <= 14; k++) bist_reset_session(0, k);
    for (int k = 2; k <= 5; k++) bist_reset_session(1, k);
    for (int k = 0; k <= 1; k++) bist_reset_session(2, k);
    for (int k = 0; k <= 7; k++) bist_reset_session(3, k);

    region_first = 0;
    region_count = 64;
    assign_owners(0, 64);
    random_traffic(200, 50, 40);
    wait_idle(2000, "traffic after the BIST sessions");
  endtask

  // bist_en drops and returns around the switch into BIST mode
  localparam int DROP_FIRST_ROW = 256;
  localparam int DROP_SESSION_CYCLES = 6;

  bit drop_writing;
  bit drop_reading;
  int drop_targets;
  int drop_reads;
  string drop_what;
  bit [63:0] drop_expect [int];
  string drop_case [int];
  longint drop_taken [int];
  int drop_read_target [longint];
  longint drop_origin;
  int drop_repeat;

  // clk and dma_clk return to the same phase after this many cycles of clk, or 1 if that is long
  function automatic int clock_repeat();
    longint clk_ps;
    longint dma_ps;
    longint a;
    longint b;
    longint rest;
    clk_ps = longint'(clk_period * 1000.0);
    dma_ps = longint'(dma_period * 1000.0);
    a = clk_ps;
    b = dma_ps;
    while (b != 0) begin
      rest = a % b;
      a = b;
      b = rest;
    end
    return (dma_ps / a <= 100) ? int'(dma_ps / a) : 1;
  endfunction

  // The entry waits for the DMA half, so its length depends on the phase of dma_clk. Each rise
  // is placed a whole number of phase repeats after the measured one, so that every entry takes
  // the measured time and each drop meets the same state of the sequencer.
  task automatic drop_align();
    while ((cycle - drop_origin) % drop_repeat != 0) @(negedge clk);
  endtask

  // each write goes to a macro and row of its own, so that every write taken can be read back
  always @(negedge clk) begin
    if (drop_writing) begin
      if (bist_ready) begin
        bist_sel = 5'(drop_targets % MACROS);
        bist_addr = 9'(DROP_FIRST_ROW + drop_targets / MACROS);
        bist_men = 1;
        bist_wen = 1;
        bist_ren = 0;
        bist_din = {next_random(), next_random()};
        bist_bm = '1;
        drop_targets++;
      end else begin
        bist_men = 0;
        bist_wen = 0;
        bist_ren = 0;
      end
    end
  end

  // writes are recorded as the west register takes them, with bist_ready at the same edge
  function automatic void track_drop_pins();
    int target;
    if (bist_ready && bist_men && bist_sel < MACROS) begin
      target = (int'(bist_addr) - DROP_FIRST_ROW) * MACROS + int'(bist_sel);
      if (drop_writing && bist_wen) begin
        drop_expect[target] = (bist_sel >= 16) ? {48'd0, bist_din[15:0]} : bist_din;
        drop_case[target] = drop_what;
        drop_taken[target] = cycle;
      end
      if (drop_reading && bist_ren) drop_read_target[cycle + BIST_LATENCY_CYCLES] = target;
    end

    if (drop_read_target.exists(cycle)) begin
      target = drop_read_target[cycle];
      drop_read_target.delete(cycle);
      drop_reads++;
      if (bist_dout !== drop_expect[target])
        fail($sformatf("bist_drop: write lost, %s: macro %0d row %0d written in cycle %0d reads %016x, expected %016x",
                       drop_case[target], target % MACROS, DROP_FIRST_ROW + target / MACROS, drop_taken[target], bist_dout,
                       drop_expect[target]));
    end
  endfunction

  task automatic drop_exit(string what, longint fall, int taken_before);
    wait_commands_open(what);
    wait_ports_open(100, {what, ": exit"});
    if (bist_ready) fail($sformatf("%s: bist_ready high with the ports open", what));
    $display("bist_drop: %s, %0d writes taken, ports open %0d cycles after bist_en fell", what,
             drop_expect.num() - taken_before, cycle - fall);
  endtask

  // bist_en falls ahead cycles before the first cycle of bist_ready of an undisturbed entry,
  // stays low for low cycles and is then high for back cycles, or for a session when back is 0
  task automatic bist_drop_case(int entry, int ahead, int low, int back);
    longint rise;
    longint drop;
    int ready_cycles;
    int spent;
    int taken_before;

    drop_what = $sformatf("drop %0d cycles before the switch, low %0d, back %s", ahead, low,
                          (back > 0) ? $sformatf("%0d", back) : "for a session");
    taken_before = drop_expect.num();
    wait_ports_open(100, {drop_what, ": set-up"});
    wait_cycles(2);

    drop_align();
    rise = cycle;
    bist_en = 1;
    drop = rise + entry - ahead;
    while (cycle < drop) @(negedge clk);
    bist_en = 0;
    while (cycle < drop + low) @(negedge clk);
    bist_en = 1;

    if (back > 0) begin
      while (cycle < drop + low + back) @(negedge clk);
    end else begin
      ready_cycles = 0;
      spent = 0;
      while (ready_cycles < DROP_SESSION_CYCLES && spent < 300) begin
        @(negedge clk);
        spent++;
        if (bist_ready) ready_cycles++;
      end
      if (ready_cycles < DROP_SESSION_CYCLES) fail($sformatf("%s: bist_ready never rose", drop_what));
    end
    bist_en = 0;
    drop_exit(drop_what, cycle, taken_before);
  endtask

  task automatic test_bist_drop();
    longint rise;
    int entry;

    wait_idle(800, "bist_drop: set-up");
    wait_ports_open(100, "bist_drop: set-up");
    drop_targets = 0;
    drop_reads = 0;
    drop_expect.delete();
    drop_case.delete();
    drop_taken.delete();
    drop_read_target.delete();
    drop_writing = 1;

    // one undisturbed entry gives the switch
    drop_what = "undisturbed entry";
    drop_repeat = clock_repeat();
    @(negedge clk);
    rise = cycle;
    drop_origin = rise;
    bist_en = 1;
    wait_bist_ready("bist_drop: undisturbed entry");
    entry = int'(cycle - rise);
    $display("bist_drop: bist_ready %0d cycles after bist_en rose, rises repeated every %0d cycles", entry, drop_repeat);
    repeat (DROP_SESSION_CYCLES) @(negedge clk);
    bist_en = 0;
    drop_exit(drop_what, cycle, 0);
    if (entry <= 8) begin
      fail($sformatf("bist_drop: entry of %0d cycles leaves no room for the sweep", entry));
      drop_writing = 0;
      return;
    end

    // drops of one and two cycles, with the request back for one cycle, two and a session
    for (int ahead = 8; ahead >= 0; ahead--) begin
      for (int low = 1; low <= 2; low++) begin
        for (int back = 1; back <= 3; back++) bist_drop_case(entry, ahead, low, back % 3);
      end
    end
    drop_writing = 0;
    bist_men = 0;
    bist_wen = 0;
    bist_ren = 0;

    // every write taken is read back in a normal session
    drop_reading = 1;
    @(negedge clk);
    bist_en = 1;
    wait_bist_ready("bist_drop: read-back");
    foreach (drop_expect[target]) bist_access(target % MACROS, DROP_FIRST_ROW + target / MACROS, 0, 0, 0);
    bist_quiet();
    drop_reading = 0;
    for (int k = 0; k < BIST_LATENCY_CYCLES + 4; k++) bist_quiet();
    @(negedge clk);
    bist_en = 0;
    wait_commands_open("bist_drop: read-back");
    wait_ports_open(100, "bist_drop: read-back");
    $display("bist_drop: %0d writes taken, %0d read back", drop_expect.num(), drop_reads);
    if (drop_reads != drop_expect.num())
      fail($sformatf("bist_drop: %0d of %0d writes read back", drop_reads, drop_expect.num()));

    // the function reads what the sweep left
    for (int c = 0; c < CLUSTERS; c++) begin
      send(make_read(c, 2 * DROP_FIRST_ROW + c, urand(33), 31));
      send(make_write(c, 2 * DROP_FIRST_ROW + 8 + c, urand(33), 31));
      send(make_read(c, 2 * DROP_FIRST_ROW + 8 + c, urand(33), 31));
    end
    void'(dma_read(2 * DROP_FIRST_ROW + 4));
    wait_idle(600, "bist_drop: traffic after the sweep");
  endtask

  task automatic present_during_reset(bit core);
    for (int c = 0; c < CLUSTERS; c++) waiting[c].delete();
    dma_waiting.delete();
    if (core) begin
      send(make_link_write(0, 70, 71, 0, 0));
      send(make_write(1, 72, 5, 20));
      send(make_read(2, 73, 0, 31));
      void'(dma_write(74));
    end else begin
      send(make_read(3, urand(64), urand(64), 31));
      void'(dma_read(urand(64)));
    end
  endtask

  task automatic after_core_reset_checks();
    wait_ports_open(40, "after core reset");
    wait_idle(600, "first accesses after core reset");
    for (int c = 0; c < CLUSTERS; c++) waiting[c].delete();
    send(make_link_read(3, 70));
    send(make_read(0, 72, 5, 20));
    void'(dma_read(74));
    wait_idle(400, "reads after core reset");
  endtask

  task automatic test_core_reset();
    region_first = 0;
    region_count = 64;
    for (int round = 0; round < 3; round++) begin
      init_links(0, 64, 0);
      init_cells(0, 64);
      assign_owners(0, 64);
      start_traffic(400, 70, 40);
      wait_cycles(60 + urand(150));
      undefined_link_allowed = 1;
      reset_pulse(1, 0, min_reset_ns(), 0.0);
      stop_traffic();
      after_core_reset_checks();
      undefined_link_allowed = 0;
    end

    // a core reset in each cycle of a DMA transfer
    for (int phase = 0; phase < 12; phase++) begin
      dma_transfer write_item;
      dma_transfer read_item;
      write_item = dma_write(80 + phase % 4);
      read_item = dma_read(80 + phase % 4);
      @(posedge dma_clk);
      repeat (phase) @(posedge dma_clk);
      undefined_link_allowed = 1;
      reset_assert(1, 0, 0.0);
      #(min_reset_ns() / 2.0);
      void'(dma_write(90));
      void'(dma_read(90));
      reset_release(1, 0, min_reset_ns() / 2.0, 0.0);
      wait_ports_open(40, "core reset in a DMA transfer");
      wait_idle(400, "DMA after core reset");
      undefined_link_allowed = 0;
    end
  endtask

  task automatic test_dma_reset();
    init_links(0, 64, 0);
    init_cells(0, 64);
    region_first = 0;
    region_count = 64;

    // a DMA reset in each cycle of a cell write and of the cell read behind it
    for (int phase = 0; phase < 14; phase++) begin
      dma_transfer write_item;
      int cell_id;
      cell_id = 40 + phase % 8;
      write_item = dma_write(cell_id);
      void'(dma_read(cell_id + 1));
      @(posedge dma_clk);
      repeat (phase) @(posedge dma_clk);
      for (int c = 0; c < CLUSTERS; c++) send(make_read(c, urand(64), urand(64), 31));
      reset_assert(0, 1, 0.0);
      #(min_reset_ns() / 2.0);
      dma_waiting.delete();
      void'(dma_read(cell_id));
      reset_release(0, 1, min_reset_ns() / 2.0, 0.0);
      wait_ports_open(100, "after DMA reset");
      wait_idle(600, "traffic across a DMA reset");
      settle_dma_cells();
      void'(dma_write(cell_id));
      void'(dma_read(cell_id));
      wait_idle(400, "DMA after DMA reset");
    end

    // a DMA reset in mid-traffic leaves cluster traffic alone
    for (int round = 0; round < 3; round++) begin
      assign_owners(0, 64);
      start_traffic(300, 70, 70);
      wait_cycles(80 + urand(150));
      traffic_stop = 1;
      while (traffic_running) @(negedge clk);
      for (int c = 0; c < CLUSTERS; c++) begin
        send(random_command(c));
        send(random_command(c));
      end
      reset_pulse(0, 1, min_reset_ns(), 0.0);
      wait_idle(2000, "cluster traffic across a DMA reset");
      settle_dma_cells();
    end
  endtask

  task automatic test_resets();
    region_first = 0;
    region_count = 64;
    init_links(0, 64, 0);
    init_cells(0, 64);
    for (int round = 0; round < 6; round++) begin
      int kind;
      kind = urand(4);
      assign_owners(0, 64);
      start_traffic(400, 70, 50);
      wait_cycles(50 + urand(250));
      undefined_link_allowed = 1;
      $display("reset round %0d kind %0d in cycle %0d", round, kind, cycle);
      case (kind)
        0: reset_pulse(1, 0, min_reset_ns(), 0.0);
        1: reset_pulse(0, 1, min_reset_ns(), 0.0);
        2: reset_pulse(1, 1, min_reset_ns(), 0.0);
        default: reset_pulse(1, 1, min_reset_ns(), 1.0 + urand(40) / 4.0);
      endcase
      stop_traffic();
      wait_ports_open(100, "after reset");
      wait_idle(1500, "after reset");
      undefined_link_allowed = 0;
      settle_dma_cells();
      if (kind != 1) begin
        init_links(0, 64, 0);
        init_cells(0, 64);
      end
    end
  endtask

  task automatic test_soak();
    region_first = 0;
    region_count = 48;
    init_cells(0, 48);
    for (int phase = 0; phase < 4; phase++) begin
      pull_delay_min = 1;
      pull_delay_max = 1 + urand(30);
      dma_out_ready_pct = 40 + urand(61);
      valid_gap_pct = urand(40);
      soak_phase(500, 40 + urand(60), urand(80));
    end
  endtask

`ifdef SGA_QUEUE_SIZING
  // Credits in use and request queue entries of each channel, read inside the design. Only the
  // sizing run defines SGA_QUEUE_SIZING, since sign-off's runs see the block from its pins alone.
  int credits_in_use [4];
  int queue_entries [4];
  int credits_peak [4];
  int entries_peak [4];

  initial begin
    for (int ch = 0; ch < 4; ch++) begin
      credits_peak[ch] = 0;
      entries_peak[ch] = 0;
    end
  end

  always @(posedge clk) begin
    if (checks_on && rst_n) begin
      for (int ch = 0; ch < 4; ch++) credits_in_use[ch] = sga_pkg::REQ_QUEUE_DEPTH - int'(dut.u_req_xbar.credit[ch]);
      queue_entries[0] = int'(dut.u_channel0.u_queue.held_valid) + int'(dut.u_channel0.u_queue.slot_count);
      queue_entries[1] = int'(dut.u_channel1.u_queue.held_valid) + int'(dut.u_channel1.u_queue.slot_count);
      queue_entries[2] = int'(dut.u_channel2.u_queue.held_valid) + int'(dut.u_channel2.u_queue.slot_count);
      queue_entries[3] = int'(dut.u_channel3.u_queue.held_valid) + int'(dut.u_channel3.u_queue.slot_count);
      for (int ch = 0; ch < 4; ch++) begin
        if (credits_in_use[ch] > credits_peak[ch]) credits_peak[ch] = credits_in_use[ch];
        if (queue_entries[ch] > entries_peak[ch]) entries_peak[ch] = queue_entries[ch];
      end
    end
  end

  // The queue is oversized when it is deeper than both the most credits that the run held
  // away and the least depth that the requirements allow.
  function automatic void report_queue_sizing();
    int credits_most;
    int entries_most;
    int bound;
    credits_most = 0;
    entries_most = 0;
    for (int ch = 0; ch < 4; ch++) begin
      $display("FIGURE req_credits_peak_channel%0d %0d", ch, credits_peak[ch]);
      $display("FIGURE req_queue_entries_peak_channel%0d %0d", ch, entries_peak[ch]);
      if (credits_peak[ch] > credits_most) credits_most = credits_peak[ch];
      if (entries_peak[ch] > entries_most) entries_most = entries_peak[ch];
    end
    $display("FIGURE req_credits_peak %0d", credits_most);
    $display("FIGURE req_queue_entries_peak %0d", entries_most);
    $display("FIGURE req_queue_depth %0d", sga_pkg::REQ_QUEUE_DEPTH);
    bound = (credits_most > 8) ? credits_most : 8;
    if (sga_pkg::REQ_QUEUE_DEPTH > bound)
      fail($sformatf("REQ_QUEUE_DEPTH %0d is deeper than the %0d credits in use at most and the least depth of 8",
                     sga_pkg::REQ_QUEUE_DEPTH, credits_most));
  endfunction
`endif

  // main
  initial begin
    errors = 0;
    cycle = 0;
    checks_on = 0;
    finished = 0;
    outstanding_count = 0;
    valid_gap_pct = 0;
    age_limit = 3000;
    undefined_link_allowed = 0;
    pull_delay_min = 1;
    pull_delay_max = 6;
    spurious_pull = 0;
    spurious_cluster = 0;
    pull_answer = null;
    pull_beats_ignored = 0;
    clear_pull_bus();
    stuck_report = 0;
    stuck_limit = 0;
    dma_current = null;
    dma_out_ready_pct = 100;
    dma_hold = 0;
    dma_tag_counter = 0;
    dma_out_stalled = 0;
    dma_out_stalled_payload = 0;
    bist_en_before = 0;
    bist_ready_before = 0;
    bist_reads_checked = 0;
    drop_writing = 0;
    drop_reading = 0;
    core_release_ns = 0.0;
    dma_release_ns = 0.0;
    dma_reset_alone = 0;
    edges_since_core_release = 1000;
    dma_ready_deadline_ns = 0.0;
    dma_ready_deadline_on = 0;
    core_resets = 0;
    dma_resets = 0;
    dma_seen_new = 0;
    dma_seen_old = 0;
    pushes = 0;
    read_checks = 0;
    region_first = 0;
    region_count = 64;
    for (int c = 0; c < CELLS; c++) owner[c] = 0;
    traffic_stop = 0;
    traffic_running = 0;
    for (int c = 0; c < CLUSTERS; c++) begin
      presented[c] = null;
      hold_cluster[c] = 0;
      for (int t = 0; t < 32; t++) begin
        outstanding[c][t] = null;
        tag_busy[c][t] = 0;
      end
      cmd_valid[c] = 0;
      cmd_op[c] = 0;
      cmd_tag[c] = 0;
      cmd_cell[c] = 0;
      cmd_offset[c] = 0;
      cmd_len[c] = 0;
      cmd_link[c] = 0;
    end
    rst_n = 1;
    dma_rst_n = 1;
    pull_rsp_valid = 0;
    pull_rsp_cluster = 0;
    pull_rsp_data = 0;
    dma_in_valid = 0;
    dma_in_write = 0;
    dma_in_cell = 0;
    dma_in_tag = 0;
    dma_in_data = 0;
    dma_out_ready = 1;
    bist_en = 0;
    bist_sel = 0;
    bist_men = 0;
    bist_wen = 0;
    bist_ren = 0;
    bist_addr = 0;
    bist_din = 0;
    bist_bm = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;

    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    random_source::start(seed);
    max_cycles = 30000;
    model = new();
    $display("test %s seed %0d clk %0.2f ns dma_clk %0.2f ns", test, seed, clk_period, dma_period);

    // power-on reset falls before the first clock edge, so that every register that
    // resets asynchronously leaves its start state at once, as at power-up
    #0.5;
    rst_n = 0;
    dma_rst_n = 0;
    #(3 * clk_period - 0.2);
    checks_on = 1;
    #(2 * clk_period);
    rst_n = 1;
    dma_rst_n = 1;
    wait_ports_open(40, "after power-on reset");

    // a run may hold several tests, one after another, named in a list with commas
    begin
      string name;
      name = "";
      for (int i = 0; i <= test.len(); i++) begin
        if (i < test.len() && test[i] != ",") begin
          name = {name, string'(test[i])};
          continue;
        end
        case (name)
          "workload": test_workload();
          "offsets": test_offsets();
          "writes": test_writes();
          "pull_before_request": test_pull_before_request();
          "chains": test_chains();
          "dma": test_dma();
          "bist": test_bist();
          "bist_dma_reset": test_bist_dma_reset();
          "bist_drop": test_bist_drop();
          "core_reset": test_core_reset();
          "dma_reset": test_dma_reset();
          "resets": test_resets();
          "soak": test_soak();
          default: fail($sformatf("unknown test %s", name));
        endcase
        name = "";
      end
    end

    wait_idle(3000, "end of run");
    if (outstanding_count != 0) fail($sformatf("%0d commands never answered", outstanding_count));
    $display("checked %0d push beats, %0d reads, %0d bytes against the model (%0d undefined bytes skipped), %0d BIST reads, %0d core and %0d DMA resets, %0d cycles",
             pushes, read_checks, model.checked_bytes, model.skipped_bytes, bist_reads_checked, core_resets, dma_resets, cycle);
    finished = 1;
    if (pushes == 0) fail("no push beat seen");
`ifdef SGA_QUEUE_SIZING
    report_queue_sizing();
`endif
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

endmodule
