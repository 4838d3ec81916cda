// The BIST port twice, the second taking other link read data except in the cycle after a
// read at the link macros, or in every cycle with OTHER_ALWAYS.
module bist_port_miter (
  input logic         clk,
  input logic         rst_n,
  input logic         test_mode,
  input logic         bist_en,
  input logic [4:0]   bist_sel,
  input logic         bist_men,
  input logic         bist_wen,
  input logic         bist_ren,
  input logic [8:0]   bist_addr,
  input logic [63:0]  bist_din,
  input logic [63:0]  bist_bm,
  input logic         ingress_idle,
  input logic         splitter_idle,
  input logic         xbar_idle,
  input logic         merger_idle,
  input logic         dma_idle,
  input logic [3:0]   channel_idle,
  input logic [255:0] channel_bist_dout,
  input logic [15:0]  link_bist_dout,
  input logic [15:0]  other_link_bist_dout
);

  logic         design_bist_ready;
  logic [63:0]  design_bist_dout;
  logic         design_close;
  logic         design_cmd_close;
  logic         design_bist_mode;
  logic [3:0]   design_channel_bist_men;
  logic [3:0]   design_channel_bist_wen;
  logic [3:0]   design_channel_bist_ren;
  logic [1:0]   design_channel_bist_bank;
  logic [8:0]   design_channel_bist_addr;
  logic [63:0]  design_channel_bist_din;
  logic [63:0]  design_channel_bist_bm;
  logic         design_link_bist_mode;
  logic [1:0]   design_link_bist_men;
  logic         design_link_bist_wen;
  logic         design_link_bist_ren;
  logic [8:0]   design_link_bist_addr;
  logic [15:0]  design_link_bist_din;
  logic [15:0]  design_link_bist_bm;
  logic         mutant_bist_ready;
  logic [63:0]  mutant_bist_dout;
  logic         mutant_close;
  logic         mutant_cmd_close;
  logic         mutant_bist_mode;
  logic [3:0]   mutant_channel_bist_men;
  logic [3:0]   mutant_channel_bist_wen;
  logic [3:0]   mutant_channel_bist_ren;
  logic [1:0]   mutant_channel_bist_bank;
  logic [8:0]   mutant_channel_bist_addr;
  logic [63:0]  mutant_channel_bist_din;
  logic [63:0]  mutant_channel_bist_bm;
  logic         mutant_link_bist_mode;
  logic [1:0]   mutant_link_bist_men;
  logic         mutant_link_bist_wen;
  logic         mutant_link_bist_ren;
  logic [8:0]   mutant_link_bist_addr;
  logic [15:0]  mutant_link_bist_din;
  logic [15:0]  mutant_link_bist_bm;
  logic [15:0]  mutant_link_bist_dout;

  logic link_read_last = 1'b0;

  always @(posedge clk) begin
    link_read_last <= (design_link_bist_men != 2'b00) && design_link_bist_ren;
  end

  // link read data counts only in the cycle after a read at the link macros' BIST pins
`ifdef OTHER_ALWAYS
  assign mutant_link_bist_dout = other_link_bist_dout;
`else
  assign mutant_link_bist_dout = link_read_last ? link_bist_dout : other_link_bist_dout;
`endif

  sga_bist_port design (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .bist_en(bist_en),
    .bist_ready(design_bist_ready),
    .bist_sel(bist_sel),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_bm(bist_bm),
    .bist_dout(design_bist_dout),
    .ingress_idle(ingress_idle),
    .splitter_idle(splitter_idle),
    .xbar_idle(xbar_idle),
    .merger_idle(merger_idle),
    .dma_idle(dma_idle),
    .channel_idle(channel_idle),
    .close(design_close),
    .cmd_close(design_cmd_close),
    .bist_mode(design_bist_mode),
    .channel_bist_men(design_channel_bist_men),
    .channel_bist_wen(design_channel_bist_wen),
    .channel_bist_ren(design_channel_bist_ren),
    .channel_bist_bank(design_channel_bist_bank),
    .channel_bist_addr(design_channel_bist_addr),
    .channel_bist_din(design_channel_bist_din),
    .channel_bist_bm(design_channel_bist_bm),
    .channel_bist_dout(channel_bist_dout),
    .link_bist_mode(design_link_bist_mode),
    .link_bist_men(design_link_bist_men),
    .link_bist_wen(design_link_bist_wen),
    .link_bist_ren(design_link_bist_ren),
    .link_bist_addr(design_link_bist_addr),
    .link_bist_din(design_link_bist_din),
    .link_bist_bm(design_link_bist_bm),
    .link_bist_dout(link_bist_dout)
  );

  sga_bist_port mutant (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .bist_en(bist_en),
    .bist_ready(mutant_bist_ready),
    .bist_sel(bist_sel),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_bm(bist_bm),
    .bist_dout(mutant_bist_dout),
    .ingress_idle(ingress_idle),
    .splitter_idle(splitter_idle),
    .xbar_idle(xbar_idle),
    .merger_idle(merger_idle),
    .dma_idle(dma_idle),
    .channel_idle(channel_idle),
    .close(mutant_close),
    .cmd_close(mutant_cmd_close),
    .bist_mode(mutant_bist_mode),
    .channel_bist_men(mutant_channel_bist_men),
    .channel_bist_wen(mutant_channel_bist_wen),
    .channel_bist_ren(mutant_channel_bist_ren),
    .channel_bist_bank(mutant_channel_bist_bank),
    .channel_bist_addr(mutant_channel_bist_addr),
    .channel_bist_din(mutant_channel_bist_din),
    .channel_bist_bm(mutant_channel_bist_bm),
    .channel_bist_dout(channel_bist_dout),
    .link_bist_mode(mutant_link_bist_mode),
    .link_bist_men(mutant_link_bist_men),
    .link_bist_wen(mutant_link_bist_wen),
    .link_bist_ren(mutant_link_bist_ren),
    .link_bist_addr(mutant_link_bist_addr),
    .link_bist_din(mutant_link_bist_din),
    .link_bist_bm(mutant_link_bist_bm),
    .link_bist_dout(mutant_link_bist_dout)
  );

  // functional mode, from a reset
  always @* begin
    assume (!test_mode);
    if ($initstate) begin
      assume (!rst_n);
    end
  end

  always @* begin
    assert (design_bist_ready == mutant_bist_ready);
    assert (design_bist_dout == mutant_bist_dout);
    assert (design_close == mutant_close);
    assert (design_cmd_close == mutant_cmd_close);
    assert (design_bist_mode == mutant_bist_mode);
    assert (design_channel_bist_men == mutant_channel_bist_men);
    assert (design_channel_bist_wen == mutant_channel_bist_wen);
    assert (design_channel_bist_ren == mutant_channel_bist_ren);
    assert (design_channel_bist_bank == mutant_channel_bist_bank);
    assert (design_channel_bist_addr == mutant_channel_bist_addr);
    assert (design_channel_bist_din == mutant_channel_bist_din);
    assert (design_channel_bist_bm == mutant_channel_bist_bm);
    assert (design_link_bist_mode == mutant_link_bist_mode);
    assert (design_link_bist_men == mutant_link_bist_men);
    assert (design_link_bist_wen == mutant_link_bist_wen);
    assert (design_link_bist_ren == mutant_link_bist_ren);
    assert (design_link_bist_addr == mutant_link_bist_addr);
    assert (design_link_bist_din == mutant_link_bist_din);
    assert (design_link_bist_bm == mutant_link_bist_bm);
  end

endmodule
