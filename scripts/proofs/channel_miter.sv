// MUTANT names the mutant's channel module, DESIGN the design's if not sga_channel. BIST_RULE and
// XBAR_RULE add those rules of the channel's environment, and SKIP_REQUEST_RULE or SKIP_ENTRY_RULE
// leave out half of the first. OTHER_DATA gives the mutant other data
// and byte enables outside valid writes, OTHER_DATA_ALWAYS in every cycle. HEAD_CUT feeds the
// mutant's cut ports, and PROBE compares the input registers of two probe copies in place of
// the pins.
`ifndef DESIGN
`define DESIGN sga_channel
`endif

module channel_miter (
  input logic          clk,
  input logic          rst_n,
  input logic          req_valid,
  input logic          req_write,
  input logic [10:0]   req_addr,
  input logic [63:0]   req_data,
  input logic [7:0]    req_be,
  input logic [7:0]    req_tag,
  input logic          bist_mode,
  input logic          bist_men,
  input logic          bist_wen,
  input logic          bist_ren,
  input logic [1:0]    bist_bank,
  input logic [8:0]    bist_addr,
  input logic [63:0]   bist_din,
  input logic [63:0]   bist_bm,
  input logic          test_mode,
  input logic          scan_en,
  input logic          scan_in,
  input logic [63:0]   other_data,
  input logic [7:0]    other_be,
  input logic [63:0]   other_head_data,
  input logic [7:0]    other_head_be
);

  logic        design_crd_valid;
  logic        design_rsp_valid;
  logic [7:0]  design_rsp_tag;
  logic [63:0] design_rsp_data;
  logic [63:0] design_bist_dout;
  logic        design_bist_idle;
  logic        design_scan_out;
  logic        mutant_crd_valid;
  logic        mutant_rsp_valid;
  logic [7:0]  mutant_rsp_tag;
  logic [63:0] mutant_rsp_data;
  logic [63:0] mutant_bist_dout;
  logic        mutant_bist_idle;
  logic        mutant_scan_out;
  logic [63:0] mutant_req_data;
  logic [7:0]  mutant_req_be;
  logic        design_probe_write;
  logic [63:0] design_probe_data;
  logic [7:0]  design_probe_be;
  logic        mutant_probe_write;
  logic [63:0] mutant_probe_data;
  logic [7:0]  mutant_probe_be;

`ifdef OTHER_DATA
  assign mutant_req_data = (req_valid && req_write) ? req_data : other_data;
  assign mutant_req_be = (req_valid && req_write) ? req_be : other_be;
`elsif OTHER_DATA_ALWAYS
  assign mutant_req_data = other_data;
  assign mutant_req_be = other_be;
`else
  assign mutant_req_data = req_data;
  assign mutant_req_be = req_be;
`endif

  `DESIGN design (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_data(req_data),
    .req_be(req_be),
    .req_tag(req_tag),
    .crd_valid(design_crd_valid),
    .rsp_valid(design_rsp_valid),
    .rsp_tag(design_rsp_tag),
    .rsp_data(design_rsp_data),
    .bist_mode(bist_mode),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_bank(bist_bank),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_bm(bist_bm),
    .bist_dout(design_bist_dout),
    .bist_idle(design_bist_idle),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
`ifdef PROBE
    .scan_out(design_scan_out),
    .probe_write(design_probe_write),
    .probe_data(design_probe_data),
    .probe_be(design_probe_be)
`else
    .scan_out(design_scan_out)
`endif
  );

  `MUTANT mutant (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_data(mutant_req_data),
    .req_be(mutant_req_be),
    .req_tag(req_tag),
    .crd_valid(mutant_crd_valid),
    .rsp_valid(mutant_rsp_valid),
    .rsp_tag(mutant_rsp_tag),
    .rsp_data(mutant_rsp_data),
    .bist_mode(bist_mode),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_bank(bist_bank),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_bm(bist_bm),
    .bist_dout(mutant_bist_dout),
    .bist_idle(mutant_bist_idle),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
`ifdef PROBE
    .scan_out(mutant_scan_out),
    .probe_write(mutant_probe_write),
    .probe_data(mutant_probe_data),
    .probe_be(mutant_probe_be)
`elsif HEAD_CUT
    .scan_out(mutant_scan_out),
    .cut_data(other_head_data),
    .cut_be(other_head_be)
`else
    .scan_out(mutant_scan_out)
`endif
  );

  // functional mode, from a reset
  always @* begin
    assume (!test_mode);
    assume (!scan_en);
    if ($initstate) begin
      assume (!rst_n);
    end
  end

  logic req_valid_last = 1'b0;
  logic bist_mode_last = 1'b0;

  always @(posedge clk) begin
    req_valid_last <= req_valid;
    bist_mode_last <= bist_mode;
  end

`ifdef BIST_RULE
  // no request in BIST mode, which the top enters only with the channel drained
  always @* begin
`ifndef SKIP_REQUEST_RULE
    if (bist_mode) begin
      assume (!req_valid);
    end
`endif
`ifndef SKIP_ENTRY_RULE
    if (bist_mode && !bist_mode_last) begin
      assume (design_bist_idle && !req_valid_last);
    end
`endif
  end
`endif

`ifdef XBAR_RULE
  // a write never directly follows another request
  always @* begin
    if (req_valid && req_write) begin
      assume (!req_valid_last);
    end
  end
`endif

`ifdef PROBE
  // input register, data and byte enables of a write
  always @* begin
    assert (design_probe_write == mutant_probe_write);
    if (design_probe_write) begin
      assert (design_probe_data == mutant_probe_data);
      assert (design_probe_be == mutant_probe_be);
    end
  end
`else
  // channel pins
  always @* begin
    assert (design_crd_valid == mutant_crd_valid);
    assert (design_rsp_valid == mutant_rsp_valid);
    assert (design_rsp_tag == mutant_rsp_tag);
    assert (design_rsp_data == mutant_rsp_data);
    assert (design_bist_dout == mutant_bist_dout);
    assert (design_bist_idle == mutant_bist_idle);
    assert (design_scan_out == mutant_scan_out);
  end
`endif

endmodule
