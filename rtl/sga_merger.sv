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
  input  logic [2:0]                            win_alloc_offset,
  input  logic [4:0]                            win_alloc_len,
  input  logic [2:0]                            win_alloc_words,

  input  logic                                  win_void_valid,
  input  logic [$clog2(WINDOW_SLOTS)-1:0]       win_void_slot,
  input  logic [2:0]                            win_void_count,

  output logic                                  win_free_valid,
  output logic [$clog2(WINDOW_SLOTS)-1:0]       win_free_slot,

  input  logic [CHANNELS-1:0]                   ret_valid,
  input  logic [CHANNELS-1:0][WINDOW_SLOTS-1:0] ret_slot,
  input  logic [CHANNELS-1:0][4:0]              ret_word,
  input  logic [CHANNELS-1:0][63:0]             ret_data,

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
  output logic [CLUSTERS-1:0][4:0][63:0]        wslot_data,
  output logic [CLUSTERS-1:0][4:0][7:0]         wslot_be,
  input  logic [CLUSTERS-1:0][2:0]              wslot_grant,

  output logic                                  idle
);

  localparam int SLOT_BITS = $clog2(WINDOW_SLOTS);

  // channel of word 0, as each arriving word implies it
  logic [CHANNELS-1:0][1:0] ret_ring;

  always_comb begin
    for (int ch = 0; ch < CHANNELS; ch++) begin
      ret_ring[ch] = '0;
      for (int k = 0; k < 5; k++) begin
        if (ret_word[ch][k]) begin
          ret_ring[ch] = 2'(ch - k);
        end
      end
    end
  end

  // window slots
  logic [WINDOW_SLOTS-1:0]                       busy;
  logic [WINDOW_SLOTS-1:0]                       waiting;
  logic [WINDOW_SLOTS-1:0]                       done;
  logic [WINDOW_SLOTS-1:0]                       pick;
  logic [WINDOW_SLOTS-1:0][1:0]                  slot_cluster;
  logic [WINDOW_SLOTS-1:0][CMD_TAG_BITS-1:0]     slot_tag;
  logic [WINDOW_SLOTS-1:0][2:0]                  slot_offset;
  logic [WINDOW_SLOTS-1:0][1:0]                  slot_ring;
  logic [WINDOW_SLOTS-1:0][4:0]                  slot_last;
  logic [WINDOW_SLOTS-1:0]                       slot_chain_end;
  logic [WINDOW_SLOTS-1:0][CHANNELS-1:0][63:0]   slot_words;

  for (genvar s = 0; s < WINDOW_SLOTS; s++) begin : g_slot
    logic [CHANNELS-1:0] hit;

    always_comb begin
      for (int ch = 0; ch < CHANNELS; ch++) begin
        hit[ch] = ret_slot[ch][s];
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
      .alloc_words   (win_alloc_words),
      .void_hit      (win_void_valid && (win_void_slot == SLOT_BITS'(s))),
      .void_count    (win_void_count),
      .hit           (hit),
      .ret_word      (ret_word),
      .ret_ring      (ret_ring),
      .ret_data      (ret_data),
      .pick          (pick[s]),
      .busy          (busy[s]),
      .waiting       (waiting[s]),
      .done          (done[s]),
      .cluster       (slot_cluster[s]),
      .tag           (slot_tag[s]),
      .offset        (slot_offset[s]),
      .ring          (slot_ring[s]),
      .last          (slot_last[s]),
      .chain_end     (slot_chain_end[s]),
      .words         (slot_words[s])
    );
  end

  // push arbitration
  // A window that completed earlier and is still waiting goes first. Among
  // waiting windows a rotating mask takes turns, among new ones the lowest slot.
  logic                    wait_any;
  logic                    window_go;
  logic [WINDOW_SLOTS-1:0] wait_masked;
  logic [WINDOW_SLOTS-1:0] wait_pick;
  logic [WINDOW_SLOTS-1:0] new_pick;
  logic [WINDOW_SLOTS-1:0] turn_mask_q;
  logic [WINDOW_SLOTS-1:0] turn_mask_d;

  assign wait_any = |waiting;
  assign wait_masked = waiting & turn_mask_q;

  always_comb begin
    logic masked_seen;
    logic wait_seen;
    logic done_seen;
    logic pick_seen;
    masked_seen = 1'b0;
    wait_seen = 1'b0;
    done_seen = 1'b0;
    for (int s = 0; s < WINDOW_SLOTS; s++) begin
      if (|wait_masked) begin
        wait_pick[s] = wait_masked[s] & ~masked_seen;
      end else begin
        wait_pick[s] = waiting[s] & ~wait_seen;
      end
      new_pick[s] = done[s] & ~done_seen;
      masked_seen = masked_seen | wait_masked[s];
      wait_seen = wait_seen | waiting[s];
      done_seen = done_seen | done[s];
    end
    pick_seen = 1'b0;
    for (int s = 0; s < WINDOW_SLOTS; s++) begin
      turn_mask_d[s] = pick_seen;
      pick_seen = pick_seen | wait_pick[s];
    end
  end

  assign pick = wait_any ? wait_pick : new_pick;
  assign window_go = wait_any | (|done);

  logic turn_clk;

  sga_clock_gate u_turn_gate (
    .clk     (clk),
    .en      (wait_any),
    .test_en (test_mode),
    .gclk    (turn_clk)
  );

  always_ff @(posedge turn_clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_mask_q <= '1;
    end else begin
      turn_mask_q <= turn_mask_d;
    end
  end

  // fields of the chosen slot
  logic [1:0]              pick_cluster;
  logic [CMD_TAG_BITS-1:0] pick_tag;
  logic [2:0]              pick_offset;
  logic [1:0]              pick_ring;
  logic [4:0]              pick_last;
  logic                    pick_chain_end;
  logic [SLOT_BITS-1:0]    pick_slot;
  logic [CHANNELS-1:0][63:0] pick_words;

  always_comb begin
    pick_cluster = '0;
    pick_tag = '0;
    pick_offset = '0;
    pick_ring = '0;
    pick_last = '0;
    pick_chain_end = 1'b0;
    pick_slot = '0;
    pick_words = '0;
    for (int s = 0; s < WINDOW_SLOTS; s++) begin
      pick_cluster = pick_cluster | ({2{pick[s]}} & slot_cluster[s]);
      pick_tag = pick_tag | ({CMD_TAG_BITS{pick[s]}} & slot_tag[s]);
      pick_offset = pick_offset | ({3{pick[s]}} & slot_offset[s]);
      pick_ring = pick_ring | ({2{pick[s]}} & slot_ring[s]);
      pick_last = pick_last | ({5{pick[s]}} & slot_last[s]);
      pick_chain_end = pick_chain_end | (pick[s] & slot_chain_end[s]);
      pick_slot = pick_slot | ({SLOT_BITS{pick[s]}} & SLOT_BITS'(s));
      pick_words = pick_words | ({CHANNELS*64{pick[s]}} & slot_words[s]);
    end
  end

  // words arriving in this cycle for the chosen slot bypass the store
  logic [CHANNELS-1:0][2:0] ret_offset;
  logic [CHANNELS-1:0]      bypass;
  logic [CHANNELS-1:0][7:0] bypass_lane;
  logic [255:0]             ring_data;

  always_comb begin
    for (int ch = 0; ch < CHANNELS; ch++) begin
      ret_offset[ch] = '0;
      bypass[ch] = 1'b0;
      for (int s = 0; s < WINDOW_SLOTS; s++) begin
        ret_offset[ch] = ret_offset[ch] | ({3{ret_slot[ch][s]}} & slot_offset[s]);
        bypass[ch] = bypass[ch] | (ret_slot[ch][s] & pick[s]);
      end
      for (int lane = 0; lane < 8; lane++) begin
        if (ret_word[ch][4]) begin
          bypass_lane[ch][lane] = bypass[ch] & (3'(lane) < ret_offset[ch]);
        end else if (ret_word[ch][0]) begin
          bypass_lane[ch][lane] = bypass[ch] & (3'(lane) >= ret_offset[ch]);
        end else begin
          bypass_lane[ch][lane] = bypass[ch];
        end
        if (bypass_lane[ch][lane]) begin
          ring_data[64*ch + 8*lane +: 8] = ret_data[ch][8*lane +: 8];
        end else begin
          ring_data[64*ch + 8*lane +: 8] = pick_words[ch][8*lane +: 8];
        end
      end
    end
  end

  // rotation by channel of word 0 and offset, then length mask
  // The store holds the window's words by channel, which for word k is
  // (ring + k) mod 4, so one 32-byte rotation by {ring, offset} puts window
  // byte i at push byte i. Word 4 sits in the lanes of word 0 below the offset.
  logic [4:0]        rotate;
  logic [5:0][255:0] rotate_stage;
  logic [255:0]      window_data;

  assign rotate = {pick_ring, pick_offset};
  assign rotate_stage[0] = ring_data;

  for (genvar b = 0; b < 5; b++) begin : g_rotate
    always_comb begin
      for (int i = 0; i < 32; i++) begin
        if (rotate[b]) begin
          rotate_stage[b+1][8*i +: 8] = rotate_stage[b][8*((i + (1 << b)) % 32) +: 8];
        end else begin
          rotate_stage[b+1][8*i +: 8] = rotate_stage[b][8*i +: 8];
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      if (5'(i) <= pick_last) begin
        window_data[8*i +: 8] = rotate_stage[5][8*i +: 8];
      end else begin
        window_data[8*i +: 8] = 8'd0;
      end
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
  // The window fields are zero when no slot is chosen, so they merge with the
  // acknowledgement by OR. push_op of a window is OP_READ, which is zero.
  logic                    push_valid_q;
  logic [1:0]              push_cluster_q;
  logic [CMD_TAG_BITS-1:0] push_tag_q;
  logic [2:0]              push_op_q;
  logic [1:0]              push_status_q;
  logic [255:0]            push_data_q;
  logic                    free_valid_q;
  logic [SLOT_BITS-1:0]    free_slot_q;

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
      push_cluster_q <= pick_cluster | out_ack_cluster;
      push_tag_q <= pick_tag | out_ack_tag;
      push_op_q <= OP_READ | out_ack_op;
      push_status_q <= (pick_chain_end ? STATUS_CHAIN_END : STATUS_GOOD) | out_ack_status;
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
    .wslot_be         (wslot_be),
    .wslot_grant      (wslot_grant),
    .pending          (pull_pending)
  );

  assign idle = ~|busy & ~ack_held_q & ~pull_pending;

  // return and arbitration checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int ch = 0; ch < CHANNELS; ch++) begin
        assert (ret_valid[ch] ? ((ret_slot[ch] != '0) && ((ret_slot[ch] & (ret_slot[ch] - 1'b1)) == '0)) : (ret_slot[ch] == '0));
      end
      assert ((pick & (pick - 1'b1)) == '0);
      assert (window_go == (pick != '0));
      assert (!(win_void_valid && win_alloc_valid && (win_void_slot == win_alloc_slot)));
    end
  end

endmodule
