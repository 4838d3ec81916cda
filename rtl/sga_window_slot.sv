module sga_window_slot
  import sga_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,

  input  logic                      alloc,
  input  logic [1:0]                alloc_cluster,
  input  logic [CMD_TAG_BITS-1:0]   alloc_tag,
  input  logic [2:0]                alloc_offset,
  input  logic [4:0]                alloc_len,
  input  logic [2:0]                alloc_words,

  input  logic                      void_hit,
  input  logic [2:0]                void_count,

  input  logic [CHANNELS-1:0]       hit,
  input  logic [CHANNELS-1:0][4:0]  ret_word,
  input  logic [CHANNELS-1:0][1:0]  ret_ring,
  input  logic [CHANNELS-1:0][63:0] ret_data,

  input  logic                      pick,

  output logic                      busy,
  output logic                      waiting,
  output logic                      done,
  output logic [1:0]                cluster,
  output logic [CMD_TAG_BITS-1:0]   tag,
  output logic [2:0]                offset,
  output logic [1:0]                ring,
  output logic [4:0]                last,
  output logic                      chain_end,
  output logic [CHANNELS-1:0][63:0] words
);

  logic       busy_q;
  logic       waiting_q;
  logic [4:0] expect_q;
  logic [1:0] cluster_q;
  logic [CMD_TAG_BITS-1:0] tag_q;
  logic [2:0] offset_q;
  logic [4:0] last_q;
  logic       chain_end_q;
  logic [1:0] ring_q;

  // arrivals
  logic       any_hit;
  logic [4:0] arrived;
  logic [4:0] remain;
  logic [1:0] ring_now;

  always_comb begin
    arrived = '0;
    ring_now = '0;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      arrived = arrived | ({5{hit[ch]}} & ret_word[ch]);
      ring_now = ring_now | ({2{hit[ch]}} & ret_ring[ch]);
    end
  end

  assign any_hit = |hit;
  assign remain = expect_q & ~arrived;
  assign done = any_hit & ~|remain;

  // void of next-cell words
  logic [2:0] end_word;
  logic [2:0] kept_words;
  logic [5:0] kept_end;
  logic [5:0] kept_last;
  logic [4:0] kept_mask;
  logic [4:0] void_last;

  assign end_word = 3'(({3'b000, offset_q} + {1'b0, last_q}) >> 3);
  assign kept_words = end_word + 3'd1 - void_count;
  assign kept_end = {kept_words, 3'b000} - 6'd1;
  assign kept_last = kept_end - {3'b000, offset_q};

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      kept_mask[k] = (3'(k) < kept_words);
    end
    if (kept_last < {1'b0, last_q}) begin
      void_last = kept_last[4:0];
    end else begin
      void_last = last_q;
    end
  end

  // expected words, a countdown vector cleared by arrivals
  logic [4:0] alloc_mask;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      alloc_mask[k] = (3'(k) < alloc_words);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      waiting_q <= 1'b0;
      expect_q <= '0;
    end else begin
      busy_q <= alloc | (busy_q & ~pick);
      waiting_q <= (waiting_q | done) & ~pick;
      if (alloc) begin
        expect_q <= alloc_mask;
      end else if (void_hit) begin
        expect_q <= remain & kept_mask;
      end else begin
        expect_q <= remain;
      end
    end
  end

  // window fields
  logic alloc_clk;
  logic length_clk;
  logic ring_clk;

  sga_clock_gate u_alloc_gate (
    .clk     (clk),
    .en      (alloc),
    .test_en (test_mode),
    .gclk    (alloc_clk)
  );

  sga_clock_gate u_length_gate (
    .clk     (clk),
    .en      (alloc | void_hit),
    .test_en (test_mode),
    .gclk    (length_clk)
  );

  sga_clock_gate u_ring_gate (
    .clk     (clk),
    .en      (any_hit),
    .test_en (test_mode),
    .gclk    (ring_clk)
  );

  always_ff @(posedge alloc_clk) begin
    cluster_q <= alloc_cluster;
    tag_q <= alloc_tag;
    offset_q <= alloc_offset;
  end

  always_ff @(posedge length_clk) begin
    if (alloc) begin
      last_q <= alloc_len;
      chain_end_q <= 1'b0;
    end else begin
      last_q <= void_last;
      chain_end_q <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_q <= ring_now;
  end

  // word store, one byte lane per gate
  // Word 4 shares the store of word 0 (same channel): word 0 fills the lanes
  // from the offset up, word 4 the lanes below it, so neither order overwrites.
  logic [7:0] low_lane;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      low_lane[lane] = (3'(lane) < offset_q);
    end
  end

  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_channel
    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      logic lane_write;
      logic lane_clk;
      logic [7:0] lane_q;

      always_comb begin
        if (ret_word[ch][4]) begin
          lane_write = hit[ch] & low_lane[lane];
        end else if (ret_word[ch][0]) begin
          lane_write = hit[ch] & ~low_lane[lane];
        end else begin
          lane_write = hit[ch];
        end
      end

      sga_clock_gate u_lane_gate (
        .clk     (clk),
        .en      (lane_write),
        .test_en (test_mode),
        .gclk    (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        lane_q <= ret_data[ch][8*lane +: 8];
      end

      assign words[ch][8*lane +: 8] = lane_q;
    end
  end

  // outputs
  assign busy = busy_q;
  assign waiting = waiting_q;
  assign cluster = cluster_q;
  assign tag = tag_q;
  assign offset = offset_q;
  assign last = last_q;
  assign chain_end = chain_end_q;

  always_comb begin
    if (any_hit) begin
      ring = ring_now;
    end else begin
      ring = ring_q;
    end
  end

  // slot checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (alloc) begin
        assert (!busy_q);
        assert ((alloc_words >= 3'd1) && (alloc_words <= 3'd5));
        assert (({3'b000, alloc_offset} + {1'b0, alloc_len}) >> 3 == 6'(alloc_words - 3'd1));
      end
      if (void_hit) begin
        assert (busy_q && !alloc);
        assert (!chain_end_q);
        assert ((void_count != 3'd0) && (void_count < end_word + 3'd1));
        assert (expect_q == alloc_mask_of_end(end_word));
      end
      if (any_hit) begin
        assert (busy_q && !waiting_q && !alloc);
        assert ((arrived & ~expect_q) == 5'd0);
      end
      if (pick) begin
        assert (waiting_q || done);
      end
      for (int ch = 0; ch < CHANNELS; ch++) begin
        if (hit[ch]) begin
          assert (ret_ring[ch] == ring_now);
          assert ((ret_word[ch] != 5'd0) && ((ret_word[ch] & (ret_word[ch] - 5'd1)) == 5'd0));
        end
        for (int other = 0; other < ch; other++) begin
          if (hit[ch] && hit[other]) begin
            assert ((ret_word[ch] & ret_word[other]) == 5'd0);
          end
        end
      end
    end
  end

  function automatic logic [4:0] alloc_mask_of_end(input logic [2:0] final_word);
    logic [4:0] mask;
    for (int k = 0; k < 5; k++) begin
      mask[k] = (3'(k) <= final_word);
    end
    return mask;
  endfunction

endmodule
