module sga_rsp_xbar
  import sga_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  test_mode,

  input  logic [CHANNELS-1:0]                   rsp_valid,
  input  logic [CHANNELS-1:0][TAG_BITS-1:0]     rsp_tag,
  input  logic [CHANNELS-1:0][63:0]             rsp_data,

  output logic [CHANNELS-1:0][WINDOW_SLOTS-1:0] arrive_slot,
  output logic [CHANNELS-1:0][4:0]              arrive_word,
  output logic [CHANNELS-1:0][63:0]             arrive_data,

  output logic [CHANNELS-1:0]                   dret_valid,
  output logic [CHANNELS-1:0]                   dret_slot,
  output logic [CHANNELS-1:0][2:0]              dret_word,
  output logic [CHANNELS-1:0][63:0]             dret_data
);

  // window words, decoded for the merger's slot stores
  // The merger registers window words in its own stores at the edge at which
  // the return register would take them, so they pass here without a register.
  logic [CHANNELS-1:0] window_valid;
  logic [CHANNELS-1:0] dma_valid;

  always_comb begin
    for (int ch = 0; ch < CHANNELS; ch++) begin
      window_valid[ch] = rsp_valid[ch] & ~rsp_tag[ch][7];
      dma_valid[ch] = rsp_valid[ch] & rsp_tag[ch][7];
      for (int s = 0; s < WINDOW_SLOTS; s++) begin
        arrive_slot[ch][s] = window_valid[ch] & (rsp_tag[ch][6:3] == 4'(s));
      end
      for (int k = 0; k < 5; k++) begin
        arrive_word[ch][k] = (rsp_tag[ch][2:0] == 3'(k));
      end
    end
  end

  assign arrive_data = rsp_data;

  // top return register, dma words
  logic [CHANNELS-1:0]            dma_valid_q;
  logic [CHANNELS-1:0][3:0]       tag_low_q;
  logic [CHANNELS-1:0][63:0]      data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dma_valid_q <= '0;
    end else begin
      dma_valid_q <= dma_valid;
    end
  end

  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_channel
    logic        data_clk;
    logic [3:0]  tag_q;
    logic [63:0] word_data_q;

    sga_clock_gate u_data_gate (
      .clk     (clk),
      .en      (dma_valid[ch]),
      .test_en (test_mode),
      .gclk    (data_clk)
    );

    always_ff @(posedge data_clk) begin
      tag_q <= rsp_tag[ch][3:0];
      word_data_q <= rsp_data[ch];
    end

    assign tag_low_q[ch] = tag_q;
    assign data_q[ch] = word_data_q;
  end

  // dma routing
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
