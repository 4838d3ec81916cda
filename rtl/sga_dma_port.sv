module sga_dma_port (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               core_arst_n,
  input  logic                               dma_clk,
  input  logic                               dma_rst_n,
  input  logic                               test_mode,

  input  logic                               dma_in_valid,
  output logic                               dma_in_ready,
  input  logic                               dma_in_write,
  input  logic [sga_pkg::CELL_BITS-1:0]               dma_in_cell,
  input  logic [sga_pkg::DMA_TAG_BITS-1:0]            dma_in_tag,
  input  logic [127:0]                       dma_in_data,

  output logic                               dma_out_valid,
  input  logic                               dma_out_ready,
  output logic                               dma_out_write,
  output logic [sga_pkg::CELL_BITS-1:0]               dma_out_cell,
  output logic [sga_pkg::DMA_TAG_BITS-1:0]            dma_out_tag,
  output logic [127:0]                       dma_out_data,

  output logic                               dma_enq_valid,
  input  logic                               dma_enq_ready,
  output logic                               dma_enq_write,
  output logic [sga_pkg::CELL_BITS-1:0]               dma_enq_cell,
  output logic                               dma_enq_slot,
  output logic [511:0]                       dma_enq_data,
  input  logic                               dma_busy,
  input  logic [3:0]                         dma_taken,

  input  logic [sga_pkg::CHANNELS-1:0]                dret_valid,
  input  logic [sga_pkg::CHANNELS-1:0]                dret_slot,
  input  logic [sga_pkg::CHANNELS-1:0][2:0]           dret_word,
  input  logic [sga_pkg::CHANNELS-1:0][63:0]          dret_data,

  input  logic                               close,
  output logic                               idle
);

  localparam int ENTRY_BITS = 1 + sga_pkg::CELL_BITS + sga_pkg::DMA_TAG_BITS + 128;
  localparam int HEADER_BITS = 1 + sga_pkg::CELL_BITS + sga_pkg::DMA_TAG_BITS;
  localparam int DEPTH = 8;
  localparam int OUT_DEPTH = 4 * sga_pkg::DMA_READ_SLOTS;

  genvar i;
  genvar b;
  genvar c;
  genvar e;
  genvar h;

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    to_gray = value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] value);
    from_gray[3] = value[3];
    for (int k = 2; k >= 0; k--) begin
      from_gray[k] = from_gray[k+1] ^ value[k];
    end
  endfunction

  // dma domain reset, asserted by either reset pin
  logic dma_arst_n;
  logic dma_side_rst_n;

  assign dma_arst_n = dma_rst_n & core_arst_n;

  sga_reset_sync u_dma_reset_sync (
    .clk      (dma_clk),
    .arst_n   (dma_arst_n),
    .test_mode(test_mode),
    .rst_n    (dma_side_rst_n)
  );

  // crossings
  logic       core_ready;
  logic       close_request;
  logic [3:0] in_wptr;
  logic [3:0] in_rptr;
  logic [3:0] out_wptr;
  logic [3:0] out_rptr;
  logic       quiet;
  logic       dma_open;
  logic       dma_closing;
  logic [3:0] in_rptr_dma;
  logic [3:0] out_wptr_dma;
  logic       dma_down;
  logic [3:0] in_wptr_core;
  logic [3:0] out_rptr_core;
  logic       quiet_core;

  sga_sync #(.WIDTH(1), .STAGES(2)) u_open_sync (
    .clk  (dma_clk),
    .rst_n(dma_side_rst_n),
    .d    (core_ready),
    .q    (dma_open)
  );

  sga_sync #(.WIDTH(1), .STAGES(2)) u_close_sync (
    .clk  (dma_clk),
    .rst_n(dma_side_rst_n),
    .d    (close_request),
    .q    (dma_closing)
  );

  sga_sync #(.WIDTH(8), .STAGES(2)) u_pointer_dma_sync (
    .clk  (dma_clk),
    .rst_n(dma_side_rst_n),
    .d    ({in_rptr, out_wptr}),
    .q    ({in_rptr_dma, out_wptr_dma})
  );

  // a dma reset clears its pointers in any order of bits, so the reset
  // indication is given two fewer stages than the pointers and blocks the
  // core half before a torn pointer can reach it
  sga_sync #(.WIDTH(1), .STAGES(2)) u_down_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (~dma_side_rst_n),
    .q    (dma_down)
  );

  sga_sync #(.WIDTH(8), .STAGES(4)) u_pointer_core_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    ({in_wptr, out_rptr}),
    .q    ({in_wptr_core, out_rptr_core})
  );

  // one stage more than the pointers, so quiet never overtakes the last write
  sga_sync #(.WIDTH(1), .STAGES(5)) u_quiet_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (quiet),
    .q    (quiet_core)
  );

  // dma input
  logic in_accept;

  assign in_accept = dma_in_valid & dma_in_ready;

  // beat position of a cell write
  logic [1:0] in_beat;
  logic [1:0] in_beat_next;

  always_comb begin
    in_beat_next = in_beat;
    if (in_accept) begin
      if (in_beat != 2'd0) begin
        in_beat_next = in_beat + 2'd1;
      end else if (dma_in_write) begin
        in_beat_next = 2'd1;
      end
    end
  end

  // ingress storage, written on dma_clk straight from the pins
  wire  [DEPTH-1:0][ENTRY_BITS-1:0] in_storage;
  logic [3:0]                       in_wptr_bin;

  assign in_wptr_bin = from_gray(in_wptr);

  for (i = 0; i < DEPTH; i++) begin : g_in_entry
    logic gclk;

    sga_clock_gate u_gate (
      .clk    (dma_clk),
      .en     (in_accept & (in_wptr_bin[2:0] == i)),
      .test_en(test_mode),
      .gclk   (gclk)
    );

    logic [ENTRY_BITS-1:0] entry;

    always_ff @(posedge gclk) begin
      entry <= {dma_in_write, dma_in_cell, dma_in_tag, dma_in_data};
    end

    assign in_storage[i] = entry;
  end

  // ingress ready and close
  logic [3:0] in_rptr_dma_bin;
  logic [3:0] in_occupancy;
  logic [4:0] in_demand;
  logic       in_ready_next;
  logic       quiet_next;

  assign in_rptr_dma_bin = from_gray(in_rptr_dma);
  assign in_occupancy = in_wptr_bin - in_rptr_dma_bin;
  assign in_demand = {1'b0, in_occupancy} + {4'd0, in_accept};
  assign in_ready_next = dma_open & (in_demand < 5'(DEPTH)) & ~(dma_closing & (in_beat_next == 2'd0));
  assign quiet_next = dma_closing & ~dma_in_ready & (in_beat == 2'd0);

  always_ff @(posedge dma_clk or negedge dma_side_rst_n) begin
    if (!dma_side_rst_n) begin
      in_beat <= 2'd0;
      in_wptr <= 4'd0;
      dma_in_ready <= 1'b0;
      quiet <= 1'b0;
    end else begin
      in_beat <= in_beat_next;
      if (in_accept) begin
        in_wptr <= to_gray(in_wptr_bin + 4'd1);
      end
      dma_in_ready <= in_ready_next;
      quiet <= quiet_next;
    end
  end

  // egress output register
  // the entry to load next is out_rptr plus dma_out_valid, which advances exactly on each load,
  // so it is kept in its own registers and selects the storage one-hot
  logic [3:0]           out_rptr_bin;
  logic [3:0]           out_wptr_dma_bin;
  logic [3:0]           out_load_bin;
  logic [OUT_DEPTH-1:0] out_load_select;
  logic [OUT_DEPTH-1:0] out_data_select;
  logic                 out_take;
  logic                 out_load;
  logic                 out_gclk;

  wire  [OUT_DEPTH-1:0][HEADER_BITS-1:0] out_header;
  wire  [OUT_DEPTH-1:0][1:0][63:0]       out_storage;
  wire  [OUT_DEPTH-1:0][1:0]             out_fill;
  logic [HEADER_BITS-1:0]                load_header;
  logic [127:0]                          load_data;

  assign out_rptr_bin = from_gray(out_rptr);
  assign out_wptr_dma_bin = from_gray(out_wptr_dma);
  assign out_take = dma_out_valid & dma_out_ready;
  assign out_load = dma_open & (out_load_bin != out_wptr_dma_bin) & (~dma_out_valid | dma_out_ready);

  logic [OUT_DEPTH-1:0] load_data_select;

  always_comb begin
    load_header = '0;
    for (int entry = 0; entry < OUT_DEPTH; entry++) begin
      if (out_load_select[entry]) begin
        load_header = load_header | out_header[entry];
      end
    end
  end

  // Read beats are loaded in queue order and their read slots alternate, so the
  // data position of the next read beat is a ring of its own that moves on each
  // read beat loaded. A completion carries zero data.
  assign load_data_select = out_data_select & {OUT_DEPTH{~load_header[HEADER_BITS-1]}};

  always_comb begin
    load_data = '0;
    for (int entry = 0; entry < OUT_DEPTH; entry++) begin
      if (load_data_select[entry]) begin
        load_data = load_data | out_storage[entry];
      end
    end
  end

  sga_clock_gate u_out_gate (
    .clk    (dma_clk),
    .en     (out_load),
    .test_en(test_mode),
    .gclk   (out_gclk)
  );

  always_ff @(posedge out_gclk) begin
    {dma_out_write, dma_out_cell, dma_out_tag} <= load_header;
    dma_out_data <= load_data;
  end

  always_ff @(posedge dma_clk or negedge dma_side_rst_n) begin
    if (!dma_side_rst_n) begin
      dma_out_valid <= 1'b0;
      out_rptr <= 4'd0;
      out_load_bin <= 4'd0;
      out_load_select <= OUT_DEPTH'(1);
      out_data_select <= OUT_DEPTH'(1);
    end else begin
      dma_out_valid <= out_load | (dma_out_valid & ~dma_out_ready);
      if (out_take) begin
        out_rptr <= to_gray(out_rptr_bin + 4'd1);
      end
      if (out_load) begin
        out_load_bin <= out_load_bin + 4'd1;
        out_load_select <= {out_load_select[OUT_DEPTH-2:0], out_load_select[OUT_DEPTH-1]};
      end
      if (out_load && !load_header[HEADER_BITS-1]) begin
        out_data_select <= {out_data_select[OUT_DEPTH-2:0], out_data_select[OUT_DEPTH-1]};
      end
      assert (out_load_bin == out_rptr_bin + {3'd0, dma_out_valid});
    end
  end

  // core half state
  logic draining;
  logic draining_next;
  logic live;
  logic drained;
  logic fifos_clear;
  // kept as a net, with pop below, so that the floorplan can place the decision beside
  // the read selects in the DMA port's fence (runs/top-route-7)
  (* keep *) logic drain_start;

  logic [3:0] in_rptr_bin;
  logic [3:0] out_rptr_core_bin;
  logic [3:0] out_wptr_bin;
  logic [3:0] out_alloc;
  logic [3:0] out_used;

  logic [sga_pkg::DMA_READ_SLOTS-1:0]      slot_busy;
  logic [sga_pkg::DMA_READ_SLOTS-1:0][2:0] slot_base;
  logic [sga_pkg::DMA_READ_SLOTS-1:0][7:0] slot_words;

  assign in_rptr_bin = from_gray(in_rptr);
  assign out_rptr_core_bin = from_gray(out_rptr_core);
  assign out_wptr_bin = from_gray(out_wptr);
  assign out_used = out_alloc - out_rptr_core_bin;

  assign fifos_clear = (in_wptr_core == in_rptr) & (out_rptr_core == out_wptr);
  assign drained = ~dma_enq_valid & ~dma_busy & ~|slot_busy & fifos_clear;
  assign drain_start = dma_down & ~draining;
  assign draining_next = draining ? (dma_down | ~drained) : dma_down;
  assign live = ~draining & ~dma_down;

  // ingress head
  logic [ENTRY_BITS-1:0] head;
  logic                  head_write;
  logic [sga_pkg::CELL_BITS-1:0]  head_cell;
  logic [sga_pkg::DMA_TAG_BITS-1:0] head_tag;
  logic [127:0]          head_data;

  // one-hot copy of in_rptr, so the head is a flat and-or of the storage
  logic [DEPTH-1:0] in_read_select;

  always_comb begin
    head = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (in_read_select[entry]) begin
        head = head | in_storage[entry];
      end
    end
  end
  assign {head_write, head_cell, head_tag, head_data} = head;

  // pop and reservation
  logic [1:0]  asm_beat;
  logic        asm_write;
  logic [sga_pkg::CELL_BITS-1:0]  asm_cell;
  logic [sga_pkg::DMA_TAG_BITS-1:0] asm_tag;
  logic [2:0]  complete_entry;
  logic        enq_free;
  logic        head_read;
  logic        head_last;
  logic        next_slot;
  logic        slot_available;
  (* keep *) logic pop;
  logic        reserve_read;
  logic        reserve_write;
  logic        enq_accept;
  logic [HEADER_BITS-1:0] reserve_header;

  assign enq_free = ~dma_enq_valid | dma_enq_ready;
  assign enq_accept = dma_enq_valid & dma_enq_ready;
  assign head_read = (asm_beat == 2'd0) & ~head_write;
  assign head_last = (asm_beat == 2'd3);
  assign slot_available = ~slot_busy[next_slot];

  always_comb begin
    pop = live & (in_wptr_core != in_rptr) & enq_free;
    if (head_read) begin
      pop = pop & slot_available & (out_used <= 4'd4);
    end else begin
      // the crossbar reads the write data from the assembly registers, so a beat of the
      // next cell replaces one of the previous cell only once both its words are granted
      pop = pop & ~dma_enq_valid & dma_taken[asm_beat];
      if (head_last) begin
        pop = pop & (out_used <= 4'd7);
      end
    end
  end

  assign reserve_read = pop & head_read;
  assign reserve_write = pop & head_last;
  assign reserve_header = head_read ? {1'b0, head_cell, head_tag} : {1'b1, asm_cell, asm_tag};

  // cell assembly
  wire [3:0][127:0] asm_data;

  logic asm_header_gclk;

  sga_clock_gate u_asm_header_gate (
    .clk    (clk),
    .en     (pop & (asm_beat == 2'd0)),
    .test_en(test_mode),
    .gclk   (asm_header_gclk)
  );

  always_ff @(posedge asm_header_gclk) begin
    asm_write <= head_write;
    asm_cell <= head_cell;
    asm_tag <= head_tag;
  end

  for (b = 0; b < 4; b++) begin : g_asm
    logic gclk;

    sga_clock_gate u_gate (
      .clk    (clk),
      .en     (pop & ~head_read & (asm_beat == b)),
      .test_en(test_mode),
      .gclk   (gclk)
    );

    logic [127:0] beat;

    always_ff @(posedge gclk) begin
      beat <= head_data;
    end

    assign asm_data[b] = beat;
  end

  assign dma_enq_data = asm_data;
  assign dma_enq_write = asm_write;
  assign dma_enq_cell = asm_cell;

  logic slot_gclk;

  sga_clock_gate u_slot_gate (
    .clk    (clk),
    .en     (reserve_read | reserve_write),
    .test_en(test_mode),
    .gclk   (slot_gclk)
  );

  always_ff @(posedge slot_gclk) begin
    dma_enq_slot <= next_slot;
    complete_entry <= out_alloc[2:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining <= 1'b0;
      core_ready <= 1'b0;
      in_rptr <= 4'd0;
      in_read_select <= DEPTH'(1);
      asm_beat <= 2'd0;
      dma_enq_valid <= 1'b0;
      next_slot <= 1'b0;
    end else begin
      draining <= draining_next;
      core_ready <= ~draining_next;
      if (drain_start) begin
        in_rptr <= 4'd0;
        in_read_select <= DEPTH'(1);
        asm_beat <= 2'd0;
        next_slot <= 1'b0;
      end else if (pop) begin
        in_rptr <= to_gray(in_rptr_bin + 4'd1);
        in_read_select <= {in_read_select[DEPTH-2:0], in_read_select[DEPTH-1]};
        if (!head_read) begin
          asm_beat <= asm_beat + 2'd1;
        end
        if (head_read) begin
          next_slot <= ~next_slot;
        end
      end
      if (reserve_read | reserve_write) begin
        dma_enq_valid <= 1'b1;
      end else if (dma_enq_ready) begin
        dma_enq_valid <= 1'b0;
      end
    end
  end

  // read slots
  wire  [sga_pkg::DMA_READ_SLOTS-1:0][7:0] slot_arrived;

  // word w of a cell returns on channel w mod 4
  for (b = 0; b < sga_pkg::DMA_READ_SLOTS; b++) begin : g_slot_arrival
    for (i = 0; i < 8; i++) begin : g_word
      assign slot_arrived[b][i] = dret_valid[i%4] & (dret_slot[i%4] == 1'(b)) & (dret_word[i%4] == 3'(i));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_busy <= '0;
      slot_words <= '0;
      slot_base <= '0;
    end else begin
      for (int slot = 0; slot < sga_pkg::DMA_READ_SLOTS; slot++) begin
        if (reserve_read & (next_slot == slot[0])) begin
          slot_busy[slot] <= 1'b1;
          slot_words[slot] <= 8'd0;
          slot_base[slot] <= out_alloc[2:0];
        end else if ((slot_words[slot] | slot_arrived[slot]) == 8'hff) begin
          slot_busy[slot] <= 1'b0;
          slot_words[slot] <= 8'd0;
        end else begin
          slot_words[slot] <= slot_words[slot] | slot_arrived[slot];
        end
      end
    end
  end

  // egress entries, written on clk
  // Headers are kept in queue order. The data of beat k of read slot s is kept at
  // position 4 s + k, so each half of a position is written by one channel only
  // (word w returns on channel w mod 4).
  logic [sga_pkg::CHANNELS-1:0][2:0] return_entry;

  for (c = 0; c < sga_pkg::CHANNELS; c++) begin : g_return
    assign return_entry[c] = slot_base[dret_slot[c]] + dret_word[c][2:1];
  end

  for (e = 0; e < OUT_DEPTH; e++) begin : g_out_entry
    logic header_gclk;
    logic in_read;

    assign in_read = (3'(e - int'(out_alloc[2:0])) < 3'd4);

    sga_clock_gate u_header_gate (
      .clk    (clk),
      .en     ((reserve_read & in_read) | (reserve_write & (out_alloc[2:0] == e))),
      .test_en(test_mode),
      .gclk   (header_gclk)
    );

    logic [HEADER_BITS-1:0] header;

    always_ff @(posedge header_gclk) begin
      header <= reserve_header;
    end

    assign out_header[e] = header;

    for (h = 0; h < 2; h++) begin : g_half
      localparam int CHANNEL = h + 2 * (e % 2);

      logic low_hit;
      logic high_hit;
      logic word_hit;
      logic gclk;

      assign low_hit = dret_valid[h] & (return_entry[h] == e);
      assign high_hit = dret_valid[h+2] & (return_entry[h+2] == e);
      assign out_fill[e][h] = low_hit | high_hit | (enq_accept & dma_enq_write & (complete_entry == e));
      assign word_hit = dret_valid[CHANNEL] & (dret_slot[CHANNEL] == 1'(e / 4)) & (dret_word[CHANNEL][2:1] == 2'(e % 4));

      sga_clock_gate u_gate (
        .clk    (clk),
        .en     (word_hit),
        .test_en(test_mode),
        .gclk   (gclk)
      );

      logic [63:0] word;

      always_ff @(posedge gclk) begin
        word <= dret_data[CHANNEL];
      end

      assign out_storage[e][h] = word;
    end
  end

  // egress fill and publish
  logic [OUT_DEPTH-1:0][1:0] out_full;
  logic                      publish;

  assign publish = &out_full[out_wptr_bin[2:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_full <= '0;
      out_wptr <= 4'd0;
      out_alloc <= 4'd0;
    end else if (drain_start) begin
      out_full <= '0;
      out_wptr <= 4'd0;
      out_alloc <= 4'd0;
    end else begin
      for (int index = 0; index < OUT_DEPTH; index++) begin
        if (publish & (out_wptr_bin[2:0] == 3'(index))) begin
          out_full[index] <= 2'b00;
        end else if (live) begin
          out_full[index] <= out_full[index] | out_fill[index];
        end
      end
      if (publish) begin
        out_wptr <= to_gray(out_wptr_bin + 4'd1);
      end
      if (reserve_read) begin
        out_alloc <= out_alloc + 4'd4;
      end else if (reserve_write) begin
        out_alloc <= out_alloc + 4'd1;
      end
    end
  end

  // close handshake and idle
  logic idle_next;

  assign idle_next = close & close_request & ~dma_busy & ~dma_enq_valid & ~|slot_busy
                   & ((live & quiet_core & (asm_beat == 2'd0) & (in_wptr_core == in_rptr) & (out_alloc == out_rptr_core_bin))
                    | (draining & dma_down));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_request <= 1'b0;
      idle <= 1'b0;
    end else begin
      close_request <= close & (close_request | ~quiet_core);
      idle <= idle_next;
    end
  end

endmodule
