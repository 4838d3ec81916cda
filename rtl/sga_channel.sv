module sga_channel
  import sga_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 req_valid,
  input  logic                 req_write,
  input  logic [ADDR_BITS-1:0] req_addr,
  input  logic [63:0]          req_data,
  input  logic [7:0]           req_be,
  input  logic [TAG_BITS-1:0]  req_tag,
  output logic                 crd_valid,
  output logic                 rsp_valid,
  output logic [TAG_BITS-1:0]  rsp_tag,
  output logic [63:0]          rsp_data,
  input  logic                 bist_mode,
  input  logic                 bist_men,
  input  logic                 bist_wen,
  input  logic                 bist_ren,
  input  logic [1:0]           bist_bank,
  input  logic [ROW_BITS-1:0]  bist_addr,
  input  logic [63:0]          bist_din,
  input  logic [63:0]          bist_bm,
  output logic [63:0]          bist_dout,
  output logic                 bist_idle,
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic                 scan_in,
  output logic                 scan_out
);

  localparam int BANKS = 4;
  localparam int ENTRY_BITS = 1 + ADDR_BITS + 8 + TAG_BITS + 64;

  // request input register
  logic                 in_valid;
  logic                 in_write;
  logic [ADDR_BITS-1:0] in_addr;
  logic [63:0]          in_data;
  logic [7:0]           in_be;
  logic [TAG_BITS-1:0]  in_tag;
  logic                 in_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= req_valid;
    end
  end

  sga_clock_gate u_in_gate (
    .clk(clk),
    .en(req_valid),
    .test_en(test_mode),
    .gclk(in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_write <= req_write;
    in_addr <= req_addr;
    in_data <= req_data;
    in_be <= req_be;
    in_tag <= req_tag;
  end

  // request queue
  logic                  head_valid;
  logic [ENTRY_BITS-1:0] head_entry;
  logic                  queue_empty;
  logic                  issue;
  logic                  head_write;
  logic [ADDR_BITS-1:0]  head_addr;
  logic [7:0]            head_be;
  logic [TAG_BITS-1:0]   head_tag;
  logic [63:0]           head_data;

  sga_req_queue #(
    .DEPTH(REQ_QUEUE_DEPTH),
    .WIDTH(ENTRY_BITS)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_valid(in_valid),
    .in_entry({in_write, in_addr, in_be, in_tag, in_data}),
    .issue(issue),
    .head_valid(head_valid),
    .head_entry(head_entry),
    .empty(queue_empty)
  );

  assign {head_write, head_addr, head_be, head_tag, head_data} = head_entry;

  // issue
  logic [1:0]          head_bank;
  logic [ROW_BITS-1:0] head_row;
  logic                head_full;
  logic                head_partial;
  logic                head_read;
  logic [BANKS-1:0]    write_phase;
  logic [ROW_BITS-1:0] merge_row [BANKS];
  logic                bank_busy;
  logic                forward;

  assign head_bank = head_addr[1:0];
  assign head_row = head_addr[ADDR_BITS-1:2];
  assign head_full = head_write & (head_be == 8'hff);
  assign head_partial = head_write & (head_be != 8'hff);
  assign head_read = ~head_write;

  // a partial write to the row in its write phase merges into the kept line, and anything else for that bank waits a cycle
  assign bank_busy = write_phase[head_bank];
  assign forward = head_partial & (head_row == merge_row[head_bank]);
  assign issue = head_valid & (~bank_busy | forward);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crd_valid <= 1'b0;
    end else begin
      crd_valid <= issue;
    end
  end

  // bist input register
  logic                bist_mode_q;
  logic                bist_men_q;
  logic                bist_wen_q;
  logic                bist_ren_q;
  logic [1:0]          bist_bank_q;
  logic [ROW_BITS-1:0] bist_addr_q;
  logic [63:0]         bist_din_q;
  logic [63:0]         bist_bm_q;
  logic                bist_clk;
  logic                bist_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_mode_q <= 1'b0;
      bist_men_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
    end else begin
      bist_mode_q <= bist_mode;
      bist_men_q <= bist_men;
      bist_wen_q <= bist_wen;
      bist_ren_q <= bist_ren;
    end
  end

  sga_clock_gate u_bist_gate (
    .clk(clk),
    .en(bist_men),
    .test_en(test_mode),
    .gclk(bist_clk)
  );

  always_ff @(posedge bist_clk) begin
    bist_bank_q <= bist_bank;
    bist_addr_q <= bist_addr;
    bist_din_q <= bist_din;
    bist_bm_q <= bist_bm;
  end

  assign bist_read = bist_mode_q & bist_men_q & bist_ren_q;

  // banks
  logic [BANKS-1:0] read_capture;
  logic [63:0]      read_word [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    logic              select;
    logic              sram_men;
    logic              sram_wen;
    logic              sram_ren;
    logic [8:0]        sram_addr;
    logic [63:0]       sram_din;
    logic [63:0]       sram_dout;

    assign select = head_valid & (head_bank == 2'(b));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_capture[b] <= 1'b0;
      end else begin
        read_capture[b] <= (select & head_read & ~write_phase[b]) | (bist_read & (bist_bank_q == 2'(b)));
      end
    end

    sga_merge_slice u_slice (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .access(select & ~write_phase[b]),
      .access_write(head_full),
      .merge_load(select & head_partial & issue),
      .row(head_row),
      .data(head_data),
      .be(head_be),
      .read_capture(read_capture[b]),
      .write_phase(write_phase[b]),
      .merge_row(merge_row[b]),
      .read_word(read_word[b]),
      .sram_men(sram_men),
      .sram_wen(sram_wen),
      .sram_ren(sram_ren),
      .sram_addr(sram_addr),
      .sram_din(sram_din),
      .sram_dout(sram_dout)
    );

    sga_sram_512x64 u_sram (
      .clk(clk),
      .rst_n(rst_n),
      .men(sram_men),
      .wen(sram_wen),
      .ren(sram_ren),
      .addr(sram_addr),
      .din(sram_din),
      .dout(sram_dout),
      .bist_en(bist_mode_q),
      .bist_men(bist_men_q & (bist_bank_q == 2'(b))),
      .bist_wen(bist_wen_q),
      .bist_ren(bist_ren_q),
      .bist_addr(bist_addr_q),
      .bist_din(bist_din_q),
      .bist_bm(bist_bm_q)
    );
  end

  // read pipeline
  logic                read1_valid;
  logic                read1_bist;
  logic [1:0]          read1_bank;
  logic [TAG_BITS-1:0] read1_tag;
  logic                read2_valid;
  logic                read2_bist;
  logic [1:0]          read2_bank;
  logic [TAG_BITS-1:0] read2_tag;
  logic                func_read;
  logic                read1_clk;
  logic                read2_clk;

  assign func_read = issue & head_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read1_valid <= 1'b0;
      read1_bist <= 1'b0;
      read2_valid <= 1'b0;
      read2_bist <= 1'b0;
    end else begin
      read1_valid <= func_read;
      read1_bist <= bist_read;
      read2_valid <= read1_valid;
      read2_bist <= read1_bist;
    end
  end

  sga_clock_gate u_read1_gate (
    .clk(clk),
    .en(func_read | bist_read),
    .test_en(test_mode),
    .gclk(read1_clk)
  );

  always_ff @(posedge read1_clk) begin
    read1_bank <= bist_read ? bist_bank_q : head_bank;
    read1_tag <= head_tag;
  end

  sga_clock_gate u_read2_gate (
    .clk(clk),
    .en(read1_valid | read1_bist),
    .test_en(test_mode),
    .gclk(read2_clk)
  );

  always_ff @(posedge read2_clk) begin
    read2_bank <= read1_bank;
    read2_tag <= read1_tag;
  end

  // output registers
  logic [63:0] read_data;
  logic        rsp_clk;
  logic        bist_out_clk;
  logic        bist_out_valid;

  assign read_data = read_word[read2_bank];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      bist_out_valid <= 1'b0;
    end else begin
      rsp_valid <= read2_valid;
      bist_out_valid <= read2_bist;
    end
  end

  sga_clock_gate u_rsp_gate (
    .clk(clk),
    .en(read2_valid),
    .test_en(test_mode),
    .gclk(rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    rsp_tag <= read2_tag;
    rsp_data <= read_data;
  end

  // bist_dout must read zero between reads, so it is reset and cleared in the cycle after each read
  // open during reset, since a simulator applies an asynchronous reset only on an edge
  sga_clock_gate u_bist_out_gate (
    .clk(clk),
    .en(read2_bist | bist_out_valid | ~rst_n),
    .test_en(test_mode),
    .gclk(bist_out_clk)
  );

  always_ff @(posedge bist_out_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_dout <= '0;
    end else begin
      bist_dout <= read2_bist ? read_data : '0;
    end
  end

  // idle for bist entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_idle <= 1'b0;
    end else begin
      bist_idle <= ~in_valid & queue_empty & ~(|write_phase) & ~read1_valid & ~read2_valid & ~rsp_valid & ~crd_valid;
    end
  end

  // scan is inserted by the flow
  assign scan_out = 1'b0;

endmodule
