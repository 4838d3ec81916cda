module sga_window_slot
  import sga_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,

  input  logic                       alloc,
  input  logic [1:0]                 alloc_cluster,
  input  logic [CMD_TAG_BITS-1:0]    alloc_tag,
  input  logic [2:0]                 alloc_offset,
  input  logic [4:0]                 alloc_len,
  input  logic [2:0]                 alloc_words,

  input  logic                       void_hit,
  input  logic [2:0]                 void_count,
  input  logic [4:0]                 void_len,

  input  logic [CHANNELS-1:0]        hit,
  input  logic [CHANNELS-1:0][4:0]   arrive_word,
  input  logic [CHANNELS-1:0][1:0]   arrive_base,
  input  logic [CHANNELS-1:0][63:0]  arrive_data,

  input  logic                       pick,

  output logic                       busy,
  output logic                       done_next,
  output logic [1:0]                 cluster,
  output logic [CMD_TAG_BITS-1:0]    tag,
  output logic                       chain_end,
  output logic [2:0]                 offset,
  output logic [4:0]                 len,
  output logic [1:0]                 base,
  output logic [1:0]                 base_next,
  output logic [CHANNELS-1:0][63:0]  store
);

  logic       busy_q;
  logic [4:0] expect_q;
  logic [3:0] need_q;

  // expected words, cleared by arrivals
  // A void comes before any word of the window, while the vector still holds
  // one bit per word from word 0 up, so a shift drops the last words.
  logic [4:0] arrived;
  logic [4:0] alloc_mask;
  logic [4:0] kept;
  logic [4:0] remain;
  logic [4:0] expect_d;
  logic [2:0] expect_count;
  logic [3:0] need_d;

  always_comb begin
    arrived = '0;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      arrived = arrived | ({5{hit[ch]}} & arrive_word[ch]);
    end
    for (int k = 0; k < 5; k++) begin
      alloc_mask[k] = (3'(k) < alloc_words);
    end
  end

  assign kept = void_hit ? (expect_q >> void_count) : expect_q;
  assign remain = kept & ~arrived;

  always_comb begin
    expect_d = alloc ? alloc_mask : remain;
    expect_count = '0;
    for (int k = 0; k < 5; k++) begin
      expect_count = expect_count + 3'(expect_d[k]);
    end
    for (int n = 1; n <= 4; n++) begin
      need_d[n-1] = (expect_count == 3'(n));
    end
  end

  // completion
  // Channels that hit the slot bring different expected words, so the last
  // words enter the store at this edge when the number of hits equals the
  // words still expected. need_q holds that number one-hot (1 to 4), so the
  // term needs no word compare. No word arrives in the cycle of an allocation
  // or a void.
  logic [1:0] hit_pair;
  logic [1:0] hit_both;
  logic       hits_one;
  logic       hits_two;
  logic       hits_three;
  logic       hits_four;

  assign hit_pair[0] = hit[0] | hit[1];
  assign hit_pair[1] = hit[2] | hit[3];
  assign hit_both[0] = hit[0] & hit[1];
  assign hit_both[1] = hit[2] & hit[3];
  assign hits_one = hit_pair[0] | hit_pair[1];
  assign hits_two = hit_both[0] | hit_both[1] | (hit_pair[0] & hit_pair[1]);
  assign hits_three = (hit_both[0] & hit_pair[1]) | (hit_both[1] & hit_pair[0]);
  assign hits_four = hit_both[0] & hit_both[1];

  assign done_next = (need_q[0] & hits_one) | (need_q[1] & hits_two) | (need_q[2] & hits_three) | (need_q[3] & hits_four);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      expect_q <= '0;
      need_q <= '0;
    end else begin
      busy_q <= alloc | (busy_q & ~pick);
      expect_q <= expect_d;
      need_q <= need_d;
    end
  end

  // window fields, set at allocation
  logic                    alloc_clk;
  logic                    void_clk;
  logic                    base_clk;
  logic [1:0]              cluster_q;
  logic [CMD_TAG_BITS-1:0] tag_q;
  logic [2:0]              offset_q;
  logic                    chain_end_q;
  logic [4:0]              len_q;
  logic [1:0]              base_q;
  logic [1:0]              base_d;

  sga_clock_gate u_alloc_gate (
    .clk     (clk),
    .en      (alloc),
    .test_en (test_mode),
    .gclk    (alloc_clk)
  );

  always_ff @(posedge alloc_clk) begin
    cluster_q <= alloc_cluster;
    tag_q <= alloc_tag;
    offset_q <= alloc_offset;
  end

  // a void shortens the length to the last byte of the first cell
  sga_clock_gate u_void_gate (
    .clk     (clk),
    .en      (alloc | void_hit),
    .test_en (test_mode),
    .gclk    (void_clk)
  );

  always_ff @(posedge void_clk) begin
    chain_end_q <= ~alloc;
    len_q <= alloc ? alloc_len : void_len;
  end

  // channel of window word 0, from any arriving word
  always_comb begin
    base_d = '0;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      base_d = base_d | ({2{hit[ch]}} & arrive_base[ch]);
    end
  end

  sga_clock_gate u_base_gate (
    .clk     (clk),
    .en      (hit != '0),
    .test_en (test_mode),
    .gclk    (base_clk)
  );

  always_ff @(posedge base_clk) begin
    base_q <= base_d;
  end

  // window store, one word per channel in memory lanes, one gate per byte
  // The channel of word 0 also brings word 4. Word 0 fills the lanes from the
  // offset up and word 4 the lanes below it, so neither overwrites the other.
  // Bytes outside the window are left as they are and masked at the push.
  logic [7:0] low_lane;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      low_lane[j] = (3'(j) < offset_q);
    end
  end

  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_channel
    logic high_write;
    logic low_write;

    assign high_write = hit[ch] & ~arrive_word[ch][4];
    assign low_write = hit[ch] & ~arrive_word[ch][0];

    for (genvar j = 0; j < 8; j++) begin : g_lane
      logic       lane_clk;
      logic [7:0] lane_q;

      sga_clock_gate u_lane_gate (
        .clk     (clk),
        .en      (low_lane[j] ? low_write : high_write),
        .test_en (test_mode),
        .gclk    (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        lane_q <= arrive_data[ch][8*j +: 8];
      end

      assign store[ch][8*j +: 8] = lane_q;
    end
  end

  // outputs
  assign busy = busy_q;
  assign cluster = cluster_q;
  assign tag = tag_q;
  assign chain_end = chain_end_q;
  assign offset = offset_q;
  assign len = len_q;
  assign base = base_q;
  assign base_next = base_d;

  // slot checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (done_next == ((hit != '0) && (remain == '0)));
      if (alloc) begin
        assert (!busy_q);
        assert (hit == '0);
        assert ((alloc_words >= 3'd1) && (alloc_words <= 3'd5));
        assert (({3'b000, alloc_offset} + {1'b0, alloc_len}) >> 3 == 6'(alloc_words - 3'd1));
      end
      if (void_hit) begin
        assert (busy_q && !alloc && (hit == '0));
        assert (!chain_end_q);
        assert ((void_count != 3'd0) && ((expect_q >> void_count) != 5'd0));
        assert ((expect_q & (expect_q + 5'd1)) == 5'd0);
        assert (void_len < len_q);
      end
      if (hit != '0) begin
        assert (busy_q && !alloc);
        assert ((arrived & ~expect_q) == 5'd0);
      end
      if (pick) begin
        assert (busy_q && (expect_q == 5'd0));
      end
      for (int ch = 0; ch < CHANNELS; ch++) begin
        if (hit[ch]) begin
          assert ((arrive_word[ch] != 5'd0) && ((arrive_word[ch] & (arrive_word[ch] - 5'd1)) == 5'd0));
          assert (arrive_base[ch] == base_d);
        end
        for (int other = 0; other < ch; other++) begin
          if (hit[ch] && hit[other]) begin
            assert ((arrive_word[ch] & arrive_word[other]) == 5'd0);
          end
        end
      end
    end
  end

endmodule
