module sga_pull_align
  import sga_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_mode,

  input  logic                                 pull_rsp_valid,
  input  logic [1:0]                           pull_rsp_cluster,
  input  logic [255:0]                         pull_rsp_data,

  input  logic                                 wr_setup_valid,
  input  logic [1:0]                           wr_setup_cluster,
  input  logic [2:0]                           wr_setup_offset,
  input  logic [4:0]                           wr_setup_len,

  output logic [CLUSTERS-1:0]                  wr_loaded,
  output logic [CLUSTERS-1:0][3:0][63:0]       wslot_data,
  output logic [CLUSTERS-1:0][2:0]             wslot_offset,
  output logic [CLUSTERS-1:0][4:0]             wslot_len,
  input  logic [CLUSTERS-1:0][2:0]             wslot_grant,

  output logic                                 pending
);

  // pull input register
  logic         pull_valid_q;
  logic [1:0]   pull_cluster_q;
  logic [255:0] pull_data_q;
  logic         pull_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pull_valid_q <= 1'b0;
    end else begin
      pull_valid_q <= pull_rsp_valid;
    end
  end

  sga_clock_gate u_pull_gate (
    .clk     (clk),
    .en      (pull_rsp_valid),
    .test_en (test_mode),
    .gclk    (pull_clk)
  );

  always_ff @(posedge pull_clk) begin
    pull_cluster_q <= pull_rsp_cluster;
    pull_data_q <= pull_rsp_data;
  end

  // write slot set-up
  logic [CLUSTERS-1:0]      setup_hit;
  logic [CLUSTERS-1:0]      load;
  logic [CLUSTERS-1:0]      wait_q;
  logic [CLUSTERS-1:0]      asked_q;
  logic [CLUSTERS-1:0]      open_q;
  logic [CLUSTERS-1:0][2:0] offset_q;
  logic [CLUSTERS-1:0][4:0] len_q;
  logic [CLUSTERS-1:0][2:0] left_q;

  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      setup_hit[c] = wr_setup_valid & (wr_setup_cluster == 2'(c));
      load[c] = pull_valid_q & (pull_cluster_q == 2'(c)) & open_q[c];
    end
  end

  for (genvar c = 0; c < CLUSTERS; c++) begin : g_setup
    logic setup_clk;

    sga_clock_gate u_setup_gate (
      .clk     (clk),
      .en      (setup_hit[c]),
      .test_en (test_mode),
      .gclk    (setup_clk)
    );

    logic [2:0] setup_offset_q;
    logic [4:0] setup_len_q;

    always_ff @(posedge setup_clk) begin
      setup_offset_q <= wr_setup_offset;
      setup_len_q <= wr_setup_len;
    end

    assign offset_q[c] = setup_offset_q;
    assign len_q[c] = setup_len_q;
  end

  assign wslot_offset = offset_q;
  assign wslot_len = len_q;

  // alignment into memory lanes
  // Word 4 takes only lanes below the offset and word 0 only lanes from it up,
  // so both share one register and the data is rotated within 32 bytes.
  logic [2:0]   align_offset;
  logic [4:0]   align_len;
  logic [511:0] lane_pair;
  logic [255:0] lane_data;
  logic [2:0]   align_words;

  always_comb begin
    align_offset = '0;
    align_len = '0;
    for (int c = 0; c < CLUSTERS; c++) begin
      if (pull_cluster_q == 2'(c)) begin
        align_offset = offset_q[c];
        align_len = len_q[c];
      end
    end
  end

  assign lane_pair = {pull_data_q, pull_data_q} << {align_offset, 3'b000};
  assign lane_data = lane_pair[511:256];
  assign align_words = 3'(({3'b000, align_offset} + {1'b0, align_len}) >> 3) + 3'd1;

  // write slots
  for (genvar c = 0; c < CLUSTERS; c++) begin : g_slot
    logic slot_clk;

    sga_clock_gate u_slot_gate (
      .clk     (clk),
      .en      (load[c]),
      .test_en (test_mode),
      .gclk    (slot_clk)
    );

    logic [255:0] slot_data_q;

    always_ff @(posedge slot_clk) begin
      slot_data_q <= lane_data;
    end

    assign wslot_data[c] = slot_data_q;
  end

  // set-up, load and drain
  // The pull request is on the pins in the cycle after set-up and is outstanding from
  // the cycle after that, so the slot opens to beats registered from then on: asked_q
  // marks the request's own cycle and open_q the cycles after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_q <= '0;
      asked_q <= '0;
      open_q <= '0;
      left_q <= '0;
    end else begin
      for (int c = 0; c < CLUSTERS; c++) begin
        if (setup_hit[c]) begin
          wait_q[c] <= 1'b1;
        end else if (load[c]) begin
          wait_q[c] <= 1'b0;
        end
        asked_q[c] <= wait_q[c] & ~load[c];
        open_q[c] <= asked_q[c] & wait_q[c] & ~load[c];
        if (load[c]) begin
          left_q[c] <= align_words;
        end else begin
          left_q[c] <= left_q[c] - wslot_grant[c];
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      wr_loaded[c] = (left_q[c] != 3'd0);
    end
  end

  assign pending = |wait_q;

  // write slot checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int c = 0; c < CLUSTERS; c++) begin
        assert (wslot_grant[c] <= left_q[c]);
        if (setup_hit[c]) begin
          assert (!wait_q[c] && !load[c]);
        end
        if (load[c]) begin
          assert (left_q[c] == wslot_grant[c]);
          assert (wait_q[c] && asked_q[c]);
        end
      end
    end
  end

endmodule
