// MUTANT names the mutant's splitter module. LINK_BIST_RULE keeps commands and BIST accesses
// to their modes, as the top does, and SKIP_COMMAND_RULE or SKIP_ACCESS_RULE leave out one half.
module splitter_miter (
  input logic         clk,
  input logic         rst_n,
  input logic         test_mode,
  input logic [3:0]   head_valid,
  input logic [11:0]  head_op,
  input logic [19:0]  head_tag,
  input logic [39:0]  head_cell,
  input logic [23:0]  head_offset,
  input logic [19:0]  head_len,
  input logic [43:0]  head_link,
  input logic [31:0]  head_need,
  input logic [47:0]  voq_used,
  input logic [11:0]  wslot_grant,
  input logic         win_free_valid,
  input logic [3:0]   win_free_slot,
  input logic         ack_ready,
  input logic [3:0]   wr_loaded,
  input logic         bist_mode,
  input logic [1:0]   bist_men,
  input logic         bist_wen,
  input logic         bist_ren,
  input logic [8:0]   bist_addr,
  input logic [15:0]  bist_din,
  input logic [15:0]  bist_bm
);

  logic [3:0]   design_head_pop;
  logic         design_enq_valid;
  logic [1:0]   design_enq_cluster;
  logic [31:0]  design_enq_need;
  logic [167:0] design_enq_header;
  logic         design_fill_valid;
  logic [9:0]   design_fill_cell;
  logic         design_fill_void;
  logic         design_win_alloc_valid;
  logic [3:0]   design_win_alloc_slot;
  logic [1:0]   design_win_alloc_cluster;
  logic [4:0]   design_win_alloc_tag;
  logic [4:0]   design_win_alloc_offset;
  logic [4:0]   design_win_alloc_len;
  logic [2:0]   design_win_alloc_words;
  logic         design_win_void_valid;
  logic [3:0]   design_win_void_slot;
  logic [2:0]   design_win_void_words;
  logic [4:0]   design_win_void_len;
  logic         design_ack_valid;
  logic [1:0]   design_ack_cluster;
  logic [4:0]   design_ack_tag;
  logic [2:0]   design_ack_op;
  logic [1:0]   design_ack_status;
  logic [15:0]  design_ack_data;
  logic         design_wr_setup_valid;
  logic [1:0]   design_wr_setup_cluster;
  logic [2:0]   design_wr_setup_offset;
  logic [4:0]   design_wr_setup_len;
  logic         design_pull_req_valid;
  logic [1:0]   design_pull_req_cluster;
  logic [4:0]   design_pull_req_tag;
  logic [4:0]   design_pull_req_len;
  logic         design_idle;
  logic [1:0]   design_link_men;
  logic         design_link_read;
  logic         design_link_write;
  logic [9:0]   design_link_cell;
  logic [10:0]  design_link_din;
  logic [10:0]  design_link_entry;
  logic [15:0]  design_link_bist_dout;
  logic [3:0]   mutant_head_pop;
  logic         mutant_enq_valid;
  logic [1:0]   mutant_enq_cluster;
  logic [31:0]  mutant_enq_need;
  logic [167:0] mutant_enq_header;
  logic         mutant_fill_valid;
  logic [9:0]   mutant_fill_cell;
  logic         mutant_fill_void;
  logic         mutant_win_alloc_valid;
  logic [3:0]   mutant_win_alloc_slot;
  logic [1:0]   mutant_win_alloc_cluster;
  logic [4:0]   mutant_win_alloc_tag;
  logic [4:0]   mutant_win_alloc_offset;
  logic [4:0]   mutant_win_alloc_len;
  logic [2:0]   mutant_win_alloc_words;
  logic         mutant_win_void_valid;
  logic [3:0]   mutant_win_void_slot;
  logic [2:0]   mutant_win_void_words;
  logic [4:0]   mutant_win_void_len;
  logic         mutant_ack_valid;
  logic [1:0]   mutant_ack_cluster;
  logic [4:0]   mutant_ack_tag;
  logic [2:0]   mutant_ack_op;
  logic [1:0]   mutant_ack_status;
  logic [15:0]  mutant_ack_data;
  logic         mutant_wr_setup_valid;
  logic [1:0]   mutant_wr_setup_cluster;
  logic [2:0]   mutant_wr_setup_offset;
  logic [4:0]   mutant_wr_setup_len;
  logic         mutant_pull_req_valid;
  logic [1:0]   mutant_pull_req_cluster;
  logic [4:0]   mutant_pull_req_tag;
  logic [4:0]   mutant_pull_req_len;
  logic         mutant_idle;
  logic [1:0]   mutant_link_men;
  logic         mutant_link_read;
  logic         mutant_link_write;
  logic [9:0]   mutant_link_cell;
  logic [10:0]  mutant_link_din;
  logic [10:0]  mutant_link_entry;
  logic [15:0]  mutant_link_bist_dout;

  sga_splitter design (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .head_valid(head_valid),
    .head_op(head_op),
    .head_tag(head_tag),
    .head_cell(head_cell),
    .head_offset(head_offset),
    .head_len(head_len),
    .head_link(head_link),
    .head_need(head_need),
    .voq_used(voq_used),
    .wslot_grant(wslot_grant),
    .win_free_valid(win_free_valid),
    .win_free_slot(win_free_slot),
    .ack_ready(ack_ready),
    .wr_loaded(wr_loaded),
    .head_pop(design_head_pop),
    .enq_valid(design_enq_valid),
    .enq_cluster(design_enq_cluster),
    .enq_need(design_enq_need),
    .enq_header(design_enq_header),
    .fill_valid(design_fill_valid),
    .fill_cell(design_fill_cell),
    .fill_void(design_fill_void),
    .win_alloc_valid(design_win_alloc_valid),
    .win_alloc_slot(design_win_alloc_slot),
    .win_alloc_cluster(design_win_alloc_cluster),
    .win_alloc_tag(design_win_alloc_tag),
    .win_alloc_offset(design_win_alloc_offset),
    .win_alloc_len(design_win_alloc_len),
    .win_alloc_words(design_win_alloc_words),
    .win_void_valid(design_win_void_valid),
    .win_void_slot(design_win_void_slot),
    .win_void_words(design_win_void_words),
    .win_void_len(design_win_void_len),
    .ack_valid(design_ack_valid),
    .ack_cluster(design_ack_cluster),
    .ack_tag(design_ack_tag),
    .ack_op(design_ack_op),
    .ack_status(design_ack_status),
    .ack_data(design_ack_data),
    .wr_setup_valid(design_wr_setup_valid),
    .wr_setup_cluster(design_wr_setup_cluster),
    .wr_setup_offset(design_wr_setup_offset),
    .wr_setup_len(design_wr_setup_len),
    .pull_req_valid(design_pull_req_valid),
    .pull_req_cluster(design_pull_req_cluster),
    .pull_req_tag(design_pull_req_tag),
    .pull_req_len(design_pull_req_len),
    .idle(design_idle),
    .link_men(design_link_men),
    .link_read(design_link_read),
    .link_write(design_link_write),
    .link_cell(design_link_cell),
    .link_din(design_link_din),
    .link_entry(design_link_entry)
  );

  sga_link_mem design_link (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .men(design_link_men),
    .read(design_link_read),
    .write(design_link_write),
    .lookup_cell(design_link_cell),
    .din(design_link_din),
    .entry(design_link_entry),
    .bist_mode(bist_mode),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_bm(bist_bm),
    .bist_dout(design_link_bist_dout)
  );

  `MUTANT mutant (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .head_valid(head_valid),
    .head_op(head_op),
    .head_tag(head_tag),
    .head_cell(head_cell),
    .head_offset(head_offset),
    .head_len(head_len),
    .head_link(head_link),
    .head_need(head_need),
    .voq_used(voq_used),
    .wslot_grant(wslot_grant),
    .win_free_valid(win_free_valid),
    .win_free_slot(win_free_slot),
    .ack_ready(ack_ready),
    .wr_loaded(wr_loaded),
    .head_pop(mutant_head_pop),
    .enq_valid(mutant_enq_valid),
    .enq_cluster(mutant_enq_cluster),
    .enq_need(mutant_enq_need),
    .enq_header(mutant_enq_header),
    .fill_valid(mutant_fill_valid),
    .fill_cell(mutant_fill_cell),
    .fill_void(mutant_fill_void),
    .win_alloc_valid(mutant_win_alloc_valid),
    .win_alloc_slot(mutant_win_alloc_slot),
    .win_alloc_cluster(mutant_win_alloc_cluster),
    .win_alloc_tag(mutant_win_alloc_tag),
    .win_alloc_offset(mutant_win_alloc_offset),
    .win_alloc_len(mutant_win_alloc_len),
    .win_alloc_words(mutant_win_alloc_words),
    .win_void_valid(mutant_win_void_valid),
    .win_void_slot(mutant_win_void_slot),
    .win_void_words(mutant_win_void_words),
    .win_void_len(mutant_win_void_len),
    .ack_valid(mutant_ack_valid),
    .ack_cluster(mutant_ack_cluster),
    .ack_tag(mutant_ack_tag),
    .ack_op(mutant_ack_op),
    .ack_status(mutant_ack_status),
    .ack_data(mutant_ack_data),
    .wr_setup_valid(mutant_wr_setup_valid),
    .wr_setup_cluster(mutant_wr_setup_cluster),
    .wr_setup_offset(mutant_wr_setup_offset),
    .wr_setup_len(mutant_wr_setup_len),
    .pull_req_valid(mutant_pull_req_valid),
    .pull_req_cluster(mutant_pull_req_cluster),
    .pull_req_tag(mutant_pull_req_tag),
    .pull_req_len(mutant_pull_req_len),
    .idle(mutant_idle),
    .link_men(mutant_link_men),
    .link_read(mutant_link_read),
    .link_write(mutant_link_write),
    .link_cell(mutant_link_cell),
    .link_din(mutant_link_din),
    .link_entry(mutant_link_entry)
  );

  sga_link_mem mutant_link (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .men(mutant_link_men),
    .read(mutant_link_read),
    .write(mutant_link_write),
    .lookup_cell(mutant_link_cell),
    .din(mutant_link_din),
    .entry(mutant_link_entry),
    .bist_mode(bist_mode),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_bm(bist_bm),
    .bist_dout(mutant_link_bist_dout)
  );

  // functional mode, from a reset
  always @* begin
    assume (!test_mode);
    if ($initstate) begin
      assume (!rst_n);
    end
  end

`ifdef LINK_BIST_RULE
  // no command in BIST mode, and BIST accesses only in it
  always @* begin
