// The crossbar's rule at each channel port: a write never directly follows another request.
// READ_RULE asks the same of a read, which the crossbar does not keep.
module xbar_rule (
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
  input logic [3:0]    crd_valid
);

  logic [47:0]  voq_used;
  logic [11:0]  wslot_grant;
  logic         dma_enq_ready;
  logic         dma_busy;
  logic [3:0]   dma_taken;
  logic [3:0]   req_valid;
  logic [3:0]   req_write;
  logic [43:0]  req_addr;
  logic [255:0] req_data;
  logic [31:0]  req_be;
  logic [31:0]  req_tag;
  logic         idle;

  sga_req_xbar design (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .enq_valid(enq_valid),
    .enq_cluster(enq_cluster),
    .enq_need(enq_need),
    .enq_header(enq_header),
    .fill_valid(fill_valid),
    .fill_cell(fill_cell),
    .fill_void(fill_void),
    .voq_used(voq_used),
    .wslot_data(wslot_data),
    .wslot_offset(wslot_offset),
    .wslot_len(wslot_len),
    .wslot_grant(wslot_grant),
    .dma_enq_valid(dma_enq_valid),
    .dma_enq_ready(dma_enq_ready),
    .dma_enq_write(dma_enq_write),
    .dma_enq_cell(dma_enq_cell),
    .dma_enq_slot(dma_enq_slot),
    .dma_enq_data(dma_enq_data),
    .dma_busy(dma_busy),
    .dma_taken(dma_taken),
    .req_valid(req_valid),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_data(req_data),
    .req_be(req_be),
    .req_tag(req_tag),
    .crd_valid(crd_valid),
    .idle(idle)
  );

  // functional mode, from a reset
  always @* begin
    assume (!test_mode);
    if ($initstate) begin
      assume (!rst_n);
    end
  end

  logic [3:0] req_valid_last = 4'b0000;

  always @(posedge clk) begin
    req_valid_last <= req_valid;
  end

  always @* begin
    for (int ch = 0; ch < 4; ch++) begin
`ifdef READ_RULE
      if (req_valid[ch] && !req_write[ch]) begin
`else
      if (req_valid[ch] && req_write[ch]) begin
`endif
        assert (!req_valid_last[ch]);
      end
    end
  end

endmodule
