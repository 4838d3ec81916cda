`timescale 1ns/1ps

module sga_channel_tb;

  import sga_pkg::*;

  localparam int WORDS = 1 << ADDR_BITS;
  localparam int RING = 64;
  localparam int FIFO_SIZE = 64;
  localparam int CREDITS = REQ_QUEUE_DEPTH;
  localparam int READ_LATENCY = 4;
  localparam int CREDIT_LATENCY = 2;
  localparam int BIST_READ_LATENCY = 4;
  localparam int RESET_CYCLES_MIN = 4;

  // pins
  logic                 clk;
  logic                 rst_n;
  logic                 req_valid;
  logic                 req_write;
  logic [ADDR_BITS-1:0] req_addr;
  logic [63:0]          req_data;
  logic [7:0]           req_be;
  logic [TAG_BITS-1:0]  req_tag;
  logic                 crd_valid;
  logic                 rsp_valid;
  logic [TAG_BITS-1:0]  rsp_tag;
  logic [63:0]          rsp_data;
  logic                 bist_mode;
  logic                 bist_men;
  logic                 bist_wen;
  logic                 bist_ren;
  logic [1:0]           bist_bank;
  logic [ROW_BITS-1:0]  bist_addr;
  logic [63:0]          bist_din;
  logic [63:0]          bist_bm;
  logic [63:0]          bist_dout;
  logic                 bist_idle;
  logic                 test_mode;
  logic                 scan_en;
  logic                 scan_in;
  logic                 scan_out;

  sga_channel dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_data(req_data),
    .req_be(req_be),
    .req_tag(req_tag),
    .crd_valid(crd_valid),
    .rsp_valid(rsp_valid),
    .rsp_tag(rsp_tag),
    .rsp_data(rsp_data),
    .bist_mode(bist_mode),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_bank(bist_bank),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_bm(bist_bm),
    .bist_dout(bist_dout),
    .bist_idle(bist_idle),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clock
  real period_ns;

  initial begin
    period_ns = 8.70;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // run settings
  string test;
  int    seed;
  int    run_cycles;
  int    send_percent;
  int    burst_percent;
  int    junk_percent;
  int    reset_gap;
  bit    with_resets;
  bit    with_bist;
  bit    credit_run;

  // reference memory, one byte-known mask per word
  logic [63:0] mem [WORDS];
  logic [7:0]  known [WORDS];

  // requests between the pins and issue, in order
  logic                 fifo_write [FIFO_SIZE];
  logic [ADDR_BITS-1:0] fifo_addr [FIFO_SIZE];
  logic [63:0]          fifo_data [FIFO_SIZE];
  logic [7:0]           fifo_be [FIFO_SIZE];
  logic [TAG_BITS-1:0]  fifo_tag [FIFO_SIZE];
  int                   fifo_read_index;
  int                   fifo_count;

  // expected outputs by cycle
  logic                 expect_crd [RING];
  logic                 expect_rsp [RING];
  logic [TAG_BITS-1:0]  expect_rsp_tag [RING];
  logic [63:0]          expect_rsp_data [RING];
  logic [7:0]           expect_rsp_known [RING];
  logic [ADDR_BITS-1:0] expect_rsp_addr [RING];
  logic                 expect_bist [RING];
  logic [63:0]          expect_bist_data [RING];
  logic [7:0]           expect_bist_known [RING];
  logic [ADDR_BITS-1:0] expect_bist_addr [RING];
  logic                 busy [RING];

  // bank state of the issue model
  logic                 phase [4];
  logic [ROW_BITS-1:0]  phase_row [4];
  int                   last_read_issue;
  int                   last_write_issue;
  bit                   quiet;

  // sender state
  int                   cycle;
  int                   credits;
  bit                   sent;
  logic                 sent_write;
  logic [ADDR_BITS-1:0] sent_addr;
  logic [63:0]          sent_data;
  logic [7:0]           sent_be;
  logic [TAG_BITS-1:0]  sent_tag;
  int                   burst_left;
  logic [ADDR_BITS-1:0] burst_addr [3];
  logic [1:0]           hot_bank;
  logic [ROW_BITS-1:0]  rows [8];
  int                   init_index;

  // reset and bist sequencing
  int                   reset_left;
  int                   next_reset;
  int                   idle_check_from;
  int                   bist_state;
  int                   bist_count_down;
  int                   bist_phase_end;

  // credit run probes
  int                   probe_sent;
  int                   probe_phase;

  // statistics
  int errors;
  int reads;
  int full_writes;
  int partial_writes;
  int forwards;
  int stalls;
  int queue_max;
  int credits_min;
  int checked_rsp;
  int checked_bytes;
  int checked_idle;
  int bist_reads;
  int bist_writes;
  int bist_sessions;
  int resets;
  int first_cycle_requests;
  int fills;

  function automatic logic [63:0] byte_bits(input logic [7:0] bytes);
    logic [63:0] bits;
    for (int k = 0; k < 8; k++) begin
      bits[8*k +: 8] = {8{bytes[k]}};
    end
    return bits;
  endfunction

  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  function automatic logic [7:0] random_partial_be();
    logic [7:0] be;
    int kind;
    kind = $urandom_range(0, 9);
    if (kind < 3) begin
      be = 8'(1 << $urandom_range(0, 7));
    end else if (kind == 3) begin
      be = ~8'(1 << $urandom_range(0, 7));
    end else begin
      be = 8'($urandom());
      while (be == 8'h00 || be == 8'hff) begin
        be = 8'($urandom());
      end
    end
    return be;
  endfunction

  function automatic logic [ADDR_BITS-1:0] pick_addr();
    int kind;
    kind = $urandom_range(0, 99);
    if (kind < 35) begin
      return {rows[$urandom_range(0, 1)], hot_bank};
    end else if (kind < 60) begin
      return {rows[$urandom_range(0, 7)], hot_bank};
    end else if (kind < 95) begin
      return {rows[$urandom_range(0, 7)], 2'($urandom())};
    end
    return ADDR_BITS'($urandom());
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 12) begin
      $display("error: test %s cycle %0d: %s", test, cycle, message);
    end
    if (errors >= 40) begin
      $display("BENCH FAIL test %s: stopped after %0d errors", test, errors);
      $finish;
    end
  endtask

  // bytes of a word that a reset may have left half written
  task automatic forget(input logic [ADDR_BITS-1:0] addr, input logic [7:0] be);
    known[addr] = known[addr] & ~be;
  endtask

  task automatic clear_model();
    for (int i = 0; i < RING; i++) begin
      expect_crd[i] = 1'b0;
      expect_rsp[i] = 1'b0;
      expect_bist[i] = 1'b0;
      busy[i] = 1'b0;
    end
    for (int b = 0; b < 4; b++) begin
      phase[b] = 1'b0;
    end
    fifo_count = 0;
    fifo_read_index = 0;
    credits = CREDITS;
    sent = 1'b0;
    last_read_issue = -100;
    last_write_issue = -100;
    quiet = 1'b0;
  endtask

  // compare known bytes and learn the others
  task automatic compare_word(input string what, input logic [ADDR_BITS-1:0] addr, input logic [63:0] got,
                              input logic [63:0] want, input logic [7:0] want_known);
    logic [63:0] mask;
    mask = byte_bits(want_known);
    if ((got & mask) !== (want & mask)) begin
      fail($sformatf("%s of word %h: got %h, expected %h (known bytes %b)", what, addr, got, want, want_known));
    end
    checked_bytes += $countones(want_known);
    for (int k = 0; k < 8; k++) begin
      if (!want_known[k] && !known[addr][k]) begin
        mem[addr][8*k +: 8] = got[8*k +: 8];
        known[addr][k] = 1'b1;
      end
    end
  endtask

  // one cycle: check the outputs, step the model, drive the inputs
  task automatic step();
    int slot;
    int count_before;
    logic [ADDR_BITS-1:0] addr;
    logic [1:0] bank;
    logic [ROW_BITS-1:0] row;
    logic partial;
    logic issued;
    logic [1:0] issue_bank;
    logic [ROW_BITS-1:0] issue_row;
    logic issue_partial;
    int kind;
    int index;
    bit send;
    bit stop_sending;

    slot = cycle % RING;

    // outputs
    if (reset_left > 0) begin
      if (crd_valid !== 1'b0 || rsp_valid !== 1'b0) begin
        fail($sformatf("crd_valid %b rsp_valid %b during reset", crd_valid, rsp_valid));
      end
      if (bist_dout !== 64'd0) begin
        fail($sformatf("bist_dout %h during reset", bist_dout));
      end
    end else begin
      if (crd_valid !== expect_crd[slot]) begin
        fail($sformatf("crd_valid %b, expected %b", crd_valid, expect_crd[slot]));
      end
      if (crd_valid === 1'b1) begin
        credits++;
        if (credits > CREDITS) begin
          fail("credit returned with no request outstanding");
          credits = CREDITS;
        end
      end
      if (rsp_valid !== expect_rsp[slot]) begin
        fail($sformatf("rsp_valid %b, expected %b (tag %h)", rsp_valid, expect_rsp[slot], expect_rsp_tag[slot]));
      end else if (rsp_valid) begin
        if (rsp_tag !== expect_rsp_tag[slot]) begin
          fail($sformatf("rsp_tag %h, expected %h", rsp_tag, expect_rsp_tag[slot]));
        end
        compare_word("read", expect_rsp_addr[slot], rsp_data, expect_rsp_data[slot], expect_rsp_known[slot]);
        checked_rsp++;
      end
      if (expect_bist[slot]) begin
        compare_word("bist read", expect_bist_addr[slot], bist_dout, expect_bist_data[slot], expect_bist_known[slot]);
      end else if (bist_dout !== 64'd0) begin
        fail($sformatf("bist_dout %h in a cycle with no bist read", bist_dout));
      end
      if (cycle >= idle_check_from) begin
        if (busy[slot] && bist_idle !== 1'b0) begin
          fail("bist_idle is 1 with a request in flight");
        end
        if (quiet && bist_idle !== 1'b1) begin
          fail($sformatf("bist_idle is %b with nothing in flight", bist_idle));
        end
        checked_idle++;
      end
      if (probe_sent >= 0 && crd_valid === 1'b1 && cycle - probe_sent != CREDIT_LATENCY) begin
        fail($sformatf("credit %0d cycles after a lone request", cycle - probe_sent));
      end
      if (probe_sent >= 0 && rsp_valid === 1'b1) begin
        if (cycle - probe_sent != READ_LATENCY) begin
          fail($sformatf("read data %0d cycles after a lone read", cycle - probe_sent));
        end
        probe_sent = -1;
      end
      if (probe_sent >= 0 && cycle - probe_sent > READ_LATENCY) begin
        probe_sent = -1;
      end
    end
    expect_crd[slot] = 1'b0;
    expect_rsp[slot] = 1'b0;
    expect_bist[slot] = 1'b0;
    busy[slot] = 1'b0;

    // reset entry, hold and release
    if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin
        rst_n = 1'b1;
        idle_check_from = cycle + 3;
        next_reset = cycle + reset_gap / 2 + $urandom_range(0, reset_gap);
      end
    end else if (with_resets && cycle == next_reset && cycle < run_cycles) begin
      rst_n = 1'b0;
      resets++;
      reset_left = RESET_CYCLES_MIN + $urandom_range(0, 5);
      for (int i = 0; i < fifo_count; i++) begin
        index = (fifo_read_index + i) % FIFO_SIZE;
        if (fifo_write[index]) begin
          forget(fifo_addr[index], fifo_be[index]);
        end
      end
      if (sent && sent_write) begin
        forget(sent_addr, sent_be);
      end
      for (int b = 0; b < 4; b++) begin
        if (phase[b]) begin
          forget({phase_row[b], 2'(b)}, 8'hff);
        end
      end
      clear_model();
      bist_mode = 1'b0;
      bist_state = 0;
    end

    // issue model
    if (rst_n) begin
      if (sent) begin
        index = (fifo_read_index + fifo_count) % FIFO_SIZE;
        fifo_write[index] = sent_write;
        fifo_addr[index] = sent_addr;
        fifo_data[index] = sent_data;
        fifo_be[index] = sent_be;
        fifo_tag[index] = sent_tag;
        fifo_count++;
      end
      count_before = fifo_count;
      if (fifo_count > queue_max) begin
        queue_max = fifo_count;
      end
      issued = 1'b0;
      issue_partial = 1'b0;
      issue_bank = 2'd0;
      issue_row = '0;
      if (fifo_count > 0) begin
        index = fifo_read_index;
        addr = fifo_addr[index];
        bank = addr[1:0];
        row = addr[ADDR_BITS-1:2];
        partial = fifo_write[index] && fifo_be[index] != 8'hff;
        if (!phase[bank] || (partial && row == phase_row[bank])) begin
          issued = 1'b1;
          issue_bank = bank;
          issue_row = row;
          issue_partial = partial;
          fifo_read_index = (fifo_read_index + 1) % FIFO_SIZE;
          fifo_count--;
          expect_crd[(cycle + 1) % RING] = 1'b1;
          if (!fifo_write[index]) begin
            for (int k = 2; k <= 4; k++) begin
              busy[(cycle + k) % RING] = 1'b1;
            end
            expect_rsp[(cycle + 3) % RING] = 1'b1;
            expect_rsp_tag[(cycle + 3) % RING] = fifo_tag[index];
            expect_rsp_data[(cycle + 3) % RING] = mem[addr];
            expect_rsp_known[(cycle + 3) % RING] = known[addr];
            expect_rsp_addr[(cycle + 3) % RING] = addr;
            last_read_issue = cycle;
          end else begin
            if (partial && phase[bank]) begin
              forwards++;
            end
            mem[addr] = (mem[addr] & ~byte_bits(fifo_be[index])) | (fifo_data[index] & byte_bits(fifo_be[index]));
            known[addr] = known[addr] | fifo_be[index];
            if (partial) begin
              busy[(cycle + 2) % RING] = 1'b1;
            end
            last_write_issue = cycle;
          end
        end else begin
          stalls++;
        end
      end
      for (int b = 0; b < 4; b++) begin
        phase[b] = issued && issue_partial && issue_bank == 2'(b);
        if (phase[b]) begin
          phase_row[b] = issue_row;
        end
      end
      if (count_before > 0) begin
        busy[(cycle + 1) % RING] = 1'b1;
      end
      quiet = count_before == 0 && last_read_issue <= cycle - 4 && last_write_issue <= cycle - 2;
    end

    // bist sessions: drain, enter, access, exit
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    stop_sending = 1'b0;
    if (with_bist && rst_n) begin
      case (bist_state)
        0: begin
          if (cycle >= bist_phase_end && cycle < run_cycles) begin
            bist_state = 1;
          end
        end
        1: begin
          stop_sending = 1'b1;
          if (bist_idle === 1'b1 && quiet) begin
            bist_state = 2;
          end
        end
        2: begin
          stop_sending = 1'b1;
          bist_mode = 1'b1;
          bist_sessions++;
          bist_count_down = 2;
          bist_state = 3;
        end
        3: begin
          stop_sending = 1'b1;
          if (bist_count_down > 0) begin
            bist_count_down--;
          end else begin
            bist_state = 4;
            bist_phase_end = cycle + 100 + $urandom_range(0, 200);
          end
        end
        4: begin
          stop_sending = 1'b1;
          kind = $urandom_range(0, 9);
          bist_bank = 2'($urandom());
          bist_addr = $urandom_range(0, 3) == 0 ? ROW_BITS'($urandom()) : rows[$urandom_range(0, 7)];
          bist_din = random_word();
          bist_bm = $urandom_range(0, 2) == 0 ? random_word() : 64'hffff_ffff_ffff_ffff;
          addr = {bist_addr, bist_bank};
          if (kind < 4) begin
            bist_men = 1'b1;
            bist_wen = 1'b1;
            mem[addr] = (mem[addr] & ~bist_bm) | (bist_din & bist_bm);
            for (int k = 0; k < 8; k++) begin
              if (bist_bm[8*k +: 8] == 8'hff) begin
                known[addr][k] = 1'b1;
              end
            end
            bist_writes++;
          end else if (kind < 8) begin
            bist_men = 1'b1;
            bist_ren = 1'b1;
            expect_bist[(cycle + BIST_READ_LATENCY) % RING] = 1'b1;
            expect_bist_data[(cycle + BIST_READ_LATENCY) % RING] = mem[addr];
            expect_bist_known[(cycle + BIST_READ_LATENCY) % RING] = known[addr];
            expect_bist_addr[(cycle + BIST_READ_LATENCY) % RING] = addr;
            bist_reads++;
          end else if (kind == 8) begin
            bist_men = 1'b1;
          end else begin
            bist_wen = 1'($urandom());
            bist_ren = ~bist_wen;
          end
          if (cycle >= bist_phase_end) begin
            bist_state = 5;
            bist_count_down = 1;
          end
        end
        5: begin
          stop_sending = 1'b1;
          if (bist_count_down > 0) begin
            bist_count_down--;
          end else begin
            bist_mode = 1'b0;
            bist_count_down = 1;
            bist_state = 6;
          end
        end
        default: begin
          stop_sending = 1'b1;
          if (bist_count_down > 0) begin
            bist_count_down--;
          end else begin
            bist_state = 0;
            bist_phase_end = cycle + 200 + $urandom_range(0, 400);
          end
        end
      endcase
    end else if (!bist_mode && $urandom_range(0, 99) < junk_percent) begin
      // bist pins are dead while bist_mode is low
      bist_men = 1'($urandom());
      bist_wen = 1'($urandom());
      bist_ren = 1'($urandom());
      bist_bank = 2'($urandom());
      bist_addr = ROW_BITS'($urandom());
      bist_din = random_word();
      bist_bm = random_word();
    end

    // credit run: lone requests, then fills to the last credit and drains
    if (credit_run && rst_n) begin
      if (cycle < run_cycles / 4) begin
        probe_phase = 0;
        stop_sending = !(quiet && probe_sent < 0 && credits == CREDITS && $urandom_range(0, 3) == 0);
      end else if ((cycle / 400) % 2 == 1) begin
        probe_phase = 1;
        stop_sending = 1'b0;
      end else begin
        probe_phase = 2;
        if (cycle % 400 == 120 && cycle > run_cycles / 4 + 400 && credits != CREDITS) begin
          fail($sformatf("%0d credits back 120 cycles after the last request", credits));
        end
        stop_sending = 1'b1;
      end
    end

    // request
    if (cycle >= run_cycles) begin
      stop_sending = 1'b1;
    end
    send = 1'b0;
    if (reset_left > 0) begin
      req_valid = 1'($urandom());
      req_write = 1'($urandom());
      req_addr = ADDR_BITS'($urandom());
      req_data = random_word();
      req_be = 8'($urandom());
      req_tag = 8'($urandom());
    end else begin
      send = credits > 0 && !stop_sending && $urandom_range(0, 99) < send_percent;
      if (probe_phase == 2 || bist_state != 0) begin
        send = 1'b0;
      end
    end
    if (send) begin
      req_data = random_word();
      req_tag = 8'($urandom());
      if (init_index < 32) begin
        req_addr = {rows[init_index / 4], 2'(init_index % 4)};
        req_write = 1'b1;
        req_be = 8'hff;
        init_index++;
      end else begin
        if (burst_left == 0 && $urandom_range(0, 99) < burst_percent) begin
          burst_left = $urandom_range(2, 24);
          burst_addr[0] = {rows[$urandom_range(0, 1)], hot_bank};
          burst_addr[1] = {rows[$urandom_range(2, 7)], hot_bank};
          burst_addr[2] = {burst_addr[0][ADDR_BITS-1:2], 2'(hot_bank + 2'($urandom_range(1, 3)))};
        end
        kind = $urandom_range(0, 99);
        if (burst_left > 0) begin
          burst_left--;
          index = $urandom_range(0, 9);
          req_addr = burst_addr[index < 6 ? 0 : (index < 8 ? 1 : 2)];
          req_write = kind >= 20;
          req_be = kind >= 35 ? random_partial_be() : 8'hff;
        end else begin
          req_addr = pick_addr();
          req_write = kind >= 45;
          req_be = kind >= 70 ? random_partial_be() : 8'hff;
        end
        if (probe_phase == 1) begin
          req_addr = {rows[$urandom_range(0, 3)], hot_bank};
          req_write = kind >= 10;
          req_be = random_partial_be();
        end
      end
      if (req_write) begin
        req_tag = '0;
        if (req_be == 8'hff) begin
          full_writes++;
        end else begin
          partial_writes++;
        end
      end else begin
        reads++;
      end
      if (probe_phase == 0 && credit_run) begin
        probe_sent = cycle;
      end
      if (cycle == idle_check_from - 3) begin
        first_cycle_requests++;
      end
      credits--;
      if (credits < credits_min) begin
        credits_min = credits;
      end
      if (credits == 0) begin
        fills++;
      end
    end
    if (reset_left == 0) begin
      req_valid = send;
      if (!send) begin
        req_write = 1'($urandom());
        req_addr = ADDR_BITS'($urandom());
        req_data = random_word();
        req_be = 8'($urandom());
        req_tag = 8'($urandom());
      end
    end
    sent = send;
    sent_write = req_write;
    sent_addr = req_addr;
    sent_data = req_data;
    sent_be = req_be;
    sent_tag = req_tag;
  endtask

  initial begin
    int index;
    test = "random";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    run_cycles = 12000;
    send_percent = 100;
    burst_percent = 20;
    junk_percent = 20;
    reset_gap = 600;
    with_resets = 1'b0;
    with_bist = 1'b0;
    credit_run = 1'b0;
    case (test)
      "random": begin
        send_percent = 85;
      end
      "partial": begin
        burst_percent = 90;
      end
      "credits": begin
        credit_run = 1'b1;
        burst_percent = 50;
        run_cycles = 8000;
      end
      "bist": begin
        with_bist = 1'b1;
        send_percent = 90;
      end
      "reset": begin
        with_resets = 1'b1;
        burst_percent = 50;
      end
      "soak": begin
        run_cycles = 30000;
        send_percent = 95;
        burst_percent = 40;
      end
      default: begin
        $display("BENCH FAIL unknown test %s", test);
        $finish;
      end
    endcase

    hot_bank = 2'($urandom());
    index = $urandom();
    for (int i = 0; i < 8; i++) begin
      rows[i] = ROW_BITS'(index + 61 * i);
    end
    for (int i = 0; i < WORDS; i++) begin
      mem[i] = '0;
      known[i] = '0;
    end

    errors = 0;
    cycle = 0;
    burst_left = 0;
    init_index = 0;
    reset_left = RESET_CYCLES_MIN + 1;
    next_reset = -1;
    idle_check_from = 0;
    bist_state = 0;
    bist_phase_end = 300;
    probe_sent = -1;
    probe_phase = 0;
    credits_min = CREDITS;
    clear_model();

    rst_n = 1'b1;
    req_valid = 1'b0;
    req_write = 1'b0;
    req_addr = '0;
    req_data = '0;
    req_be = '0;
    req_tag = '0;
    bist_mode = 1'b0;
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    bist_bank = '0;
    bist_addr = '0;
    bist_din = '0;
    bist_bm = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 1'b0;

    // a real falling edge, so that flops with a gated clock are cleared from any start state
    #1;
    rst_n = 1'b0;

    $display("test %s seed %0d clk %.2f ns, channel alone, %0d credits", test, seed, period_ns, CREDITS);
    while (cycle < run_cycles + 100 || bist_state != 0 || reset_left > 0) begin
      @(negedge clk);
      step();
      cycle++;
    end
    if (credits != CREDITS || fifo_count != 0) begin
      fail($sformatf("%0d of %0d credits back after the drain", credits, CREDITS));
    end

    $display("requests: %0d reads, %0d full writes, %0d partial writes; %0d forwarded merges, %0d stall cycles",
             reads, full_writes, partial_writes, forwards, stalls);
    $display("queue: at most %0d requests between the pins and issue, fewest credits left %0d, %0d times at zero",
             queue_max, credits_min, fills);
    $display("checked %0d responses, %0d bytes, bist_idle in %0d cycles; bist %0d sessions, %0d writes, %0d reads; %0d resets, %0d requests in the first cycle after",
             checked_rsp, checked_bytes, checked_idle, bist_sessions, bist_writes, bist_reads, resets, first_cycle_requests);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #1;
    #((run_cycles + 3000) * period_ns);
    $display("BENCH FAIL watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
