module sga_rsp_xbar
  import sga_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  test_mode,

  input  logic [CHANNELS-1:0]                   rsp_valid,
  input  logic [CHANNELS-1:0][TAG_BITS-1:0]     rsp_tag,
  input  logic [CHANNELS-1:0][63:0]             rsp_data,

  output logic [CHANNELS-1:0]                   ret_valid,
  output logic [CHANNELS-1:0][WINDOW_SLOTS-1:0] ret_slot,
  output logic [CHANNELS-1:0][4:0]              ret_word,
  output logic [CHANNELS-1:0][63:0]             ret_data,

  output logic [CHANNELS-1:0]                   dret_valid,
  output logic [CHANNELS-1:0]                   dret_slot,
  output logic [CHANNELS-1:0][2:0]              dret_word,
  output logic [CHANNELS-1:0][63:0]             dret_data
);

  logic [CHANNELS-1:0]                   window_valid_q;
  logic [CHANNELS-1:0][WINDOW_SLOTS-1:0] window_slot_q;
  logic [CHANNELS-1:0]                   dma_valid_q;
  logic [CHANNELS-1:0][4:0]              window_word_q;
  logic [CHANNELS-1:0][3:0]              tag_low_q;
  logic [CHANNELS-1:0][63:0]             data_q;

  // tag decode ahead of the return register
  logic [CHANNELS-1:0]                   window_valid_d;
  logic [CHANNELS-1:0][WINDOW_SLOTS-1:0] window_slot_d;
  logic [CHANNELS-1:0]                   dma_valid_d;
  logic [CHANNELS-1:0][4:0]              window_word_d;

  always_comb begin
    for (int ch = 0; ch < CHANNELS; ch++) begin
      window_valid_d[ch] = rsp_valid[ch] & ~rsp_tag[ch][7];
      dma_valid_d[ch] = rsp_valid[ch] & rsp_tag[ch][7];
      for (int s = 0; s < WINDOW_SLOTS; s++) begin
        window_slot_d[ch][s] = window_valid_d[ch] & (rsp_tag[ch][6:3] == 4'(s));
      end
      for (int k = 0; k < 5; k++) begin
        window_word_d[ch][k] = (rsp_tag[ch][2:0] == 3'(k));
      end
    end
  end

  // top return register, valid and slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid_q <= '0;
      window_slot_q <= '0;
      dma_valid_q <= '0;
    end else begin
      window_valid_q <= window_valid_d;
      window_slot_q <= window_slot_d;
      dma_valid_q <= dma_valid_d;
    end
  end

  // top return register, word and data
  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_channel
    logic data_clk;

    sga_clock_gate u_data_gate (
      .clk     (clk),
      .en      (rsp_valid[ch]),
      .test_en (test_mode),
      .gclk    (data_clk)
    );

    logic [4:0]  word_q;
    logic [3:0]  tag_q;
    logic [63:0] word_data_q;

    always_ff @(posedge data_clk) begin
      word_q <= window_word_d[ch];
      tag_q <= rsp_tag[ch][3:0];
      word_data_q <= rsp_data[ch];
    end

    assign window_word_q[ch] = word_q;
    assign tag_low_q[ch] = tag_q;
    assign data_q[ch] = word_data_q;
  end

  // routing
  assign ret_valid = window_valid_q;
  assign ret_slot = window_slot_q;
  assign ret_word = window_word_q;
  assign ret_data = data_q;

  always_comb begin
    for (int ch = 0; ch < CHANNELS; ch++) begin
      dret_slot[ch] = tag_low_q[ch][3];
      dret_word[ch] = tag_low_q[ch][2:0];
    end
  end

  assign dret_valid = dma_valid_q;
  assign dret_data = data_q;

  // tag checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int ch = 0; ch < CHANNELS; ch++) begin
        if (rsp_valid[ch] && !rsp_tag[ch][7]) begin
          assert (rsp_tag[ch][2:0] <= 3'd4);
        end
        if (rsp_valid[ch] && rsp_tag[ch][7]) begin
          assert (rsp_tag[ch][6:4] == 3'd0);
        end
      end
    end
  end

endmodule
