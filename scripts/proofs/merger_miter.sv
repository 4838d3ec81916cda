// The merger twice, the second taking other acknowledgement data while ack_valid is 0,
// or in every cycle with OTHER_ALWAYS.
module merger_miter (
  input logic          clk,
  input logic          rst_n,
  input logic          test_mode,
  input logic          win_alloc_valid,
  input logic [3:0]    win_alloc_slot,
  input logic [1:0]    win_alloc_cluster,
  input logic [4:0]    win_alloc_tag,
  input logic [4:0]    win_alloc_offset,
  input logic [4:0]    win_alloc_len,
  input logic [2:0]    win_alloc_words,
  input logic          win_void_valid,
  input logic [3:0]    win_void_slot,
  input logic [2:0]    win_void_words,
  input logic [4:0]    win_void_len,
  input logic [63:0]   arrive_slot,
  input logic [19:0]   arrive_word,
  input logic [255:0]  arrive_data,
  input logic          ack_valid,
  input logic [1:0]    ack_cluster,
  input logic [4:0]    ack_tag,
  input logic [2:0]    ack_op,
  input logic [1:0]    ack_status,
  input logic [15:0]   ack_data,
  input logic          pull_rsp_valid,
  input logic [1:0]    pull_rsp_cluster,
  input logic [255:0]  pull_rsp_data,
  input logic          wr_setup_valid,
  input logic [1:0]    wr_setup_cluster,
  input logic [2:0]    wr_setup_offset,
  input logic [4:0]    wr_setup_len,
  input logic [11:0]   wslot_grant,
  input logic [15:0]   other_ack_data
);

  logic          design_win_free_valid;
  logic [3:0]    design_win_free_slot;
  logic          design_ack_ready;
  logic          design_push_valid;
  logic [1:0]    design_push_cluster;
  logic [4:0]    design_push_tag;
  logic [2:0]    design_push_op;
  logic [1:0]    design_push_status;
  logic [255:0]  design_push_data;
  logic [3:0]    design_wr_loaded;
  logic [1023:0] design_wslot_data;
  logic [11:0]   design_wslot_offset;
  logic [19:0]   design_wslot_len;
  logic          design_idle;
  logic          mutant_win_free_valid;
  logic [3:0]    mutant_win_free_slot;
  logic          mutant_ack_ready;
  logic          mutant_push_valid;
  logic [1:0]    mutant_push_cluster;
  logic [4:0]    mutant_push_tag;
  logic [2:0]    mutant_push_op;
  logic [1:0]    mutant_push_status;
  logic [255:0]  mutant_push_data;
  logic [3:0]    mutant_wr_loaded;
  logic [1023:0] mutant_wslot_data;
  logic [11:0]   mutant_wslot_offset;
  logic [19:0]   mutant_wslot_len;
  logic          mutant_idle;
  logic [15:0]   mutant_ack_data;

  // the acknowledgement's data counts only while it is valid
`ifdef OTHER_ALWAYS
  assign mutant_ack_data = other_ack_data;
`else
  assign mutant_ack_data = ack_valid ? ack_data : other_ack_data;
