module sga_link_mem (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic [1:0]  men,
  input  logic        read,
  input  logic        write,
  input  logic [9:0]  lookup_cell,
  input  logic [10:0] din,
  output logic [10:0] entry,

  input  logic        bist_mode,
  input  logic [1:0]  bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [15:0] bist_din,
  input  logic [15:0] bist_bm,
  output logic [15:0] bist_dout
);

  logic [15:0] bank_dout [2];
  logic        read_q;
  logic        bank_q;
  logic        bist_bank_q;
  logic        entry_bank_q;
  logic [10:0] bank_entry_q [2];
  logic        entry_gclk;

  // one macro per cell parity, enabled by the splitter per macro
  for (genvar b = 0; b < 2; b++) begin : g_bank
    sga_sram_512x16 u_sram (
      .clk(clk),
      .rst_n(rst_n),
      .men(men[b]),
      .wen(write),
      .ren(read),
      .addr(lookup_cell[9:1]),
      .din({5'b00000, din}),
      .dout(bank_dout[b]),
      .bist_en(bist_mode),
      .bist_men(bist_men[b]),
      .bist_wen(bist_wen),
      .bist_ren(bist_ren),
      .bist_addr(bist_addr),
      .bist_din(bist_din),
      .bist_bm(bist_bm)
    );
  end

  // link entry register, one per macro ahead of the parity select
  // the select sits after the register because the macro access leaves no room for it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= read;
    end
  end

  always_ff @(posedge clk) begin
    bank_q <= lookup_cell[0];
    bist_bank_q <= bist_men[1];
  end

  sga_clock_gate u_entry_gate (
    .clk(clk),
    .en(read_q),
    .test_en(test_mode),
    .gclk(entry_gclk)
  );

  always_ff @(posedge entry_gclk) begin
    entry_bank_q <= bank_q;
    bank_entry_q[0] <= bank_dout[0][10:0];
    bank_entry_q[1] <= bank_dout[1][10:0];
  end

  assign entry = entry_bank_q ? bank_entry_q[1] : bank_entry_q[0];

  // bist read data goes back unregistered, the bist port registers it
  assign bist_dout = bist_bank_q ? bank_dout[1] : bank_dout[0];

endmodule
