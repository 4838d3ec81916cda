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

  input  logic [CHANNELS-1:0]        hit,
  input  logic [CHANNELS-1:0][4:0]   ret_word,
  input  logic [CHANNELS-1:0][255:0] aligned,
  input  logic [CHANNELS-1:0][31:0]  byte_valid,

  input  logic                       pick,

  output logic                       busy,
  output logic                       waiting,
  output logic                       done,
  output logic [1:0]                 cluster,
  output logic [CMD_TAG_BITS-1:0]    tag,
  output logic                       chain_end,
  output logic [7:0]                 lane_select,
  output logic [7:0]                 high_lane,
  output logic [31:0]                length_mask,
  output logic [255:0]               store
);

  logic       busy_q;
  logic       waiting_q;
  logic [4:0] expect_q;
  logic [3:0] need_q;

  // completion
  // Each channel hitting the slot brings a different expected word, so the
  // window completes when the number of hits reaches the words still expected.
  // need_q is one-hot in that number (1 to 4) and all zero otherwise.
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

  assign done = (need_q[0] & hits_one) | (need_q[1] & hits_two) | (need_q[2] & hits_three) | (need_q[3] & hits_four);

  // expected words, a countdown vector cleared by arrivals
  logic [4:0] arrived;
  logic [4:0] remain;
  logic [4:0] alloc_mask;
  logic [4:0] expect_d;
  logic [2:0] expect_count;
  logic [3:0] need_d;

  always_comb begin
    arrived = '0;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      arrived = arrived | ({5{hit[ch]}} & ret_word[ch]);
    end
    for (int k = 0; k < 5; k++) begin
      alloc_mask[k] = (3'(k) < alloc_words);
    end
  end

  assign remain = expect_q & ~arrived;

  // A void comes before any word of the window, while the vector still holds
  // one bit per word from word 0 up, so a shift drops the last words.
  always_comb begin
    if (alloc) begin
      expect_d = alloc_mask;
    end else if (void_hit) begin
      expect_d = expect_q >> void_count;
    end else begin
      expect_d = remain;
    end
    expect_count = '0;
    for (int k = 0; k < 5; k++) begin
      expect_count = expect_count + 3'(expect_d[k]);
    end
    for (int n = 1; n <= 4; n++) begin
      need_d[n-1] = (expect_count == 3'(n));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      waiting_q <= 1'b0;
      expect_q <= '0;
      need_q <= '0;
    end else begin
      busy_q <= alloc | (busy_q & ~pick);
      waiting_q <= (waiting_q | done) & ~pick;
      expect_q <= expect_d;
      need_q <= need_d;
    end
  end

  // window fields and arrival masks, set at allocation
  logic                    alloc_clk;
  logic                    void_clk;
  logic [1:0]              cluster_q;
  logic [CMD_TAG_BITS-1:0] tag_q;
  logic                    chain_end_q;
  logic [7:0]              lane_select_q;
  logic [7:0]              high_lane_q;
  logic [31:0]             length_mask_q;

  sga_clock_gate u_alloc_gate (
    .clk     (clk),
    .en      (alloc),
    .test_en (test_mode),
    .gclk    (alloc_clk)
  );

  sga_clock_gate u_void_gate (
    .clk     (clk),
    .en      (alloc | void_hit),
    .test_en (test_mode),
    .gclk    (void_clk)
  );

  always_ff @(posedge alloc_clk) begin
    cluster_q <= alloc_cluster;
    tag_q <= alloc_tag;
    for (int lane = 0; lane < 8; lane++) begin
      lane_select_q[lane] <= (alloc_offset == 3'(lane));
      high_lane_q[lane] <= ({1'b0, alloc_offset} + 4'(lane) >= 4'd8);
    end
    for (int i = 0; i < 32; i++) begin
      length_mask_q[i] <= (5'(i) <= alloc_len);
    end
  end

  always_ff @(posedge void_clk) begin
    chain_end_q <= ~alloc;
  end

  // window store, push-aligned, one gate per byte
  // Every byte is cleared at allocation, so bytes of voided words and bytes
  // past the length read as zero. No word arrives in the allocation cycle.
  for (genvar i = 0; i < 32; i++) begin : g_byte
    logic       byte_write;
    logic       byte_clk;
    logic [7:0] byte_data;
    logic [7:0] byte_q;

    always_comb begin
      byte_write = alloc;
      byte_data = '0;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        byte_write = byte_write | (hit[ch] & byte_valid[ch][i]);
        byte_data = byte_data | ({8{hit[ch]}} & aligned[ch][8*i +: 8]);
      end
    end

    sga_clock_gate u_byte_gate (
      .clk     (clk),
      .en      (byte_write),
      .test_en (test_mode),
      .gclk    (byte_clk)
    );

    always_ff @(posedge byte_clk) begin
      byte_q <= byte_data;
    end

    assign store[8*i +: 8] = byte_q;
  end

  // outputs
  assign busy = busy_q;
  assign waiting = waiting_q;
  assign cluster = cluster_q;
  assign tag = tag_q;
  assign chain_end = chain_end_q;
  assign lane_select = lane_select_q;
  assign high_lane = high_lane_q;
  assign length_mask = length_mask_q;

  // slot checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (done == ((hit != '0) && (remain == '0)));
      if (alloc) begin
        assert (!busy_q);
        assert ((alloc_words >= 3'd1) && (alloc_words <= 3'd5));
        assert (({3'b000, alloc_offset} + {1'b0, alloc_len}) >> 3 == 6'(alloc_words - 3'd1));
      end
      if (void_hit) begin
        assert (busy_q && !alloc && (hit == '0));
        assert (!chain_end_q);
        assert ((void_count != 3'd0) && ((expect_q >> void_count) != 5'd0));
        assert ((expect_q & (expect_q + 5'd1)) == 5'd0);
      end
      if (hit != '0) begin
        assert (busy_q && !waiting_q && !alloc);
        assert ((arrived & ~expect_q) == 5'd0);
      end
      if (pick) begin
        assert (waiting_q || done);
      end
      for (int ch = 0; ch < CHANNELS; ch++) begin
        if (hit[ch]) begin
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

endmodule