`endif

  sga_merger design (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .win_alloc_valid(win_alloc_valid),
    .win_alloc_slot(win_alloc_slot),
    .win_alloc_cluster(win_alloc_cluster),
    .win_alloc_tag(win_alloc_tag),
    .win_alloc_offset(win_alloc_offset),
    .win_alloc_len(win_alloc_len),
    .win_alloc_words(win_alloc_words),
    .win_void_valid(win_void_valid),
    .win_void_slot(win_void_slot),
    .win_void_words(win_void_words),
    .win_void_len(win_void_len),
    .win_free_valid(design_win_free_valid),
    .win_free_slot(design_win_free_slot),
    .arrive_slot(arrive_slot),
    .arrive_word(arrive_word),
    .arrive_data(arrive_data),
    .ack_valid(ack_valid),
    .ack_ready(design_ack_ready),
    .ack_cluster(ack_cluster),
    .ack_tag(ack_tag),
    .ack_op(ack_op),
    .ack_status(ack_status),
    .ack_data(ack_data),
    .push_valid(design_push_valid),
    .push_cluster(design_push_cluster),
    .push_tag(design_push_tag),
    .push_op(design_push_op),
    .push_status(design_push_status),
    .push_data(design_push_data),
    .pull_rsp_valid(pull_rsp_valid),
    .pull_rsp_cluster(pull_rsp_cluster),
    .pull_rsp_data(pull_rsp_data),
    .wr_setup_valid(wr_setup_valid),
    .wr_setup_cluster(wr_setup_cluster),
    .wr_setup_offset(wr_setup_offset),
    .wr_setup_len(wr_setup_len),
    .wr_loaded(design_wr_loaded),
    .wslot_data(design_wslot_data),
    .wslot_offset(design_wslot_offset),
    .wslot_len(design_wslot_len),
    .wslot_grant(wslot_grant),
    .idle(design_idle)
  );

  sga_merger mutant (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .win_alloc_valid(win_alloc_valid),
    .win_alloc_slot(win_alloc_slot),
    .win_alloc_cluster(win_alloc_cluster),
    .win_alloc_tag(win_alloc_tag),
    .win_alloc_offset(win_alloc_offset),
    .win_alloc_len(win_alloc_len),
    .win_alloc_words(win_alloc_words),
    .win_void_valid(win_void_valid),
    .win_void_slot(win_void_slot),
    .win_void_words(win_void_words),
    .win_void_len(win_void_len),
    .win_free_valid(mutant_win_free_valid),
    .win_free_slot(mutant_win_free_slot),
    .arrive_slot(arrive_slot),
    .arrive_word(arrive_word),
    .arrive_data(arrive_data),
    .ack_valid(ack_valid),
    .ack_ready(mutant_ack_ready),
    .ack_cluster(ack_cluster),
    .ack_tag(ack_tag),
    .ack_op(ack_op),
    .ack_status(ack_status),
    .ack_data(mutant_ack_data),
    .push_valid(mutant_push_valid),
    .push_cluster(mutant_push_cluster),
    .push_tag(mutant_push_tag),
    .push_op(mutant_push_op),
    .push_status(mutant_push_status),
    .push_data(mutant_push_data),
    .pull_rsp_valid(pull_rsp_valid),
    .pull_rsp_cluster(pull_rsp_cluster),
    .pull_rsp_data(pull_rsp_data),
    .wr_setup_valid(wr_setup_valid),
    .wr_setup_cluster(wr_setup_cluster),
    .wr_setup_offset(wr_setup_offset),
    .wr_setup_len(wr_setup_len),
    .wr_loaded(mutant_wr_loaded),
    .wslot_data(mutant_wslot_data),
    .wslot_offset(mutant_wslot_offset),
    .wslot_len(mutant_wslot_len),
    .wslot_grant(wslot_grant),
    .idle(mutant_idle)
  );

  // functional mode, from a reset
  always @* begin
    assume (!test_mode);
    if ($initstate) begin
      assume (!rst_n);
    end
  end

  always @* begin
    assert (design_win_free_valid == mutant_win_free_valid);
    assert (design_win_free_slot == mutant_win_free_slot);
    assert (design_ack_ready == mutant_ack_ready);
    assert (design_push_valid == mutant_push_valid);
    assert (design_push_cluster == mutant_push_cluster);
    assert (design_push_tag == mutant_push_tag);
    assert (design_push_op == mutant_push_op);
    assert (design_push_status == mutant_push_status);
    assert (design_push_data == mutant_push_data);
    assert (design_wr_loaded == mutant_wr_loaded);
    assert (design_wslot_data == mutant_wslot_data);
    assert (design_wslot_offset == mutant_wslot_offset);
    assert (design_wslot_len == mutant_wslot_len);
    assert (design_idle == mutant_idle);
  end

endmodule
