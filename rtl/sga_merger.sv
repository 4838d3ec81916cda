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

  // arrival alignment, per channel
  // The slot hit by the channel gives the lane rotation and the byte masks set
  // at allocation. Push byte 8g+j takes lane (j + offset) mod 8 of word g, or of
  // word g+1 when that lane wraps, and only bytes up to the length are kept.
  logic [WINDOW_SLOTS-1:0][7:0]  slot_lane_select;
  logic [WINDOW_SLOTS-1:0][7:0]  slot_high_lane;
  logic [WINDOW_SLOTS-1:0][31:0] slot_length_mask;
  logic [CHANNELS-1:0][7:0]      lane_select;
  logic [CHANNELS-1:0][7:0]      high_lane;
  logic [CHANNELS-1:0][31:0]     length_mask;
  logic [CHANNELS-1:0][63:0]     rotated;
  logic [CHANNELS-1:0][31:0]     byte_valid;
  logic [CHANNELS-1:0][255:0]    aligned;

  always_comb begin
    for (int ch = 0; ch < CHANNELS; ch++) begin
      lane_select[ch] = '0;
      high_lane[ch] = '0;
      length_mask[ch] = '0;
      for (int s = 0; s < WINDOW_SLOTS; s++) begin
        lane_select[ch] = lane_select[ch] | ({8{ret_slot[ch][s]}} & slot_lane_select[s]);
        high_lane[ch] = high_lane[ch] | ({8{ret_slot[ch][s]}} & slot_high_lane[s]);
        length_mask[ch] = length_mask[ch] | ({32{ret_slot[ch][s]}} & slot_length_mask[s]);
      end
    end
  end

  always_comb begin
    for (int ch = 0; ch < CHANNELS; ch++) begin
      for (int j = 0; j < 8; j++) begin
        rotated[ch][8*j +: 8] = '0;
        for (int shift = 0; shift < 8; shift++) begin
          rotated[ch][8*j +: 8] = rotated[ch][8*j +: 8] | ({8{lane_select[ch][shift]}} & ret_data[ch][8*((j + shift) % 8) +: 8]);
        end
      end
      for (int g = 0; g < 4; g++) begin
        for (int j = 0; j < 8; j++) begin
          if (high_lane[ch][j]) begin
            byte_valid[ch][8*g + j] = ret_word[ch][g+1] & length_mask[ch][8*g + j];
          end else begin
            byte_valid[ch][8*g + j] = ret_word[ch][g] & length_mask[ch][8*g + j];
          end
          aligned[ch][64*g + 8*j +: 8] = {8{byte_valid[ch][8*g + j]}} & rotated[ch][8*j +: 8];
        end
      end
    end
  end

  // window slots
  logic [WINDOW_SLOTS-1:0]                   busy;
  logic [WINDOW_SLOTS-1:0]                   waiting;
  logic [WINDOW_SLOTS-1:0]                   done;
  logic [WINDOW_SLOTS-1:0]                   pick;
  logic [WINDOW_SLOTS-1:0][1:0]              slot_cluster;
  logic [WINDOW_SLOTS-1:0][CMD_TAG_BITS-1:0] slot_tag;
  logic [WINDOW_SLOTS-1:0]                   slot_chain_end;
  logic [WINDOW_SLOTS-1:0][255:0]            slot_store;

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
      .aligned       (aligned),
      .byte_valid    (byte_valid),
      .pick          (pick[s]),
      .busy          (busy[s]),
      .waiting       (waiting[s]),
      .done          (done[s]),
      .cluster       (slot_cluster[s]),
      .tag           (slot_tag[s]),
      .chain_end     (slot_chain_end[s]),
      .lane_select   (slot_lane_select[s]),
      .high_lane     (slot_high_lane[s]),
      .length_mask   (slot_length_mask[s]),
      .store         (slot_store[s])
    );
  end

  // push arbitration
  // A window that completed earlier and is still waiting goes first. Among
  // waiting windows a rotating mask takes turns, among new ones the lowest slot.
  logic                    wait_any_q;
  logic                    window_go;
  logic [WINDOW_SLOTS-1:0] wait_masked;
  logic [WINDOW_SLOTS-1:0] wait_pick;
  logic [WINDOW_SLOTS-1:0] done_below;
  logic [WINDOW_SLOTS-1:0] new_pick;
  logic [WINDOW_SLOTS-1:0] turn_mask_q;
  logic [WINDOW_SLOTS-1:0] turn_mask_d;
  logic [WINDOW_SLOTS-1:0] waiting_d;

  assign wait_masked = waiting & turn_mask_q;

  always_comb begin
    logic masked_seen;
    logic wait_seen;
    logic pick_seen;
    masked_seen = 1'b0;
    wait_seen = 1'b0;
    for (int s = 0; s < WINDOW_SLOTS; s++) begin
      if (|wait_masked) begin
        wait_pick[s] = wait_masked[s] & ~masked_seen;
      end else begin
        wait_pick[s] = waiting[s] & ~wait_seen;
      end
      masked_seen = masked_seen | wait_masked[s];
      wait_seen = wait_seen | waiting[s];
    end
    pick_seen = 1'b0;
    for (int s = 0; s < WINDOW_SLOTS; s++) begin
      turn_mask_d[s] = pick_seen;
      pick_seen = pick_seen | wait_pick[s];
    end
  end

  always_comb begin
    for (int s = 0; s < WINDOW_SLOTS; s++) begin
      done_below[s] = 1'b0;
      for (int lower = 0; lower < s; lower++) begin
        done_below[s] = done_below[s] | done[lower];
      end
    end
  end

  assign new_pick = done & ~done_below & {WINDOW_SLOTS{~wait_any_q}};
  assign pick = wait_pick | new_pick;
  assign window_go = wait_any_q | (|done);
  assign waiting_d = (waiting | done) & ~pick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_any_q <= 1'b0;
    end else begin
      wait_any_q <= |waiting_d;
    end
  end

  logic turn_clk;

  sga_clock_gate u_turn_gate (
    .clk     (clk),
    .en      (wait_any_q),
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
  logic                    pick_chain_end;
  logic [SLOT_BITS-1:0]    pick_slot;
  logic [255:0]            pick_store;

  always_comb begin
    pick_cluster = '0;
    pick_tag = '0;
    pick_chain_end = 1'b0;
    pick_slot = '0;
    pick_store = '0;
    for (int s = 0; s < WINDOW_SLOTS; s++) begin
      pick_cluster = pick_cluster | ({2{pick[s]}} & slot_cluster[s]);
      pick_tag = pick_tag | ({CMD_TAG_BITS{pick[s]}} & slot_tag[s]);
      pick_chain_end = pick_chain_end | (pick[s] & slot_chain_end[s]);
      pick_slot = pick_slot | ({SLOT_BITS{pick[s]}} & SLOT_BITS'(s));
      pick_store = pick_store | ({256{pick[s]}} & slot_store[s]);
    end
  end

  // words arriving for the chosen slot join its store
  logic [CHANNELS-1:0] bypass;
  logic [255:0]        window_data;

  always_comb begin
    window_data = pick_store;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      bypass[ch] = |(ret_slot[ch] & new_pick);
      window_data = window_data | ({256{bypass[ch]}} & aligned[ch]);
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
      assert (wait_any_q == (waiting != '0));
      assert (!(win_void_valid && win_alloc_valid && (win_void_slot == win_alloc_slot)));
    end
  end

endmodule