`ifndef SKIP_COMMAND_RULE
    if (bist_mode) begin
      assume (head_valid == 4'b0000);
    end
`endif
`ifndef SKIP_ACCESS_RULE
    if (bist_men != 2'b00) begin
      assume (bist_mode);
    end
`endif
  end
`endif

  // the BIST port takes link read data in the cycle after the read
  logic bist_read_last = 1'b0;

  always @(posedge clk) begin
    bist_read_last <= (bist_men != 2'b00) && bist_ren;
  end

  // splitter pins, each field where its user takes it
  always @* begin
    assert (design_head_pop == mutant_head_pop);
    assert (design_enq_valid == mutant_enq_valid);
    assert (design_enq_cluster == mutant_enq_cluster);
    assert (design_enq_need == mutant_enq_need);
    assert (design_enq_header == mutant_enq_header);
    assert (design_fill_valid == mutant_fill_valid);
    if (design_fill_valid) begin
      assert (design_fill_cell == mutant_fill_cell);
      assert (design_fill_void == mutant_fill_void);
    end
    assert (design_win_alloc_valid == mutant_win_alloc_valid);
    assert (design_win_alloc_slot == mutant_win_alloc_slot);
    assert (design_win_alloc_cluster == mutant_win_alloc_cluster);
    assert (design_win_alloc_tag == mutant_win_alloc_tag);
    assert (design_win_alloc_offset == mutant_win_alloc_offset);
    assert (design_win_alloc_len == mutant_win_alloc_len);
    assert (design_win_alloc_words == mutant_win_alloc_words);
    assert (design_win_void_valid == mutant_win_void_valid);
    assert (design_win_void_slot == mutant_win_void_slot);
    assert (design_win_void_words == mutant_win_void_words);
    assert (design_win_void_len == mutant_win_void_len);
    assert (design_ack_valid == mutant_ack_valid);
    assert (design_ack_cluster == mutant_ack_cluster);
    assert (design_ack_tag == mutant_ack_tag);
    assert (design_ack_op == mutant_ack_op);
    assert (design_ack_status == mutant_ack_status);
    if (design_ack_valid) begin
      assert (design_ack_data == mutant_ack_data);
    end
    assert (design_wr_setup_valid == mutant_wr_setup_valid);
    assert (design_wr_setup_cluster == mutant_wr_setup_cluster);
    assert (design_wr_setup_offset == mutant_wr_setup_offset);
    assert (design_wr_setup_len == mutant_wr_setup_len);
    assert (design_pull_req_valid == mutant_pull_req_valid);
    assert (design_pull_req_cluster == mutant_pull_req_cluster);
    assert (design_pull_req_tag == mutant_pull_req_tag);
    assert (design_pull_req_len == mutant_pull_req_len);
    assert (design_idle == mutant_idle);
    if (bist_read_last) begin
      assert (design_link_bist_dout == mutant_link_bist_dout);
    end
  end

endmodule
