module sga_window_slot
  import sga_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,

  input  logic                       alloc,
  input  logic [1:0]                 alloc_cluster,
  input  logic [CMD_TAG_BITS-1:0]    alloc_tag,
  input  logic [4:0]                 alloc_offset,
  input  logic [4:0]                 alloc_len,
  input  logic [3:0]                 alloc_owe,
  input  logic                       alloc_two,

  input  logic                       void_hit,
  input  logic [3:0]                 void_owe,
  input  logic [4:0]                 void_len,

  input  logic [CHANNELS-1:0]        hit,
  input  logic [CHANNELS-1:0][4:0]   arrive_word,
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
  output logic [CHANNELS-1:0][63:0]  store
);

  // completion
  // owe_q marks the channels that still owe a word, and two_q that the channel of
  // word 0 owes two (words 0 and 4). A channel returns one word a cycle, so the
  // window completes at the edge at which every channel that owes a word hits the
  // slot and none owes two. No word arrives in the cycle of an allocation or a void.
  logic       busy_q;
  logic [3:0] owe_q;
  logic       two_q;
  logic [3:0] owe_d;
  logic       two_d;
  logic [1:0] base_q;
  logic [3:0] base_channel;

  always_comb begin
    for (int ch = 0; ch < CHANNELS; ch++) begin
      base_channel[ch] = (base_q == 2'(ch));
    end
  end

  assign done_next = (hit != '0) & ((owe_q & ~hit) == '0) & ~two_q;

  // a void comes before any word of the window and keeps the words of the first cell
  always_comb begin
    if (alloc) begin
      owe_d = alloc_owe;
      two_d = alloc_two;
    end else if (void_hit) begin
      owe_d = void_owe;
      two_d = 1'b0;
    end else begin
      owe_d = owe_q & ~(hit & ~({CHANNELS{two_q}} & base_channel));
      two_d = two_q & ((hit & base_channel) == '0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      owe_q <= '0;
      two_q <= 1'b0;
    end else begin
      busy_q <= alloc | (busy_q & ~pick);
      owe_q <= owe_d;
      two_q <= two_d;
    end
  end

  // window fields, set at allocation
  logic                    alloc_clk;
  logic                    void_clk;
  logic [1:0]              cluster_q;
  logic [CMD_TAG_BITS-1:0] tag_q;
  logic [2:0]              offset_q;
  logic                    chain_end_q;
  logic [4:0]              len_q;

  sga_clock_gate u_alloc_gate (
    .clk     (clk),
    .en      (alloc),
    .test_en (test_mode),
    .gclk    (alloc_clk)
  );

  always_ff @(posedge alloc_clk) begin
    cluster_q <= alloc_cluster;
    tag_q <= alloc_tag;
    offset_q <= alloc_offset[2:0];
    base_q <= alloc_offset[4:3];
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

  // window store, one word per channel in memory lanes, one gate per byte
  // The channel of word 0 also brings word 4, always in a later cycle, since the
  // channel serves word 0 first. Word 0 writes every lane and word 4 only the
  // lanes below the offset, so word 4 replaces just the lanes that word 0 filled
  // with bytes from outside the window. Bytes outside the window are masked at
  // the push.
  logic [7:0] high_lane;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      high_lane[j] = (3'(j) >= offset_q);
    end
  end

  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_channel
    for (genvar j = 0; j < 8; j++) begin : g_lane
      logic       lane_clk;
      logic [7:0] lane_q;

      sga_clock_gate u_lane_gate (
        .clk     (clk),
        .en      (hit[ch] & ~(arrive_word[ch][4] & high_lane[j])),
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

  // slot checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!two_q || ((owe_q & base_channel) != '0));
      if (alloc) begin
        assert (!busy_q);
        assert (hit == '0);
        assert (alloc_owe != '0);
      end
      if (void_hit) begin
        assert (busy_q && !alloc && (hit == '0));
        assert (!chain_end_q);
        assert ((void_owe != '0) && ((void_owe & ~owe_q) == '0) && ((void_owe != owe_q) || two_q));
        assert (void_len < len_q);
      end
      if (hit != '0) begin
        assert (busy_q && !alloc);
        assert ((hit & ~owe_q) == '0);
      end
      if (pick) begin
        assert (busy_q && (owe_q == '0) && !two_q);
      end
      for (int ch = 0; ch < CHANNELS; ch++) begin
        if (hit[ch]) begin
          assert ((arrive_word[ch] != 5'd0) && ((arrive_word[ch] & (arrive_word[ch] - 5'd1)) == 5'd0));
          assert (2'(ch) == 2'(base_q + {arrive_word[ch][2] | arrive_word[ch][3], arrive_word[ch][1] | arrive_word[ch][3]}));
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
