module sga_req_xbar
  import sga_pkg::*;
#(
  localparam int HEADER_BITS = 21
) (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      test_mode,

  input  logic                                      enq_valid,
  input  logic [1:0]                                enq_cluster,
  input  logic [CHANNELS-1:0][1:0]                  enq_count,
  input  logic [CHANNELS-1:0][1:0][HEADER_BITS-1:0] enq_header,
  input  logic                                      fill_valid,
  input  logic [9:0]                                fill_cell,
  input  logic                                      fill_void,
  output logic [CLUSTERS-1:0][CHANNELS-1:0][2:0]    voq_used,

  input  logic [CLUSTERS-1:0][4:0][63:0]            wslot_data,
  input  logic [CLUSTERS-1:0][4:0][7:0]             wslot_be,
  output logic [CLUSTERS-1:0][2:0]                  wslot_grant,

  input  logic                                      dma_enq_valid,
  output logic                                      dma_enq_ready,
  input  logic                                      dma_enq_write,
  input  logic [9:0]                                dma_enq_cell,
  input  logic                                      dma_enq_slot,
  input  logic [511:0]                              dma_enq_data,
  output logic                                      dma_busy,

  output logic [CHANNELS-1:0]                       req_valid,
  output logic [CHANNELS-1:0]                       req_write,
  output logic [CHANNELS-1:0][10:0]                 req_addr,
  output logic [CHANNELS-1:0][63:0]                 req_data,
  output logic [CHANNELS-1:0][7:0]                  req_be,
  output logic [CHANNELS-1:0][7:0]                  req_tag,
  input  logic [CHANNELS-1:0]                       crd_valid,

  output logic                                      idle
);

  localparam int SOURCES = CLUSTERS + 1;
  localparam int DMA = CLUSTERS;
  localparam int ENTRY_BITS = STAMP_BITS + HEADER_BITS;

  // entry fields
  localparam int WRITE = 20;
  localparam int WAITING = 19;
  localparam int VOID = 18;
  localparam int ADDR_LOW = 7;
  localparam int SLOT_LOW = 3;
  localparam int STAMP_LOW = HEADER_BITS;

  logic [SOURCES-1:0][CHANNELS-1:0]                 head_valid;
  logic [SOURCES-1:0][CHANNELS-1:0][ENTRY_BITS-1:0] head;
  logic [CLUSTERS-1:0][CHANNELS-1:0][2:0]           used;
  logic [SOURCES-1:0][CHANNELS-1:0]                 pop;

  // stamps, one per source and enqueue cycle
  // when both sources enqueue together the pointer decides which takes the lower stamp
  logic [STAMP_BITS-1:0] stamp;
  logic                  dma_first;
  logic                  dma_fire;
  logic                  both_fire;
  logic [STAMP_BITS-1:0] splitter_stamp;
  logic [STAMP_BITS-1:0] dma_stamp;

  assign dma_fire = dma_enq_valid & dma_enq_ready;
  assign both_fire = enq_valid & dma_fire;
  assign splitter_stamp = stamp + STAMP_BITS'(both_fire && dma_first);
  assign dma_stamp = stamp + STAMP_BITS'(both_fire && !dma_first);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp <= '0;
      dma_first <= 1'b0;
    end else begin
      stamp <= stamp + STAMP_BITS'(enq_valid) + STAMP_BITS'(dma_fire);
      if (both_fire) begin
        dma_first <= ~dma_first;
      end
      for (int ch = 0; ch < CHANNELS; ch++) begin
        for (int s = 0; s < SOURCES; s++) begin
          if (head_valid[s][ch]) begin
            assert (STAMP_BITS'(stamp - head[s][ch][STAMP_LOW +: STAMP_BITS]) != '0);
            assert (STAMP_BITS'(stamp - head[s][ch][STAMP_LOW +: STAMP_BITS]) <= STAMP_BITS'(1 << (STAMP_BITS - 1)));
          end
        end
      end
    end
  end

  // virtual output queues, five sources by four channels

  for (genvar s = 0; s < CLUSTERS; s++) begin : g_cluster
    for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_channel
      logic [1:0]            push_count;
      logic [ENTRY_BITS-1:0] push_entry [2];

      assign push_count = (enq_valid && enq_cluster == 2'(s)) ? enq_count[ch] : 2'd0;
      assign push_entry[0] = {splitter_stamp, enq_header[ch][0]};
      assign push_entry[1] = {splitter_stamp, enq_header[ch][1]};

      sga_voq #(
        .DEPTH(VOQ_DEPTH),
        .WIDTH(ENTRY_BITS)
      ) u_voq (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .push_count(push_count),
        .push_entry(push_entry),
        .pop(pop[s][ch]),
        .fill_valid(fill_valid),
        .fill_cell(fill_cell),
        .fill_void(fill_void),
        .head_valid(head_valid[s][ch]),
        .head(head[s][ch]),
        .used(used[s][ch])
      );

      assign voq_used[s][ch] = used[s][ch];
    end
  end

  // dma queues
  // A cell puts words ch and ch + 4 into the queue of channel ch, and a new cell is taken only
  // when every queue is empty, so the two entries of each queue share one cell header.
  logic                            dma_write;
  logic [9:0]                      dma_cell;
  logic                            dma_slot;
  logic [STAMP_BITS-1:0]           dma_cell_stamp;
  logic [CHANNELS-1:0][DMA_VOQ_DEPTH-1:0] dma_pending;
  logic [511:0]                    dma_data;
  logic                            dma_header_gclk;
  logic                            dma_data_gclk;
  logic                            dma_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dma_pending <= '0;
    end else begin
      for (int ch = 0; ch < CHANNELS; ch++) begin
        if (dma_fire) begin
          dma_pending[ch] <= 2'b11;
        end else if (pop[DMA][ch]) begin
          dma_pending[ch] <= {dma_pending[ch][1] & dma_pending[ch][0], 1'b0};
        end
      end
    end
  end

  sga_clock_gate u_dma_header_gate (
    .clk(clk),
    .en(dma_fire),
    .test_en(test_mode),
    .gclk(dma_header_gclk)
  );

  always_ff @(posedge dma_header_gclk) begin
    dma_write <= dma_enq_write;
    dma_cell <= dma_enq_cell;
    dma_slot <= dma_enq_slot;
    dma_cell_stamp <= dma_stamp;
  end

  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_dma
    logic high;

    assign high = ~dma_pending[ch][0];
    assign head_valid[DMA][ch] = |dma_pending[ch];
    assign head[DMA][ch] = {dma_cell_stamp, dma_write, 2'b00, dma_cell, high, 3'b000, dma_slot, high, 2'(ch)};
  end

  assign dma_empty = dma_pending == '0;
  assign dma_enq_ready = dma_empty;
  assign dma_busy = ~dma_empty;

  // dma write data, held until every word is granted
  sga_clock_gate u_dma_data_gate (
    .clk(clk),
    .en(dma_fire & dma_enq_write),
    .test_en(test_mode),
    .gclk(dma_data_gclk)
  );

  always_ff @(posedge dma_data_gclk) begin
    dma_data <= dma_enq_data;
  end

  // credits for each channel's request queue
  // five bits hold any depth in the allowed range of 8 to 24
  localparam int CREDIT_BITS = 5;

  logic [CHANNELS-1:0][CREDIT_BITS-1:0] credit;
  logic [CHANNELS-1:0]                  grant_any;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int ch = 0; ch < CHANNELS; ch++) begin
        credit[ch] <= CREDIT_BITS'(REQ_QUEUE_DEPTH);
      end
    end else begin
      for (int ch = 0; ch < CHANNELS; ch++) begin
        credit[ch] <= credit[ch] - CREDIT_BITS'(grant_any[ch]) + CREDIT_BITS'(crd_valid[ch]);
        assert (credit[ch] <= CREDIT_BITS'(REQ_QUEUE_DEPTH));
        assert (!(crd_valid[ch] && !grant_any[ch] && credit[ch] == CREDIT_BITS'(REQ_QUEUE_DEPTH)));
      end
    end
  end

  // oldest first per channel
  // the stamps of live heads in one column are distinct, so exactly one is oldest
  logic [SOURCES-1:0][CHANNELS-1:0] grant;

  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_grant
    logic [SOURCES-1:0]               live;
    logic [SOURCES-1:0]               oldest;
    logic [SOURCES-1:0]               waiting;
    logic [SOURCES-1:0]               retire;
    logic [SOURCES-1:0][SOURCES-1:0]  older;
    logic                             stalled;
    logic                             credit_ok;
    logic [ENTRY_BITS-1:0]            granted;
    logic [63:0]                      granted_data;
    logic [7:0]                       granted_be;
    logic [7:0]                       granted_tag;
    logic                             request_gclk;
    logic                             valid_q;
    logic                             write_q;
    logic [10:0]                      addr_q;
    logic [63:0]                      data_q;
    logic [7:0]                       be_q;
    logic [7:0]                       tag_q;

    always_comb begin
      for (int s = 0; s < SOURCES; s++) begin
        live[s] = head_valid[s][ch] & ~head[s][ch][VOID];
        waiting[s] = head_valid[s][ch] & head[s][ch][WAITING];
        retire[s] = head_valid[s][ch] & head[s][ch][VOID];
      end
      // stamps of two live heads differ, so one compare serves both directions
      for (int s = 0; s < SOURCES; s++) begin
        for (int t = 0; t < SOURCES; t++) begin
          logic [STAMP_BITS-1:0] difference;
          if (s < t) begin
            difference = head[s][ch][STAMP_LOW +: STAMP_BITS] - head[t][ch][STAMP_LOW +: STAMP_BITS];
            older[s][t] = difference[STAMP_BITS-1];
          end else begin
            older[s][t] = 1'b0;
          end
        end
      end
      for (int s = 0; s < SOURCES; s++) begin
        for (int t = 0; t < s; t++) begin
          older[s][t] = ~older[t][s];
        end
      end
      for (int s = 0; s < SOURCES; s++) begin
        oldest[s] = live[s];
        for (int t = 0; t < SOURCES; t++) begin
          if (t != s && live[t] && !older[s][t]) begin
            oldest[s] = 1'b0;
          end
        end
      end
    end

    assign stalled = |(oldest & waiting);
    assign credit_ok = credit[ch] != '0;

    always_comb begin
      for (int s = 0; s < SOURCES; s++) begin
        grant[s][ch] = oldest[s] & ~stalled & credit_ok;
        pop[s][ch] = grant[s][ch] | retire[s];
      end
    end

    assign grant_any[ch] = |(oldest & ~waiting) & credit_ok;

    // write data is taken from the source at grant, one flat and-or over source and word
    always_comb begin
      granted = '0;
      granted_data = '0;
      granted_be = '0;
      granted_tag = '0;
      for (int s = 0; s < SOURCES; s++) begin
        if (oldest[s]) begin
          granted = granted | head[s][ch];
        end
      end
      for (int s = 0; s < CLUSTERS; s++) begin
        for (int k = 0; k < 5; k++) begin
          if (oldest[s] && head[s][ch][2:0] == 3'(k)) begin
            granted_data = granted_data | wslot_data[s][k];
            granted_be = granted_be | wslot_be[s][k];
          end
        end
        if (oldest[s] && !head[s][ch][WRITE]) begin
          granted_tag = granted_tag | {1'b0, head[s][ch][SLOT_LOW +: 4], head[s][ch][2:0]};
        end
      end
      if (oldest[DMA]) begin
        granted_data = granted_data | (head[DMA][ch][2] ? dma_data[64*(ch+4) +: 64] : dma_data[64*ch +: 64]);
        granted_be = granted_be | 8'hff;
        if (!head[DMA][ch][WRITE]) begin
          granted_tag = granted_tag | {4'b1000, head[DMA][ch][SLOT_LOW], head[DMA][ch][2:0]};
        end
      end
    end

    // top request register beside the channel port
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= grant_any[ch];
      end
    end

    sga_clock_gate u_request_gate (
      .clk(clk),
      .en(grant_any[ch]),
      .test_en(test_mode),
      .gclk(request_gclk)
    );

    always_ff @(posedge request_gclk) begin
      write_q <= granted[WRITE];
      addr_q <= granted[ADDR_LOW +: 11];
      data_q <= granted_data;
      be_q <= granted_be;
      tag_q <= granted_tag;
    end

    assign req_valid[ch] = valid_q;
    assign req_write[ch] = write_q;
    assign req_addr[ch] = addr_q;
    assign req_data[ch] = data_q;
    assign req_be[ch] = be_q;
    assign req_tag[ch] = tag_q;
  end

  // words of each cluster's write slot leaving the queues, void ones included
  always_comb begin
    for (int s = 0; s < CLUSTERS; s++) begin
      wslot_grant[s] = '0;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        wslot_grant[s] = wslot_grant[s] + 3'(pop[s][ch] & head[s][ch][WRITE]);
      end
    end
  end

  // drained when nothing is queued and every credit is back
  always_comb begin
    idle = 1'b1;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (req_valid[ch] || credit[ch] != CREDIT_BITS'(REQ_QUEUE_DEPTH)) begin
        idle = 1'b0;
      end
      for (int s = 0; s < SOURCES; s++) begin
        if (head_valid[s][ch]) begin
          idle = 1'b0;
        end
      end
    end
  end

endmodule
