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
  logic [SOURCES-1:0][CHANNELS-1:0][STAMP_BITS-1:0] second_stamp;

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
        .WIDTH(ENTRY_BITS),
        .STAMP_BITS(STAMP_BITS)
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
        .second_stamp(second_stamp[s][ch]),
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
    assign second_stamp[DMA][ch] = dma_cell_stamp;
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

  // stamps compare modulo 2^STAMP_BITS
  function automatic logic stamp_older(input logic [STAMP_BITS-1:0] first, input logic [STAMP_BITS-1:0] second);
    logic [STAMP_BITS-1:0] difference;
    difference = first - second;
    return difference[STAMP_BITS-1];
  endfunction

  // heads of the next cycle, per source and channel
  // a head that is replaced by a newly queued entry is younger than every head already queued
  logic [SOURCES-1:0][CHANNELS-1:0]                 new_head;
  logic [SOURCES-1:0][CHANNELS-1:0][STAMP_BITS-1:0] head_stamp;

  always_comb begin
    for (int ch = 0; ch < CHANNELS; ch++) begin
      for (int s = 0; s < CLUSTERS; s++) begin
        new_head[s][ch] = enq_valid & (enq_cluster == 2'(s)) & (enq_count[ch] != 2'd0)
                        & ((used[s][ch] == 3'd0) | ((used[s][ch] == 3'd1) & pop[s][ch]));
      end
      new_head[DMA][ch] = dma_fire;
      for (int s = 0; s < SOURCES; s++) begin
        head_stamp[s][ch] = head[s][ch][STAMP_LOW +: STAMP_BITS];
      end
    end
  end

  // oldest first per channel, from a registered age matrix of the five heads
  logic [SOURCES-1:0][CHANNELS-1:0] grant;

  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_grant
    logic [SOURCES-1:0]               live;
    logic [SOURCES-1:0]               oldest;
    logic [SOURCES-1:0]               waiting;
    logic [SOURCES-1:0]               retire;
    logic [SOURCES-1:0][SOURCES-1:0]  older;
    logic [SOURCES-1:0][SOURCES-1:0]  older_q;
    logic [SOURCES-1:0][SOURCES-1:0]  older_next;
    logic                             stalled;
    logic                             credit_ok;
    logic                             stage_q;
    logic                             granted_write;
    logic [ENTRY_BITS-1:0]            granted;
    logic [7:0]                       granted_tag;
    logic [CLUSTERS-1:0][4:0]         granted_word;
    logic [1:0]                       granted_dma_word;
    logic [CLUSTERS-1:0][4:0]         source_q;
    logic [1:0]                       dma_source_q;
    logic [63:0]                      write_data;
    logic [7:0]                       write_be;
    logic                             header_gclk;
    logic                             source_gclk;
    logic                             data_gclk;
    logic                             valid_q;
    logic                             write_q;
    logic [10:0]                      addr_q;
    logic [63:0]                      data_q;
    logic [7:0]                       be_q;
    logic [7:0]                       tag_q;

    // older[s][t] is 1 when head s entered the queues before head t
    always_comb begin
      for (int s = 0; s < SOURCES; s++) begin
        live[s] = head_valid[s][ch] & ~head[s][ch][VOID];
        waiting[s] = head_valid[s][ch] & head[s][ch][WAITING];
        retire[s] = head_valid[s][ch] & head[s][ch][VOID];
        for (int t = 0; t < SOURCES; t++) begin
          if (s < t) begin
            older[s][t] = older_q[s][t];
          end else if (s > t) begin
            older[s][t] = ~older_q[t][s];
          end else begin
            older[s][t] = 1'b0;
          end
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

    // a write takes its data in the cycle after its grant, and the channel grants nothing then
    always_comb begin
      for (int s = 0; s < SOURCES; s++) begin
        grant[s][ch] = oldest[s] & ~stalled & credit_ok & ~stage_q;
        pop[s][ch] = grant[s][ch] | retire[s];
      end
    end

    assign grant_any[ch] = |(oldest & ~waiting) & credit_ok & ~stage_q;

    // age matrix update
    // each pair is compared ahead for every combination of pops, so the grant only selects
    always_comb begin
      older_next = older_q;
      for (int s = 0; s < SOURCES; s++) begin
        for (int t = s + 1; t < SOURCES; t++) begin
          if (new_head[s][ch] && new_head[t][ch]) begin
            older_next[s][t] = (t == DMA) ? ~dma_first : 1'b0;
          end else if (new_head[s][ch]) begin
            older_next[s][t] = 1'b0;
          end else if (new_head[t][ch]) begin
            older_next[s][t] = 1'b1;
          end else if (pop[s][ch] && pop[t][ch]) begin
            older_next[s][t] = stamp_older(second_stamp[s][ch], second_stamp[t][ch]);
          end else if (pop[s][ch]) begin
            older_next[s][t] = stamp_older(second_stamp[s][ch], head_stamp[t][ch]);
          end else if (pop[t][ch]) begin
            older_next[s][t] = stamp_older(head_stamp[s][ch], second_stamp[t][ch]);
          end
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        older_q <= '0;
      end else begin
        older_q <= older_next;
        for (int s = 0; s < SOURCES; s++) begin
          for (int t = s + 1; t < SOURCES; t++) begin
            if (live[s] && live[t]) begin
              assert (older_q[s][t] == stamp_older(head_stamp[s][ch], head_stamp[t][ch]));
            end
          end
        end
        assert ((oldest & (oldest - 1'b1)) == '0);
        assert (!(stage_q && grant_any[ch]));
      end
    end

    // granted header and source
    always_comb begin
      granted = '0;
      granted_tag = '0;
      granted_word = '0;
      for (int s = 0; s < SOURCES; s++) begin
        if (oldest[s]) begin
          granted = granted | head[s][ch];
        end
      end
      for (int s = 0; s < CLUSTERS; s++) begin
        for (int k = 0; k < 5; k++) begin
          granted_word[s][k] = oldest[s] & (head[s][ch][2:0] == 3'(k));
        end
        if (oldest[s] && !head[s][ch][WRITE]) begin
          granted_tag = granted_tag | {1'b0, head[s][ch][SLOT_LOW +: 4], head[s][ch][2:0]};
        end
      end
      granted_dma_word = {oldest[DMA] & head[DMA][ch][2], oldest[DMA] & ~head[DMA][ch][2]};
      if (oldest[DMA] && !head[DMA][ch][WRITE]) begin
        granted_tag = granted_tag | {4'b1000, head[DMA][ch][SLOT_LOW], head[DMA][ch][2:0]};
      end
    end

    assign granted_write = granted[WRITE];

    // top request register beside the channel port
    // a read is valid at the edge after its grant, a write one edge later with its data
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        stage_q <= 1'b0;
      end else begin
        valid_q <= (grant_any[ch] & ~granted_write) | stage_q;
        stage_q <= grant_any[ch] & granted_write;
      end
    end

    sga_clock_gate u_header_gate (
      .clk(clk),
      .en(grant_any[ch]),
      .test_en(test_mode),
      .gclk(header_gclk)
    );

    always_ff @(posedge header_gclk) begin
      write_q <= granted_write;
      addr_q <= granted[ADDR_LOW +: 11];
      tag_q <= granted_tag;
    end

    sga_clock_gate u_source_gate (
      .clk(clk),
      .en(grant_any[ch] & granted_write),
      .test_en(test_mode),
      .gclk(source_gclk)
    );

    always_ff @(posedge source_gclk) begin
      source_q <= granted_word;
      dma_source_q <= granted_dma_word;
    end

    // write data, one flat and-or over the registered source
    always_comb begin
      write_data = '0;
      write_be = '0;
      for (int s = 0; s < CLUSTERS; s++) begin
        for (int k = 0; k < 5; k++) begin
          if (source_q[s][k]) begin
            write_data = write_data | wslot_data[s][k];
            write_be = write_be | wslot_be[s][k];
          end
        end
      end
      if (dma_source_q[0]) begin
        write_data = write_data | dma_data[64*ch +: 64];
      end
      if (dma_source_q[1]) begin
        write_data = write_data | dma_data[64*(ch+4) +: 64];
      end
      if (|dma_source_q) begin
        write_be = 8'hff;
      end
    end

    sga_clock_gate u_data_gate (
      .clk(clk),
      .en(stage_q),
      .test_en(test_mode),
      .gclk(data_gclk)
    );

    always_ff @(posedge data_gclk) begin
      data_q <= write_data;
      be_q <= write_be;
    end

    assign req_valid[ch] = valid_q;
    assign req_write[ch] = write_q;
    assign req_addr[ch] = addr_q;
    assign req_data[ch] = data_q;
    assign req_be[ch] = be_q;
    assign req_tag[ch] = tag_q;
  end

  // words of each cluster's write slot leaving the queues, void ones included
  // the count is registered, so a slot is released only after its last word's data has been taken
  logic [CLUSTERS-1:0][2:0] slot_pops;

  always_comb begin
    for (int s = 0; s < CLUSTERS; s++) begin
      slot_pops[s] = '0;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        slot_pops[s] = slot_pops[s] + 3'(pop[s][ch] & head[s][ch][WRITE]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wslot_grant <= '0;
    end else begin
      wslot_grant <= slot_pops;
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
