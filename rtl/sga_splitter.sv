module sga_splitter
  import sga_pkg::*;
#(
  localparam int HEADER_BITS = 21
) (
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     test_mode,

  input  logic [CLUSTERS-1:0]                      head_valid,
  input  logic [CLUSTERS-1:0][2:0]                 head_op,
  input  logic [CLUSTERS-1:0][4:0]                 head_tag,
  input  logic [CLUSTERS-1:0][9:0]                 head_cell,
  input  logic [CLUSTERS-1:0][5:0]                 head_offset,
  input  logic [CLUSTERS-1:0][4:0]                 head_len,
  input  logic [CLUSTERS-1:0][10:0]                head_link,
  input  logic [CLUSTERS-1:0][CHANNELS-1:0][1:0]   head_need,
  output logic [CLUSTERS-1:0]                      head_pop,

  output logic [1:0]                               link_men,
  output logic                                     link_read,
  output logic                                     link_write,
  output logic [9:0]                               link_cell,
  output logic [10:0]                              link_din,
  input  logic [10:0]                              link_entry,

  input  logic [CLUSTERS-1:0][CHANNELS-1:0][2:0]   voq_used,
  output logic                                     enq_valid,
  output logic [1:0]                               enq_cluster,
  output logic [CLUSTERS-1:0][CHANNELS-1:0][1:0]   enq_need,
  output logic [CHANNELS-1:0][1:0][HEADER_BITS-1:0] enq_header,
  output logic                                     fill_valid,
  output logic [9:0]                               fill_cell,
  output logic                                     fill_void,
  input  logic [CLUSTERS-1:0][2:0]                 wslot_grant,

  output logic                                     win_alloc_valid,
  output logic [3:0]                               win_alloc_slot,
  output logic [1:0]                               win_alloc_cluster,
  output logic [4:0]                               win_alloc_tag,
  output logic [4:0]                               win_alloc_offset,
  output logic [4:0]                               win_alloc_len,
  output logic [2:0]                               win_alloc_words,
  output logic                                     win_void_valid,
  output logic [3:0]                               win_void_slot,
  output logic [2:0]                               win_void_words,
  output logic [4:0]                               win_void_len,
  input  logic                                     win_free_valid,
  input  logic [3:0]                               win_free_slot,

  output logic                                     ack_valid,
  output logic [1:0]                               ack_cluster,
  output logic [4:0]                               ack_tag,
  output logic [2:0]                               ack_op,
  output logic [1:0]                               ack_status,
  output logic [15:0]                              ack_data,
  input  logic                                     ack_ready,

  output logic                                     wr_setup_valid,
  output logic [1:0]                               wr_setup_cluster,
  output logic [2:0]                               wr_setup_offset,
  output logic [4:0]                               wr_setup_len,
  input  logic [CLUSTERS-1:0]                      wr_loaded,

  output logic                                     pull_req_valid,
  output logic [1:0]                               pull_req_cluster,
  output logic [4:0]                               pull_req_tag,
  output logic [4:0]                               pull_req_len,

  output logic                                     idle
);

  localparam int ACK_DEPTH = 4;

  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_PULL = 2'd1;
  localparam logic [1:0] SLOT_LOADED = 2'd2;
  localparam logic [1:0] SLOT_DRAIN = 2'd3;

  // words of a window in each channel
  function automatic logic [2:0] window_words(input logic [2:0] offset, input logic [4:0] len);
    window_words = 3'(({3'b000, offset} + {1'b0, len}) >> 3) + 3'd1;
  endfunction

  // registered state
  logic [CLUSTERS-1:0][CLUSTERS-1:0] head_older;
  logic [1:0]                        tie_pointer;
  logic [WINDOW_SLOTS-1:0]           window_free;

  logic [CLUSTERS-1:0][1:0]          slot_state;
  logic [CLUSTERS-1:0][2:0]          slot_remaining;
  logic [CLUSTERS-1:0][CLUSTERS-1:0] load_older;
  logic [CLUSTERS-1:0][4:0]          slot_tag;
  logic [CLUSTERS-1:0][9:0]          slot_cell;
  logic [CLUSTERS-1:0][5:0]          slot_offset;
  logic [CLUSTERS-1:0][4:0]          slot_len;
  logic [CLUSTERS-1:0][9:0]          slot_next;
  logic [CLUSTERS-1:0]               slot_end;

  logic                              s2_valid;
  logic                              s2_queue;
  logic                              s2_ack;
  logic [2:0]                        s2_op;
  logic [1:0]                        s2_cluster;
  logic [4:0]                        s2_tag;
  logic [9:0]                        s2_cell;
  logic [5:0]                        s2_offset;
  logic [4:0]                        s2_len;
  logic [3:0]                        s2_slot;
  logic [9:0]                        s2_next;
  logic                              s2_end;
  logic [CLUSTERS-1:0][CHANNELS-1:0][1:0] s2_need;
  logic [CHANNELS-1:0][1:0]          s2_select_need;

  logic                              s3_fill;
  logic [3:0]                        s3_slot;
  logic [2:0]                        s3_kept_words;
  logic [4:0]                        s3_void_len;
  logic                              s3_capture;
  logic [1:0]                        s3_cluster;

  logic [ACK_DEPTH-1:0][23:0]        ack_fifo;
  logic [1:0]                        ack_write_pointer;
  logic [1:0]                        ack_read_pointer;
  logic [2:0]                        ack_count;

  // selection, cycle 1
  logic [CLUSTERS-1:0][CHANNELS-1:0][1:0] slot_need;
  logic [CLUSTERS-1:0][CHANNELS-1:0] fits_one;
  logic [CLUSTERS-1:0][CHANNELS-1:0] fits_two;
  logic [CLUSTERS-1:0]               head_read;
  logic [CLUSTERS-1:0]               head_write;
  logic [CLUSTERS-1:0]               head_link_write;
  logic [CLUSTERS-1:0]               head_lookup;
  logic [CLUSTERS-1:0]               head_other;
  logic [CLUSTERS-1:0]               head_blocked;
  logic [CLUSTERS-1:0]               head_room;
  logic [CLUSTERS-1:0]               eligible;
  logic [CLUSTERS-1:0][CLUSTERS-1:0] beats;
  logic [CLUSTERS-1:0]               choice;
  logic [CLUSTERS-1:0]               command_select;
  logic                              command_fire;
  logic [CLUSTERS-1:0]               head_new;
  logic                              ack_room;
  logic                              window_available;
  logic [3:0]                        window_first_free;

  logic [CLUSTERS-1:0]               slot_loaded;
  logic [CLUSTERS-1:0]               slot_becomes_loaded;
  logic [CLUSTERS-1:0]               load_first;
  logic [CLUSTERS-1:0]               queue_select;
  logic                              queue_fire;
  logic [1:0]                        queue_cluster;
  logic [CLUSTERS-1:0]               slot_room;

  logic [1:0]                        command_cluster;
  logic [2:0]                        select_op;
  logic [4:0]                        select_tag;
  logic [9:0]                        select_cell;
  logic [5:0]                        select_offset;
  logic [4:0]                        select_len;
  logic [CHANNELS-1:0][1:0]          select_need;
  logic [1:0]                        select_cluster;

  // room for one or two more words in each queue, after the entries of the previous cycle
  // The queue occupancy comes from the spine, so only these compares wait for it.
  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int ch = 0; ch < CHANNELS; ch++) begin
        fits_one[c][ch] = {1'b0, voq_used[c][ch]} + {2'b00, s2_need[c][ch]} < 4'(VOQ_DEPTH);
        fits_two[c][ch] = {1'b0, voq_used[c][ch]} + {2'b00, s2_need[c][ch]} < 4'(VOQ_DEPTH - 1);
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      head_room[c] = 1'b1;
      slot_room[c] = 1'b1;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        if ((head_need[c][ch][0] && !fits_one[c][ch]) || (head_need[c][ch][1] && !fits_two[c][ch])) begin
          head_room[c] = 1'b0;
        end
        if ((slot_need[c][ch][0] && !fits_one[c][ch]) || (slot_need[c][ch][1] && !fits_two[c][ch])) begin
          slot_room[c] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      head_read[c] = head_op[c] == OP_READ;
      head_write[c] = head_op[c] == OP_WRITE;
      head_link_write[c] = head_op[c] == OP_LINK_WRITE;
      head_lookup[c] = head_read[c] | head_write[c] | (head_op[c] == OP_LINK_READ);
      head_other[c] = ~head_read[c] & ~head_write[c];
      head_blocked[c] = (slot_state[c] == SLOT_PULL) | (slot_state[c] == SLOT_LOADED);
      slot_loaded[c] = slot_state[c] == SLOT_LOADED;
    end
  end

  assign ack_room = ({1'b0, ack_count} + {3'b000, s2_ack}) < 4'(ACK_DEPTH);
  assign window_available = |window_free;

  always_comb begin
    window_first_free = '0;
    for (int i = WINDOW_SLOTS - 1; i >= 0; i--) begin
      if (window_free[i]) begin
        window_first_free = 4'(i);
      end
    end
  end

  // loaded write slots go in load order, lower cluster first on a tie, and ahead of commands
  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      load_first[c] = slot_loaded[c];
      for (int j = 0; j < CLUSTERS; j++) begin
        if (j != c && slot_loaded[j] && (load_older[j][c] || (!load_older[c][j] && j < c))) begin
          load_first[c] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    queue_cluster = '0;
    for (int c = 0; c < CLUSTERS; c++) begin
      if (load_first[c]) begin
        queue_cluster = 2'(c);
      end
    end
  end

  assign queue_fire = (|(load_first & slot_room)) & ack_room;
  assign queue_select = queue_fire ? load_first : '0;

  // commands oldest first at the head, round robin among equals
  // beats[j][c] is 1 when head j goes before head c. It comes from registers only, so the choice
  // after eligibility is a single and-or. A queued write slot blocks the command at the last gate.
  always_comb begin
    for (int j = 0; j < CLUSTERS; j++) begin
      for (int c = 0; c < CLUSTERS; c++) begin
        beats[j][c] = (j != c) & (head_older[j][c] |
                      (~head_older[c][j] & (2'(j - int'(tie_pointer)) < 2'(c - int'(tie_pointer)))));
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      eligible[c] = head_valid[c] & ~head_blocked[c] &
                    ((head_read[c] & head_room[c] & window_available) |
                     (head_write[c] & (slot_state[c] == SLOT_FREE)) |
                     (head_other[c] & ack_room));
    end
    for (int c = 0; c < CLUSTERS; c++) begin
      choice[c] = eligible[c];
      for (int j = 0; j < CLUSTERS; j++) begin
        if (eligible[j] && beats[j][c]) begin
          choice[c] = 1'b0;
        end
      end
    end
  end

  assign command_select = choice & {CLUSTERS{~queue_fire}};
  assign command_fire = |command_select;
  assign head_pop = command_select;

  // kind of the command taken, from the heads' own decoded ops
  logic fire_read;
  logic fire_other;

  assign fire_read = |(command_select & head_read);
  assign fire_other = |(command_select & head_other);

  always_comb begin
    command_cluster = '0;
    for (int c = 0; c < CLUSTERS; c++) begin
      if (choice[c]) begin
        command_cluster = 2'(c);
      end
    end
  end

  always_comb begin
    select_op = '0;
    select_tag = '0;
    select_cell = '0;
    select_offset = '0;
    select_len = '0;
    select_need = '0;
    link_din = '0;
    for (int c = 0; c < CLUSTERS; c++) begin
      if (choice[c]) begin
        select_op = select_op | head_op[c];
        select_tag = select_tag | head_tag[c];
        select_cell = select_cell | head_cell[c];
        select_offset = select_offset | head_offset[c];
        select_len = select_len | head_len[c];
        select_need = select_need | head_need[c];
        link_din = link_din | head_link[c];
      end
    end
  end

  assign select_cluster = queue_fire ? queue_cluster : command_cluster;

  // link lookup for every command that may need the entry
  // The enables come per macro from the heads' own decoded ops, not from the selected op.
  always_comb begin
    link_men = '0;
    link_read = 1'b0;
    link_write = 1'b0;
    for (int c = 0; c < CLUSTERS; c++) begin
      if (command_select[c] && (head_lookup[c] || head_link_write[c])) begin
        link_men[head_cell[c][0]] = 1'b1;
      end
      if (command_select[c] && head_lookup[c]) begin
        link_read = 1'b1;
      end
      if (command_select[c] && head_link_write[c]) begin
        link_write = 1'b1;
      end
    end
  end

  assign link_cell = select_cell;

  // age of the ingress heads
  assign head_new = head_pop | ~head_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_older <= '0;
      tie_pointer <= '0;
    end else begin
      for (int i = 0; i < CLUSTERS; i++) begin
        for (int j = 0; j < CLUSTERS; j++) begin
          head_older[i][j] <= (i != j) & ~head_new[i] & (head_new[j] | head_older[i][j]);
        end
      end
      if (command_fire) begin
        tie_pointer <= command_cluster + 2'd1;
      end
      assert ((choice & (choice - 1'b1)) == '0);
    end
  end

  // window slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_free <= '1;
    end else begin
      for (int i = 0; i < WINDOW_SLOTS; i++) begin
        if (fire_read && window_first_free == 4'(i)) begin
          window_free[i] <= 1'b0;
        end else if (win_free_valid && win_free_slot == 4'(i)) begin
          window_free[i] <= 1'b1;
        end
      end
      assert (!(win_free_valid && window_free[win_free_slot]));
    end
  end

  // stage 2 register
  logic s2_gclk;
  logic select_fire;

  assign select_fire = command_fire | queue_fire;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_queue <= 1'b0;
      s2_ack <= 1'b0;
      s2_need <= '0;
    end else begin
      s2_valid <= select_fire;
      s2_queue <= queue_fire;
      s2_ack <= queue_fire | fire_other;
      for (int c = 0; c < CLUSTERS; c++) begin
        if (queue_fire && queue_cluster == 2'(c)) begin
          s2_need[c] <= slot_need[c];
        end else if (command_select[c] && head_read[c]) begin
          s2_need[c] <= head_need[c];
        end else begin
          s2_need[c] <= '0;
        end
      end
    end
  end

  sga_clock_gate u_s2_gate (
    .clk(clk),
    .en(select_fire),
    .test_en(test_mode),
    .gclk(s2_gclk)
  );

  always_ff @(posedge s2_gclk) begin
    s2_cluster <= select_cluster;
    s2_slot <= window_first_free;
    s2_select_need <= select_need;
    if (queue_fire) begin
      s2_op <= OP_WRITE;
      s2_tag <= slot_tag[queue_cluster];
      s2_cell <= slot_cell[queue_cluster];
      s2_offset <= slot_offset[queue_cluster];
      s2_len <= slot_len[queue_cluster];
      s2_next <= slot_next[queue_cluster];
      s2_end <= slot_end[queue_cluster];
    end else begin
      s2_op <= select_op;
      s2_tag <= select_tag;
      s2_cell <= select_cell;
      s2_offset <= select_offset;
      s2_len <= select_len;
      s2_next <= '0;
      s2_end <= 1'b0;
    end
  end

  // word headers, cycle 2
  logic [2:0] s2_words;
  logic [3:0] s2_reach;
  logic [2:0] s2_next_words;
  logic       s2_read;
  logic       s2_write_command;

  assign s2_words = window_words(s2_offset[2:0], s2_len);
  assign s2_reach = {1'b0, s2_offset[5:3]} + {1'b0, s2_words};
  assign s2_next_words = (s2_reach > 4'd8) ? 3'(s2_reach - 4'd8) : 3'd0;
  assign s2_read = s2_valid & ~s2_queue & (s2_op == OP_READ);
  assign s2_write_command = s2_valid & ~s2_queue & (s2_op == OP_WRITE);

  always_comb begin
    logic [1:0] distance;
    logic [2:0] word;
    logic [1:0] memory_word;
    logic       in_next;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      distance = 2'(ch) - s2_offset[4:3];
      for (int h = 0; h < 2; h++) begin
        word = (h == 0) ? {1'b0, distance} : 3'd4;
        memory_word = 2'(({1'b0, s2_offset[5:3]} + {1'b0, word}) >> 2);
        in_next = memory_word[1];
        enq_header[ch][h] = {s2_queue,
                             in_next & ~s2_queue,
                             in_next & s2_queue & s2_end,
                             (in_next & s2_queue) ? s2_next : s2_cell,
                             memory_word[0],
                             s2_slot,
                             word};
      end
    end
  end

  assign enq_valid = s2_read | (s2_valid & s2_queue);
  assign enq_cluster = s2_cluster;
  assign enq_need = s2_need;

  assign win_alloc_valid = s2_read;
  assign win_alloc_slot = s2_slot;
  assign win_alloc_cluster = s2_cluster;
  assign win_alloc_tag = s2_tag;
  assign win_alloc_offset = s2_offset[4:0];
  assign win_alloc_len = s2_len;
  assign win_alloc_words = s2_words;

  assign wr_setup_valid = s2_write_command;
  assign wr_setup_cluster = s2_cluster;
  assign wr_setup_offset = s2_offset[2:0];
  assign wr_setup_len = s2_len;

  // pull request register at the north edge
  logic pull_gclk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pull_req_valid <= 1'b0;
    end else begin
      pull_req_valid <= s2_write_command;
    end
  end

  sga_clock_gate u_pull_gate (
    .clk(clk),
    .en(s2_write_command),
    .test_en(test_mode),
    .gclk(pull_gclk)
  );

  always_ff @(posedge pull_gclk) begin
    pull_req_cluster <= s2_cluster;
    pull_req_tag <= s2_tag;
    pull_req_len <= s2_len;
  end

  // stage 3, link entry known
  logic s3_gclk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_fill <= 1'b0;
      s3_capture <= 1'b0;
    end else begin
      s3_fill <= s2_read & (s2_next_words != 3'd0);
      s3_capture <= s2_write_command;
    end
  end

  sga_clock_gate u_s3_gate (
    .clk(clk),
    .en(s2_valid),
    .test_en(test_mode),
    .gclk(s3_gclk)
  );

  always_ff @(posedge s3_gclk) begin
    s3_slot <= s2_slot;
    s3_kept_words <= s2_words - s2_next_words;
    s3_void_len <= ~s2_offset[4:0];
    s3_cluster <= s2_cluster;
  end

  assign fill_valid = s3_fill;
  assign fill_cell = link_entry[9:0];
  assign fill_void = link_entry[10];

  assign win_void_valid = s3_fill & link_entry[10];
  assign win_void_slot = s3_slot;
  // the words and the last byte that stay in the first cell, for a window that reaches the next
  // one (offset 33 or more, so 63 - offset fits five bits)
  assign win_void_words = s3_kept_words;
  assign win_void_len = s3_void_len;

  // write slots
  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      slot_becomes_loaded[c] = (slot_state[c] == SLOT_PULL) & wr_loaded[c];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_state <= '0;
      slot_remaining <= '0;
      load_older <= '0;
    end else begin
      for (int c = 0; c < CLUSTERS; c++) begin
        case (slot_state[c])
          SLOT_FREE: begin
            if (command_select[c] && head_write[c]) begin
              slot_state[c] <= SLOT_PULL;
            end
          end
          SLOT_PULL: begin
            if (wr_loaded[c]) begin
              slot_state[c] <= SLOT_LOADED;
            end
          end
          SLOT_LOADED: begin
            if (queue_select[c]) begin
              slot_state[c] <= SLOT_DRAIN;
              slot_remaining[c] <= window_words(slot_offset[c][2:0], slot_len[c]);
            end
          end
          default: begin
            slot_remaining[c] <= slot_remaining[c] - wslot_grant[c];
            if (slot_remaining[c] == wslot_grant[c]) begin
              slot_state[c] <= SLOT_FREE;
            end
          end
        endcase
        assert (slot_state[c] == SLOT_DRAIN || wslot_grant[c] == 3'd0);
        assert (slot_state[c] != SLOT_DRAIN || wslot_grant[c] <= slot_remaining[c]);
        for (int j = 0; j < CLUSTERS; j++) begin
          load_older[c][j] <= (c != j) & slot_loaded[c] & ~queue_select[c] & (load_older[c][j] | slot_becomes_loaded[j]);
        end
      end
    end
  end

  for (genvar c = 0; c < CLUSTERS; c++) begin : g_slot
    logic       command_gclk;
    logic       link_gclk;
    logic       take_command;
    logic       take_link;
    logic [4:0] tag_q;
    logic [9:0] cell_q;
    logic [5:0] offset_q;
    logic [4:0] len_q;
    logic [9:0] next_q;
    logic       end_q;
    logic [CHANNELS-1:0][1:0] need_q;

    assign take_command = s2_write_command & (s2_cluster == 2'(c));
    assign take_link = s3_capture & (s3_cluster == 2'(c));

    sga_clock_gate u_command_gate (
      .clk(clk),
      .en(take_command),
      .test_en(test_mode),
      .gclk(command_gclk)
    );

    always_ff @(posedge command_gclk) begin
      tag_q <= s2_tag;
      cell_q <= s2_cell;
      offset_q <= s2_offset;
      len_q <= s2_len;
      need_q <= s2_select_need;
    end

    sga_clock_gate u_link_gate (
      .clk(clk),
      .en(take_link),
      .test_en(test_mode),
      .gclk(link_gclk)
    );

    always_ff @(posedge link_gclk) begin
      next_q <= link_entry[9:0];
      end_q <= link_entry[10];
    end

    assign slot_tag[c] = tag_q;
    assign slot_cell[c] = cell_q;
    assign slot_offset[c] = offset_q;
    assign slot_len[c] = len_q;
    assign slot_next[c] = next_q;
    assign slot_end[c] = end_q;
    assign slot_need[c] = need_q;
  end

  // acknowledgements, written at the edge after stage 2
  // a link read's entry arrives one cycle later and is patched into its entry then
  logic [23:0] ack_entry;
  logic [23:0] ack_head;
  logic        ack_pop;
  logic        ack_push;
  logic [1:0]  ack_status_in;
  logic [1:0]  ack_patch_pointer;
  logic        ack_patch;

  assign ack_push = s2_valid & s2_ack;
  assign ack_pop = ack_valid & ack_ready;

  always_comb begin
    if (s2_queue) begin
      ack_status_in = (s2_next_words != 3'd0 && s2_end) ? STATUS_CHAIN_END : STATUS_GOOD;
    end else if (s2_op == OP_LINK_WRITE || s2_op == OP_LINK_READ) begin
      ack_status_in = STATUS_GOOD;
    end else begin
      ack_status_in = STATUS_ILLEGAL;
    end
  end

  assign ack_entry = {s2_cluster, s2_tag, s2_op, ack_status_in, 11'd0, ~s2_queue & (s2_op == OP_LINK_READ)};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_write_pointer <= '0;
      ack_read_pointer <= '0;
      ack_count <= '0;
      ack_patch <= 1'b0;
    end else begin
      if (ack_push) begin
        ack_write_pointer <= ack_write_pointer + 2'd1;
      end
      if (ack_pop) begin
        ack_read_pointer <= ack_read_pointer + 2'd1;
      end
      ack_count <= ack_count + {2'b00, ack_push} - {2'b00, ack_pop};
      ack_patch <= ack_push & ~s2_queue & (s2_op == OP_LINK_READ);
      assert (!(ack_push && !ack_pop && ack_count == 3'(ACK_DEPTH)));
    end
  end

  always_ff @(posedge clk) begin
    ack_patch_pointer <= ack_write_pointer;
  end

  for (genvar i = 0; i < ACK_DEPTH; i++) begin : g_ack
    logic        ack_gclk;
    logic        write_here;
    logic        patch_here;
    logic [23:0] entry_q;

    assign write_here = ack_push & (ack_write_pointer == 2'(i));
    assign patch_here = ack_patch & (ack_patch_pointer == 2'(i));

    sga_clock_gate u_gate (
      .clk(clk),
      .en(write_here | patch_here),
      .test_en(test_mode),
      .gclk(ack_gclk)
    );

    always_ff @(posedge ack_gclk) begin
      if (write_here) begin
        entry_q <= ack_entry;
      end else begin
        entry_q <= {entry_q[23:12], link_entry, 1'b0};
      end
    end

    assign ack_fifo[i] = entry_q;
  end

  assign ack_head = ack_fifo[ack_read_pointer];
  assign ack_valid = ack_count != 3'd0;
  assign {ack_cluster, ack_tag, ack_op, ack_status} = ack_head[23:12];
  assign ack_data = {5'b00000, ack_head[0] ? link_entry : ack_head[11:1]};

  // drained when nothing is held
  assign idle = ~s2_valid & ~s3_fill & ~s3_capture & ~pull_req_valid & (ack_count == 3'd0) &
                (&window_free) & (slot_state == '0);

endmodule
