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
  input  logic [CLUSTERS-1:0][CHANNELS-1:0][1:0]    enq_need,
  input  logic [CHANNELS-1:0][1:0][HEADER_BITS-1:0] enq_header,
  input  logic                                      fill_valid,
  input  logic [9:0]                                fill_cell,
  input  logic                                      fill_void,
  output logic [CLUSTERS-1:0][CHANNELS-1:0][2:0]    voq_used,

  input  logic [CLUSTERS-1:0][3:0][63:0]            wslot_data,
  input  logic [CLUSTERS-1:0][2:0]                  wslot_offset,
  input  logic [CLUSTERS-1:0][4:0]                  wslot_len,
  output logic [CLUSTERS-1:0][2:0]                  wslot_grant,

  input  logic                                      dma_enq_valid,
  output logic                                      dma_enq_ready,
  input  logic                                      dma_enq_write,
  input  logic [9:0]                                dma_enq_cell,
  input  logic                                      dma_enq_slot,
  input  logic [511:0]                              dma_enq_data,
  output logic                                      dma_busy,
  output logic [3:0]                                dma_taken,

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
  localparam int QUEUE_DEPTH = CLUSTERS * VOQ_DEPTH;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int ENTRY_BITS = HEADER_BITS + 2;
  localparam int PAIRS = CHANNELS / 2;
  localparam int PAIR_SOURCES = CLUSTERS * 5 + 4;

  // entry fields
  localparam int WRITE = 20;
  localparam int WAITING = 19;
  localparam int VOID = 18;
  localparam int ADDR_LOW = 7;
  localparam int SLOT_LOW = 3;

  logic [SOURCES-1:0][CHANNELS-1:0]       pop;
  logic [CHANNELS-1:0]                    queue_valid;
  logic [CHANNELS-1:0][ENTRY_BITS-1:0]    queue_head;
  logic [CHANNELS-1:0][QUEUE_BITS-1:0]    queue_count;
  logic [CHANNELS-1:0][1:0]               split_count;
  logic [CHANNELS-1:0]                    queue_pop;
  logic [CLUSTERS-1:0][CHANNELS-1:0][2:0] used;

  // arrival order of the splitter and the dma port
  // When both enqueue together, the pointer decides which goes first, in every channel alike.
  logic dma_first;
  logic dma_fire;
  logic both_fire;
  logic dma_leads;

  assign dma_fire = dma_enq_valid & dma_enq_ready;
  assign both_fire = enq_valid & dma_fire;
  assign dma_leads = dma_first | ~enq_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dma_first <= 1'b0;
    end else begin
      if (both_fire) begin
        dma_first <= ~dma_first;
      end
      for (int ch = 0; ch < CHANNELS; ch++) begin
        assert ($countones({enq_need[3][ch] != 2'd0, enq_need[2][ch] != 2'd0,
                            enq_need[1][ch] != 2'd0, enq_need[0][ch] != 2'd0}) <= 1);
      end
    end
  end

  // virtual output queues
  // A channel serves its entries strictly in arrival order, so the four cluster queues of one
  // channel share one FIFO. Each cluster's share is still counted alone for the splitter.
  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_queue
    logic [ENTRY_BITS-1:0] push_entry [2];

    always_comb begin
      split_count[ch] = '0;
      for (int c = 0; c < CLUSTERS; c++) begin
        split_count[ch] = split_count[ch] | enq_need[c][ch];
      end
    end

    assign push_entry[0] = {enq_cluster, enq_header[ch][0]};
    assign push_entry[1] = {enq_cluster, enq_header[ch][1]};

    sga_voq #(
      .DEPTH(QUEUE_DEPTH),
      .WIDTH(ENTRY_BITS)
    ) u_voq (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .push_count(split_count[ch]),
      .push_entry(push_entry),
      .pop(queue_pop[ch]),
      .fill_valid(fill_valid),
      .fill_cell(fill_cell),
      .fill_void(fill_void),
      .head_valid(queue_valid[ch]),
      .head(queue_head[ch]),
      .count(queue_count[ch])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used <= '0;
    end else begin
      for (int c = 0; c < CLUSTERS; c++) begin
        for (int ch = 0; ch < CHANNELS; ch++) begin
          used[c][ch] <= used[c][ch] + {1'b0, enq_need[c][ch]} - {2'b00, pop[c][ch]};
          assert ({1'b0, used[c][ch]} + {2'b00, enq_need[c][ch]} - {3'b000, pop[c][ch]} <= 4'(VOQ_DEPTH));
        end
      end
    end
  end

  assign voq_used = used;

  // dma queues
  // A cell puts words ch and ch + 4 into the queue of channel ch, and a new cell is taken only
  // when every queue is empty, so the two entries of each queue share one cell header.
  // ahead counts the cluster entries that were queued before the cell in each channel.
  logic                                   dma_write;
  logic [9:0]                             dma_cell;
  logic                                   dma_slot;
  logic [CHANNELS-1:0][DMA_VOQ_DEPTH-1:0] dma_pending;
  logic [CHANNELS-1:0][QUEUE_BITS-1:0]    ahead;
  logic [CHANNELS-1:0]                    dma_front;
  logic                                   dma_header_gclk;
  logic                                   dma_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dma_pending <= '0;
      ahead <= '0;
    end else begin
      for (int ch = 0; ch < CHANNELS; ch++) begin
        if (dma_fire) begin
          dma_pending[ch] <= 2'b11;
        end else if (pop[DMA][ch]) begin
          dma_pending[ch] <= {dma_pending[ch][1] & dma_pending[ch][0], 1'b0};
        end
        if (dma_fire) begin
          ahead[ch] <= queue_count[ch] - QUEUE_BITS'(queue_pop[ch]) + (dma_leads ? '0 : QUEUE_BITS'(split_count[ch]));
        end else if (queue_pop[ch] && ahead[ch] != '0) begin
          ahead[ch] <= ahead[ch] - 1'b1;
        end
        assert (!(dma_pending[ch] != '0 && ahead[ch] > queue_count[ch]));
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
  end

  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_dma
    assign dma_front[ch] = (dma_pending[ch] != '0) & (ahead[ch] == '0);
  end

  assign dma_empty = dma_pending == '0;
  assign dma_enq_ready = dma_empty;
  assign dma_busy = ~dma_empty;

  // beats of the held cell whose two words have both been granted
  // Beat b carries words 2b and 2b + 1, which are entry b / 2 of channels 2b mod 4 and
  // 2b + 1 mod 4. A granted word's data is taken at the edge after the next, so the dma port
  // may load the beat's register from the cycle after the grant.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      dma_taken[b] = ~dma_write | (~dma_pending[(2*b) % 4][b/2] & ~dma_pending[(2*b+1) % 4][b/2]);
    end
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

  // write phase
  // The two channels of a pair share one write data select. Even channels grant writes in
  // even phases and odd channels in odd ones, so their data cycles never meet.
  logic phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  logic [CHANNELS-1:0]                   grant_write;
  logic [CHANNELS-1:0]                   stage;
  logic [CHANNELS-1:0][PAIR_SOURCES-1:0] granted_source;

  // oldest first per channel: the queue head, unless the dma cell was queued before it
  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_grant
    logic [HEADER_BITS-1:0] dma_head;
    logic [HEADER_BITS-1:0] front;
    logic [1:0]             front_cluster;
    logic                   queued;
    logic                   retire;
    logic                   write_turn;
    logic                   credit_ok;
    logic                   stage_q;
    logic [7:0]             granted_tag;
    logic                   header_gclk;
    logic                   valid_q;
    logic                   write_q;
    logic [10:0]            addr_q;
    logic [7:0]             tag_q;

    assign dma_head = {dma_write, 2'b00, dma_cell, ~dma_pending[ch][0], 3'b000, dma_slot, ~dma_pending[ch][0], 2'(ch)};
    assign front = dma_front[ch] ? dma_head : queue_head[ch][HEADER_BITS-1:0];
    assign front_cluster = queue_head[ch][HEADER_BITS +: 2];
    assign queued = queue_valid[ch] | dma_front[ch];

    // A void head at the front retires without a request or a credit, and nothing else is granted.
    // A write takes its data in the cycle after its grant, and the channel grants nothing then.
    assign credit_ok = credit[ch] != '0;
    assign write_turn = phase == 1'(ch % 2);
    assign retire = queued & front[VOID];
    assign grant_any[ch] = queued & ~front[VOID] & ~front[WAITING] & credit_ok & ~stage_q &
                           (~front[WRITE] | write_turn);
    assign grant_write[ch] = grant_any[ch] & front[WRITE];
    assign queue_pop[ch] = ~dma_front[ch] & queue_valid[ch] & (retire | grant_any[ch]);
    assign stage[ch] = stage_q;

    always_comb begin
      for (int c = 0; c < CLUSTERS; c++) begin
        pop[c][ch] = queue_pop[ch] & (front_cluster == 2'(c));
      end
      pop[DMA][ch] = dma_front[ch] & grant_any[ch];
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(dma_pending[ch] != '0 && !dma_front[ch] && !queue_valid[ch]));
        assert (!(dma_front[ch] && front[VOID]));
        assert (!(stage_q && grant_any[ch]));
      end
    end

    // write source: cluster and word of the window, or dma word ch or ch + 4
    always_comb begin
      granted_source[ch] = '0;
      if (dma_front[ch]) begin
        granted_source[ch][CLUSTERS * 5 + 2 * (ch % 2) + 32'(front[2])] = 1'b1;
      end else begin
        granted_source[ch][5 * front_cluster + 32'(front[2:0])] = 1'b1;
      end
    end

    always_comb begin
      granted_tag = '0;
      if (!front[WRITE]) begin
        if (dma_front[ch]) begin
          granted_tag = {4'b1000, front[SLOT_LOW], front[2:0]};
        end else begin
          granted_tag = {1'b0, front[SLOT_LOW +: 4], front[2:0]};
        end
      end
    end

    // top request register beside the channel port
    // a read is valid at the edge after its grant, a write one edge later with its data
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        stage_q <= 1'b0;
      end else begin
        valid_q <= (grant_any[ch] & ~front[WRITE]) | stage_q;
        stage_q <= grant_write[ch];
      end
    end

    sga_clock_gate u_header_gate (
      .clk(clk),
      .en(grant_any[ch]),
      .test_en(test_mode),
      .gclk(header_gclk)
    );

    always_ff @(posedge header_gclk) begin
      write_q <= front[WRITE];
      addr_q <= front[ADDR_LOW +: 11];
      tag_q <= granted_tag;
    end

    assign req_valid[ch] = valid_q;
    assign req_write[ch] = write_q;
    assign req_addr[ch] = addr_q;
    assign req_tag[ch] = tag_q;
  end

  // write data, one flat and-or per channel pair over the registered source
  // Word 4 of a write slot shares the register of word 0, so both take one term. The byte
  // enables follow from the slot's offset and length, lane m of the slot being window byte
  // m - offset.
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    logic                    source_gclk;
    logic [PAIR_SOURCES-1:0] source_q;
    logic [63:0]             write_data;
    logic [7:0]              write_be;
    logic                    dma_source;
    logic [2:0]              source_word;
    logic [2:0]              source_offset;
    logic [4:0]              source_len;

    sga_clock_gate u_source_gate (
      .clk(clk),
      .en(grant_write[2*p] | grant_write[2*p+1]),
      .test_en(test_mode),
      .gclk(source_gclk)
    );

    always_ff @(posedge source_gclk) begin
      source_q <= grant_write[2*p] ? granted_source[2*p] : granted_source[2*p+1];
    end

    always_comb begin
      write_data = '0;
      source_word = '0;
      source_offset = '0;
      source_len = '0;
      for (int c = 0; c < CLUSTERS; c++) begin
        for (int k = 0; k < 4; k++) begin
          if (source_q[5*c+k] || (k == 0 && source_q[5*c+4])) begin
            write_data = write_data | wslot_data[c][k];
          end
        end
        for (int k = 0; k < 5; k++) begin
          if (source_q[5*c+k]) begin
            source_word = source_word | 3'(k);
          end
        end
        if (source_q[5*c +: 5] != '0) begin
          source_offset = source_offset | wslot_offset[c];
          source_len = source_len | wslot_len[c];
        end
      end
      dma_source = source_q[CLUSTERS*5 +: 4] != '0;
      for (int j = 0; j < 4; j++) begin
        if (source_q[CLUSTERS*5+j]) begin
          write_data = write_data | dma_enq_data[64*(2*p + j/2 + 4*(j%2)) +: 64];
        end
      end
      for (int j = 0; j < 8; j++) begin
        write_be[j] = dma_source | ((6'({source_word, 3'(j)}) - 6'(source_offset)) <= 6'(source_len));
      end
    end

    for (genvar h = 0; h < 2; h++) begin : g_channel
      logic        data_gclk;
      logic [63:0] data_q;
      logic [7:0]  be_q;

      sga_clock_gate u_data_gate (
        .clk(clk),
        .en(stage[2*p+h]),
        .test_en(test_mode),
        .gclk(data_gclk)
      );

      always_ff @(posedge data_gclk) begin
        data_q <= write_data;
        be_q <= write_be;
      end

      assign req_data[2*p+h] = data_q;
      assign req_be[2*p+h] = be_q;
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(grant_write[2*p] && grant_write[2*p+1]));
        assert (!(stage[2*p] && stage[2*p+1]));
      end
    end
  end

  // words of each cluster's write slot leaving the queues, void ones included
  // the count is registered, so a slot is released only after its last word's data has been taken
  logic [CLUSTERS-1:0][2:0] slot_pops;

  always_comb begin
    for (int s = 0; s < CLUSTERS; s++) begin
      slot_pops[s] = '0;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        slot_pops[s] = slot_pops[s] + 3'(pop[s][ch] & queue_head[ch][WRITE]);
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
      if (queue_valid[ch] || dma_pending[ch] != '0) begin
        idle = 1'b0;
      end
    end
  end

endmodule
