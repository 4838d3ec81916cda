module sga_merger
  import sga_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  test_mode,

  input  logic                                  win_alloc_valid,
  input  logic [$clog2(WINDOW_SLOTS)-1:0]       win_alloc_slot,
  input  logic [1:0]                            win_alloc_cluster,
  input  logic [CMD_TAG_BITS-1:0]               win_alloc_tag,
  input  logic [4:0]                            win_alloc_offset,
  input  logic [4:0]                            win_alloc_len,
  input  logic [2:0]                            win_alloc_words,

  input  logic                                  win_void_valid,
  input  logic [$clog2(WINDOW_SLOTS)-1:0]       win_void_slot,
  input  logic [2:0]                            win_void_words,
  input  logic [4:0]                            win_void_len,

  output logic                                  win_free_valid,
  output logic [$clog2(WINDOW_SLOTS)-1:0]       win_free_slot,

  input  logic [CHANNELS-1:0][WINDOW_SLOTS-1:0] arrive_slot,
  input  logic [CHANNELS-1:0][4:0]              arrive_word,
  input  logic [CHANNELS-1:0][63:0]             arrive_data,

  input  logic                                  ack_valid,
  output logic                                  ack_ready,
  input  logic [1:0]                            ack_cluster,
  input  logic [CMD_TAG_BITS-1:0]               ack_tag,
  input  logic [2:0]                            ack_op,
  input  logic [1:0]                            ack_status,
  input  logic [15:0]                           ack_data,

  output logic                                  push_valid,
  output logic [1:0]                            push_cluster,
  output logic [CMD_TAG_BITS-1:0]               push_tag,
  output logic [2:0]                            push_op,
  output logic [1:0]                            push_status,
  output logic [255:0]                          push_data,

  input  logic                                  pull_rsp_valid,
  input  logic [1:0]                            pull_rsp_cluster,
  input  logic [255:0]                          pull_rsp_data,

  input  logic                                  wr_setup_valid,
  input  logic [1:0]                            wr_setup_cluster,
  input  logic [2:0]                            wr_setup_offset,
  input  logic [4:0]                            wr_setup_len,
  output logic [CLUSTERS-1:0]                   wr_loaded,
  output logic [CLUSTERS-1:0][3:0][63:0]        wslot_data,
  output logic [CLUSTERS-1:0][2:0]              wslot_offset,
  output logic [CLUSTERS-1:0][4:0]              wslot_len,
  input  logic [CLUSTERS-1:0][2:0]              wslot_grant,

  output logic                                  idle
);

  localparam int SLOT_BITS = $clog2(WINDOW_SLOTS);

  // channels that owe a word after an allocation and after a void
  // Word k of a window is in channel (b + k) mod 4, b being the channel of word 0.
  logic [WINDOW_SLOTS-1:0][1:0] slot_base;
  logic [1:0]                   void_base;
  logic [CHANNELS-1:0]          alloc_owe;
  logic                         alloc_two;
  logic [CHANNELS-1:0]          void_owe;

  assign void_base = slot_base[win_void_slot];
  assign alloc_two = win_alloc_words == 3'd5;

  always_comb begin
    for (int ch = 0; ch < CHANNELS; ch++) begin
      alloc_owe[ch] = {1'b0, 2'(2'(ch) - win_alloc_offset[4:3])} < win_alloc_words;
      void_owe[ch] = {1'b0, 2'(2'(ch) - void_base)} < win_void_words;
    end
  end

  // window slots
  logic [WINDOW_SLOTS-1:0][2:0]                 slot_offset;
  logic [WINDOW_SLOTS-1:0][4:0]                 slot_len;
  logic [WINDOW_SLOTS-1:0]                      busy;
  logic [WINDOW_SLOTS-1:0]                      done_next;
  logic [WINDOW_SLOTS-1:0]                      pick_q;
  logic [WINDOW_SLOTS-1:0][1:0]                 slot_cluster;
  logic [WINDOW_SLOTS-1:0][CMD_TAG_BITS-1:0]    slot_tag;
  logic [WINDOW_SLOTS-1:0]                      slot_chain_end;
  logic [WINDOW_SLOTS-1:0][CHANNELS-1:0][63:0]  slot_store;

  for (genvar s = 0; s < WINDOW_SLOTS; s++) begin : g_slot
    logic [CHANNELS-1:0] hit;

    always_comb begin
      for (int ch = 0; ch < CHANNELS; ch++) begin
        hit[ch] = arrive_slot[ch][s];
      end
    end

    sga_window_slot u_slot (
      .clk           (clk),
      .rst_n         (rst_n),
      .test_mode     (test_mode),
      .alloc         (win_alloc_valid && (win_alloc_slot == SLOT_BITS'(s))),
      .alloc_cluster (win_alloc_cluster),
      .alloc_tag     (win_alloc_tag),
      .alloc_offset  (win_alloc_offset),
      .alloc_len     (win_alloc_len),
      .alloc_owe     (alloc_owe),
      .alloc_two     (alloc_two),
      .void_hit      (win_void_valid && (win_void_slot == SLOT_BITS'(s))),
      .void_owe      (void_owe),
      .void_len      (win_void_len),
      .hit           (hit),
      .arrive_word   (arrive_word),
      .arrive_data   (arrive_data),
      .pick          (pick_q[s]),
      .busy          (busy[s]),
      .done_next     (done_next[s]),
      .cluster       (slot_cluster[s]),
      .tag           (slot_tag[s]),
      .chain_end     (slot_chain_end[s]),
      .offset        (slot_offset[s]),
      .len           (slot_len[s]),
      .base          (slot_base[s]),
      .store         (slot_store[s])
    );
  end

  // push arbitration, one cycle ahead
  // The pick for the next cycle is registered, so the push cycle starts from
  // it. A window that completed earlier and is still waiting goes first. Among
  // waiting windows a rotating mask takes turns, among new ones the lowest slot.
  logic [WINDOW_SLOTS-1:0] done_q;
  logic [WINDOW_SLOTS-1:0] waiting_q;
  logic                    wait_any_q;
  logic [WINDOW_SLOTS-1:0] turn_mask_q;
  logic                    pick_valid_q;
  logic [WINDOW_SLOTS-1:0] waiting_next;
  logic                    wait_any_next;
  logic [WINDOW_SLOTS-1:0] pick_above;
  logic [WINDOW_SLOTS-1:0] turn_next;
  logic [WINDOW_SLOTS-1:0] wait_masked;
  logic [WINDOW_SLOTS-1:0] wait_pick;
  logic [WINDOW_SLOTS-1:0] new_pick;
  logic [WINDOW_SLOTS-1:0] pick_d;

  assign waiting_next = (waiting_q | done_q) & ~pick_q;
  assign wait_any_next = |waiting_next;
  assign turn_next = wait_any_q ? pick_above : turn_mask_q;
  assign wait_masked = waiting_next & turn_next;

  always_comb begin
    logic above_seen;
    logic masked_seen;
    logic wait_seen;
    logic done_seen;
    above_seen = 1'b0;
    masked_seen = 1'b0;
    wait_seen = 1'b0;
    done_seen = 1'b0;
    for (int s = 0; s < WINDOW_SLOTS; s++) begin
      pick_above[s] = above_seen;
      above_seen = above_seen | pick_q[s];
      if (|wait_masked) begin
        wait_pick[s] = wait_masked[s] & ~masked_seen;
      end else begin
        wait_pick[s] = waiting_next[s] & ~wait_seen;
      end
      masked_seen = masked_seen | wait_masked[s];
      wait_seen = wait_seen | waiting_next[s];
      new_pick[s] = done_next[s] & ~done_seen;
      done_seen = done_seen | done_next[s];
    end
  end

  assign pick_d = wait_any_next ? wait_pick : new_pick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= '0;
      waiting_q <= '0;
      wait_any_q <= 1'b0;
      pick_q <= '0;
      pick_valid_q <= 1'b0;
    end else begin
      done_q <= done_next;
      waiting_q <= waiting_next;
      wait_any_q <= wait_any_next;
      pick_q <= pick_d;
      pick_valid_q <= wait_any_next | (|done_next);
    end
  end

  logic turn_clk;

  // open during reset, since a simulator applies an asynchronous reset only on an edge
  sga_clock_gate u_turn_gate (
    .clk     (clk),
    .en      (wait_any_q | ~rst_n),
    .test_en (test_mode),
    .gclk    (turn_clk)
  );

  always_ff @(posedge turn_clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_mask_q <= '1;
    end else begin
      turn_mask_q <= pick_above;
    end
  end

  logic window_go;

  assign window_go = pick_valid_q;

  // fields of the chosen slot
  logic [1:0]                pick_cluster;
  logic [CMD_TAG_BITS-1:0]   pick_tag;
  logic                      pick_chain_end;
  logic [4:0]                pick_len;
  logic [4:0]                pick_rotate;
  logic [CHANNELS-1:0][63:0] pick_store;

  // The one-hot pick selects the slot as a flat and-or, which is far smaller
  // than a mux tree on the slot number across 256 bits.
  always_comb begin
    pick_cluster = '0;
    pick_tag = '0;
    pick_chain_end = 1'b0;
    pick_len = '0;
    pick_rotate = '0;
    pick_store = '0;
    for (int s = 0; s < WINDOW_SLOTS; s++) begin
      pick_cluster = pick_cluster | ({2{pick_q[s]}} & slot_cluster[s]);
      pick_tag = pick_tag | ({CMD_TAG_BITS{pick_q[s]}} & slot_tag[s]);
      pick_chain_end = pick_chain_end | (pick_q[s] & slot_chain_end[s]);
      pick_len = pick_len | ({5{pick_q[s]}} & slot_len[s]);
      pick_rotate = pick_rotate | ({5{pick_q[s]}} & {slot_base[s], slot_offset[s]});
      pick_store = pick_store | ({256{pick_q[s]}} & slot_store[s]);
    end
  end

  // rotation into push order
  // The store holds the window's bytes at their addresses modulo 32, so push
  // byte i is store byte (i + 8 * base + offset) mod 32.
  logic [4:0][255:0] rotate_stage;
  logic [31:0]       byte_keep;
  logic [31:0]       keep_turned;
  logic [31:0]       keep_straight;
  logic [255:0]      window_data;

  assign rotate_stage[0] = pick_store;

  for (genvar k = 0; k < 4; k++) begin : g_rotate
    assign rotate_stage[k+1] = pick_rotate[k] ? {rotate_stage[k][8*(2**k)-1:0], rotate_stage[k][255:8*(2**k)]} : rotate_stage[k];
  end

  // the last step, a turn by 16 bytes, also clears the bytes past the length
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      byte_keep[i] = window_go & (5'(i) <= pick_len);
      keep_turned[i] = byte_keep[i] & pick_rotate[4];
      keep_straight[i] = byte_keep[i] & ~pick_rotate[4];
      window_data[8*i +: 8] = ({8{keep_turned[i]}} & rotate_stage[4][8*((i+16)%32) +: 8]) |
                              ({8{keep_straight[i]}} & rotate_stage[4][8*i +: 8]);
    end
  end

  // acknowledgement hold
  // ack_ready comes from a register so that the splitter sees it early. An
  // acknowledgement that meets a window is held here and goes out first.
  logic                    ack_held_q;
  logic [1:0]              held_cluster_q;
  logic [CMD_TAG_BITS-1:0] held_tag_q;
  logic [2:0]              held_op_q;
  logic [1:0]              held_status_q;
  logic [15:0]             held_data_q;
  logic                    ack_take;
  logic                    ack_go;
  logic                    hold_clk;

  assign ack_ready = ~ack_held_q;
  assign ack_take = ack_valid & ~ack_held_q;
  assign ack_go = ~window_go & (ack_held_q | ack_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_held_q <= 1'b0;
    end else begin
      ack_held_q <= (ack_held_q | ack_take) & window_go;
    end
  end

  sga_clock_gate u_hold_gate (
    .clk     (clk),
    .en      (ack_take),
    .test_en (test_mode),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held_cluster_q <= ack_cluster;
    held_tag_q <= ack_tag;
    held_op_q <= ack_op;
    held_status_q <= ack_status;
    held_data_q <= ack_data;
  end

  logic [1:0]              out_ack_cluster;
  logic [CMD_TAG_BITS-1:0] out_ack_tag;
  logic [2:0]              out_ack_op;
  logic [1:0]              out_ack_status;
  logic [15:0]             out_ack_data;

  always_comb begin
    if (!ack_go) begin
      out_ack_cluster = '0;
      out_ack_tag = '0;
      out_ack_op = '0;
      out_ack_status = '0;
      out_ack_data = '0;
    end else if (ack_held_q) begin
      out_ack_cluster = held_cluster_q;
      out_ack_tag = held_tag_q;
      out_ack_op = held_op_q;
      out_ack_status = held_status_q;
      out_ack_data = held_data_q;
    end else begin
      out_ack_cluster = ack_cluster;
      out_ack_tag = ack_tag;
      out_ack_op = ack_op;
      out_ack_status = ack_status;
      out_ack_data = ack_data;
    end
  end

  // push output register
  // The window fields are forced to zero when no slot is chosen, so they merge
  // with the acknowledgement by OR. push_op of a window is OP_READ, which is zero.
  logic                    push_valid_q;
  logic [1:0]              push_cluster_q;
  logic [CMD_TAG_BITS-1:0] push_tag_q;
  logic [2:0]              push_op_q;
  logic [1:0]              push_status_q;
  logic [255:0]            push_data_q;
  logic                    free_valid_q;
  logic [SLOT_BITS-1:0]    free_slot_q;
  logic [SLOT_BITS-1:0]    pick_slot;

  // freed slot number, encoded after the pick register, off the completion path
  always_comb begin
    pick_slot = '0;
    for (int s = 0; s < WINDOW_SLOTS; s++) begin
      pick_slot = pick_slot | ({SLOT_BITS{pick_q[s]}} & SLOT_BITS'(s));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_valid_q <= 1'b0;
      push_cluster_q <= '0;
      push_tag_q <= '0;
      push_op_q <= '0;
      push_status_q <= '0;
      free_valid_q <= 1'b0;
      free_slot_q <= '0;
    end else begin
      push_valid_q <= window_go | ack_go;
      push_cluster_q <= ({2{window_go}} & pick_cluster) | out_ack_cluster;
      push_tag_q <= ({CMD_TAG_BITS{window_go}} & pick_tag) | out_ack_tag;
      push_op_q <= OP_READ | out_ack_op;
      push_status_q <= ((window_go & pick_chain_end) ? STATUS_CHAIN_END : STATUS_GOOD) | out_ack_status;
      free_valid_q <= window_go;
      free_slot_q <= pick_slot;
    end
  end

  always_ff @(posedge clk) begin
    push_data_q <= window_data | {240'd0, out_ack_data};
  end

  assign push_valid = push_valid_q;
  assign push_cluster = push_cluster_q;
  assign push_tag = push_tag_q;
  assign push_op = push_op_q;
  assign push_status = push_status_q;
  assign push_data = push_data_q;
  assign win_free_valid = free_valid_q;
  assign win_free_slot = free_slot_q;

  // pull data and write slots
  logic pull_pending;

  sga_pull_align u_pull_align (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .pull_rsp_valid   (pull_rsp_valid),
    .pull_rsp_cluster (pull_rsp_cluster),
    .pull_rsp_data    (pull_rsp_data),
    .wr_setup_valid   (wr_setup_valid),
    .wr_setup_cluster (wr_setup_cluster),
    .wr_setup_offset  (wr_setup_offset),
    .wr_setup_len     (wr_setup_len),
    .wr_loaded        (wr_loaded),
    .wslot_data       (wslot_data),
    .wslot_offset     (wslot_offset),
    .wslot_len        (wslot_len),
    .wslot_grant      (wslot_grant),
    .pending          (pull_pending)
  );

  assign idle = ~|busy & ~ack_held_q & ~pull_pending;

  // return and arbitration checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int ch = 0; ch < CHANNELS; ch++) begin
        assert ((arrive_slot[ch] & (arrive_slot[ch] - 1'b1)) == '0);
      end
      assert ((pick_q & (pick_q - 1'b1)) == '0);
      assert (pick_valid_q == (pick_q != '0));
      assert (wait_any_q == (waiting_q != '0));
      assert ((pick_q & ~(waiting_q | done_q)) == '0);
      assert ((waiting_q & done_q) == '0);
      assert (!(win_void_valid && win_alloc_valid && (win_void_slot == win_alloc_slot)));
      if (win_alloc_valid) begin
        assert ((win_alloc_words >= 3'd1) && (win_alloc_words <= 3'd5));
        assert (({3'b000, win_alloc_offset[2:0]} + {1'b0, win_alloc_len}) >> 3 == 6'(win_alloc_words - 3'd1));
      end
      if (win_void_valid) begin
        assert ((win_void_words != 3'd0) && ({3'b000, win_void_words} <= (({3'b000, slot_offset[win_void_slot]} + {1'b0, slot_len[win_void_slot]}) >> 3)));
      end
    end
  end

endmodule
