// MUTANT names the mutant's crossbar module. With CHANNEL_RULE the write data and byte
// enables of channel 2 are compared only with a valid write, the one request that uses them.
// rst_n is the pin, which reaches the crossbar through the top's reset synchronizer.
// OTHER_FILL gives the mutant other fill fields while fill_valid is 0, OTHER_FILL_ALWAYS always.
module xbar_miter (
  input logic          clk,
  input logic          rst_n,
  input logic          test_mode,
  input logic          enq_valid,
  input logic [1:0]    enq_cluster,
  input logic [31:0]   enq_need,
  input logic [167:0]  enq_header,
  input logic          fill_valid,
  input logic [9:0]    fill_cell,
  input logic          fill_void,
  input logic [1023:0] wslot_data,
  input logic [11:0]   wslot_offset,
  input logic [19:0]   wslot_len,
  input logic          dma_enq_valid,
  input logic          dma_enq_write,
  input logic [9:0]    dma_enq_cell,
  input logic          dma_enq_slot,
  input logic [511:0]  dma_enq_data,
  input logic [3:0]    crd_valid,
  input logic [9:0]    other_fill_cell,
  input logic          other_fill_void
);

  logic         core_rst_n;
  logic [47:0]  design_voq_used;
  logic [11:0]  design_wslot_grant;
  logic         design_dma_enq_ready;
  logic         design_dma_busy;
  logic [3:0]   design_dma_taken;
  logic [3:0]   design_req_valid;
  logic [3:0]   design_req_write;
  logic [43:0]  design_req_addr;
  logic [255:0] design_req_data;
  logic [31:0]  design_req_be;
  logic [31:0]  design_req_tag;
  logic         design_idle;
  logic [47:0]  mutant_voq_used;
  logic [11:0]  mutant_wslot_grant;
  logic         mutant_dma_enq_ready;
  logic         mutant_dma_busy;
  logic [3:0]   mutant_dma_taken;
  logic [3:0]   mutant_req_valid;
  logic [3:0]   mutant_req_write;
  logic [43:0]  mutant_req_addr;
  logic [255:0] mutant_req_data;
  logic [31:0]  mutant_req_be;
  logic [31:0]  mutant_req_tag;
  logic         mutant_idle;
  logic [9:0]   mutant_fill_cell;
  logic         mutant_fill_void;

`ifdef OTHER_FILL
  assign mutant_fill_cell = fill_valid ? fill_cell : other_fill_cell;
  assign mutant_fill_void = fill_valid ? fill_void : other_fill_void;
`elsif OTHER_FILL_ALWAYS
  assign mutant_fill_cell = other_fill_cell;
  assign mutant_fill_void = other_fill_void;
`else
  assign mutant_fill_cell = fill_cell;
  assign mutant_fill_void = fill_void;
`endif

  sga_reset_sync u_reset_sync (
    .clk(clk),
    .arst_n(rst_n),
    .test_mode(test_mode),
    .rst_n(core_rst_n)
  );

  sga_req_xbar design (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .enq_valid(enq_valid),
    .enq_cluster(enq_cluster),
    .enq_need(enq_need),
    .enq_header(enq_header),
    .fill_valid(fill_valid),
    .fill_cell(fill_cell),
    .fill_void(fill_void),
    .voq_used(design_voq_used),
    .wslot_data(wslot_data),
    .wslot_offset(wslot_offset),
    .wslot_len(wslot_len),
    .wslot_grant(design_wslot_grant),
    .dma_enq_valid(dma_enq_valid),
    .dma_enq_ready(design_dma_enq_ready),
    .dma_enq_write(dma_enq_write),
    .dma_enq_cell(dma_enq_cell),
    .dma_enq_slot(dma_enq_slot),
    .dma_enq_data(dma_enq_data),
    .dma_busy(design_dma_busy),
    .dma_taken(design_dma_taken),
    .req_valid(design_req_valid),
    .req_write(design_req_write),
    .req_addr(design_req_addr),
    .req_data(design_req_data),
    .req_be(design_req_be),
    .req_tag(design_req_tag),
    .crd_valid(crd_valid),
    .idle(design_idle)
  );

  `MUTANT mutant (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .enq_valid(enq_valid),
    .enq_cluster(enq_cluster),
    .enq_need(enq_need),
    .enq_header(enq_header),
    .fill_valid(fill_valid),
    .fill_cell(mutant_fill_cell),
    .fill_void(mutant_fill_void),
    .voq_used(mutant_voq_used),
    .wslot_data(wslot_data),
    .wslot_offset(wslot_offset),
    .wslot_len(wslot_len),
    .wslot_grant(mutant_wslot_grant),
    .dma_enq_valid(dma_enq_valid),
    .dma_enq_ready(mutant_dma_enq_ready),
    .dma_enq_write(dma_enq_write),
    .dma_enq_cell(dma_enq_cell),
    .dma_enq_slot(dma_enq_slot),
    .dma_enq_data(dma_enq_data),
    .dma_busy(mutant_dma_busy),
    .dma_taken(mutant_dma_taken),
    .req_valid(mutant_req_valid),
    .req_write(mutant_req_write),
    .req_addr(mutant_req_addr),
    .req_data(mutant_req_data),
    .req_be(mutant_req_be),
    .req_tag(mutant_req_tag),
    .crd_valid(crd_valid),
    .idle(mutant_idle)
  );

  // functional mode, from a reset
  always @* begin
    assume (!test_mode);
    if ($initstate) begin
      assume (!rst_n);
    end
  end

  // crossbar pins
  always @* begin
    assert (design_voq_used == mutant_voq_used);
    assert (design_wslot_grant == mutant_wslot_grant);
    assert (design_dma_enq_ready == mutant_dma_enq_ready);
    assert (design_dma_busy == mutant_dma_busy);
    assert (design_dma_taken == mutant_dma_taken);
    assert (design_req_valid == mutant_req_valid);
    assert (design_req_write == mutant_req_write);
    assert (design_req_addr == mutant_req_addr);
    assert (design_req_tag == mutant_req_tag);
    assert (design_idle == mutant_idle);
    for (int ch = 0; ch < 4; ch++) begin
`ifdef CHANNEL_RULE
      if (ch != 2 || (design_req_valid[ch] && design_req_write[ch])) begin
`else
      begin
`endif
        assert (design_req_data[64*ch +: 64] == mutant_req_data[64*ch +: 64]);
        assert (design_req_be[8*ch +: 8] == mutant_req_be[8*ch +: 8]);
      end
    end
  end

endmodule
