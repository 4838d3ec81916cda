module sga_top
  import sga_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dma_clk,
  input  logic         dma_rst_n,

  input  logic         cmd0_valid,
  output logic         cmd0_ready,
  input  logic [2:0]   cmd0_op,
  input  logic [4:0]   cmd0_tag,
  input  logic [9:0]   cmd0_cell,
  input  logic [5:0]   cmd0_offset,
  input  logic [4:0]   cmd0_len,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  cmd0_link,
  // verilator lint_on UNUSEDSIGNAL

  input  logic         cmd1_valid,
  output logic         cmd1_ready,
  input  logic [2:0]   cmd1_op,
  input  logic [4:0]   cmd1_tag,
  input  logic [9:0]   cmd1_cell,
  input  logic [5:0]   cmd1_offset,
  input  logic [4:0]   cmd1_len,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  cmd1_link,
  // verilator lint_on UNUSEDSIGNAL

  input  logic         cmd2_valid,
  output logic         cmd2_ready,
  input  logic [2:0]   cmd2_op,
  input  logic [4:0]   cmd2_tag,
  input  logic [9:0]   cmd2_cell,
  input  logic [5:0]   cmd2_offset,
  input  logic [4:0]   cmd2_len,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  cmd2_link,
  // verilator lint_on UNUSEDSIGNAL

  input  logic         cmd3_valid,
  output logic         cmd3_ready,
  input  logic [2:0]   cmd3_op,
  input  logic [4:0]   cmd3_tag,
  input  logic [9:0]   cmd3_cell,
  input  logic [5:0]   cmd3_offset,
  input  logic [4:0]   cmd3_len,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  cmd3_link,
  // verilator lint_on UNUSEDSIGNAL

  output logic         push_valid,
  output logic [1:0]   push_cluster,
  output logic [4:0]   push_tag,
  output logic [2:0]   push_op,
  output logic [1:0]   push_status,
  output logic [255:0] push_data,

  output logic         pull_req_valid,
  output logic [1:0]   pull_req_cluster,
  output logic [4:0]   pull_req_tag,
  output logic [4:0]   pull_req_len,
  input  logic         pull_rsp_valid,
  input  logic [1:0]   pull_rsp_cluster,
  input  logic [255:0] pull_rsp_data,

  input  logic         dma_in_valid,
  output logic         dma_in_ready,
  input  logic         dma_in_write,
  input  logic [9:0]   dma_in_cell,
  input  logic [3:0]   dma_in_tag,
  input  logic [127:0] dma_in_data,

  output logic         dma_out_valid,
  input  logic         dma_out_ready,
  output logic         dma_out_write,
  output logic [9:0]   dma_out_cell,
  output logic [3:0]   dma_out_tag,
  output logic [127:0] dma_out_data,

  input  logic         bist_en,
  output logic         bist_ready,
  input  logic [4:0]   bist_sel,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [8:0]   bist_addr,
  input  logic [63:0]  bist_din,
  input  logic [63:0]  bist_bm,
  output logic [63:0]  bist_dout,

  input  logic         test_mode,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out
);

  localparam int HEADER_BITS = 21;

  // core reset, straight to every core unit and channel
  logic core_rst_n;

  sga_reset_sync u_reset_sync (
    .clk(clk),
    .arst_n(rst_n),
    .test_mode(test_mode),
    .rst_n(core_rst_n)
  );

  // command ingress
  logic                          close;
  logic                          cmd_close;
  logic [CLUSTERS-1:0]           cmd_valid;
  logic [CLUSTERS-1:0]           cmd_ready;
  logic [CLUSTERS-1:0][2:0]      cmd_op;
  logic [CLUSTERS-1:0][4:0]      cmd_tag;
  logic [CLUSTERS-1:0][9:0]      cmd_cell;
  logic [CLUSTERS-1:0][5:0]      cmd_offset;
  logic [CLUSTERS-1:0][4:0]      cmd_len;
  logic [CLUSTERS-1:0][10:0]     cmd_link;
  logic [CLUSTERS-1:0]           head_valid;
  logic [CLUSTERS-1:0][2:0]      head_op;
  logic [CLUSTERS-1:0][4:0]      head_tag;
  logic [CLUSTERS-1:0][9:0]      head_cell;
  logic [CLUSTERS-1:0][5:0]      head_offset;
  logic [CLUSTERS-1:0][4:0]      head_len;
  logic [CLUSTERS-1:0][10:0]     head_link;
  logic [CLUSTERS-1:0][CHANNELS-1:0][1:0] head_need;
  logic [CLUSTERS-1:0]           head_pop;
  logic [CLUSTERS-1:0]           ingress_empty;

  // reserved link bits are written as zero, so they are not taken
  assign cmd_valid = {cmd3_valid, cmd2_valid, cmd1_valid, cmd0_valid};
  assign cmd_op = {cmd3_op, cmd2_op, cmd1_op, cmd0_op};
  assign cmd_tag = {cmd3_tag, cmd2_tag, cmd1_tag, cmd0_tag};
  assign cmd_cell = {cmd3_cell, cmd2_cell, cmd1_cell, cmd0_cell};
  assign cmd_offset = {cmd3_offset, cmd2_offset, cmd1_offset, cmd0_offset};
  assign cmd_len = {cmd3_len, cmd2_len, cmd1_len, cmd0_len};
  assign cmd_link = {cmd3_link[10:0], cmd2_link[10:0], cmd1_link[10:0], cmd0_link[10:0]};
  assign {cmd3_ready, cmd2_ready, cmd1_ready, cmd0_ready} = cmd_ready;

  for (genvar c = 0; c < CLUSTERS; c++) begin : g_ingress
    sga_cmd_ingress u_ingress (
      .clk(clk),
      .rst_n(core_rst_n),
      .test_mode(test_mode),
      .cmd_valid(cmd_valid[c]),
      .cmd_ready(cmd_ready[c]),
      .cmd_op(cmd_op[c]),
      .cmd_tag(cmd_tag[c]),
      .cmd_cell(cmd_cell[c]),
      .cmd_offset(cmd_offset[c]),
      .cmd_len(cmd_len[c]),
      .cmd_link(cmd_link[c]),
      .close(cmd_close),
      .head_valid(head_valid[c]),
      .head_op(head_op[c]),
      .head_tag(head_tag[c]),
      .head_cell(head_cell[c]),
      .head_offset(head_offset[c]),
      .head_len(head_len[c]),
      .head_link(head_link[c]),
      .head_need(head_need[c]),
      .head_pop(head_pop[c]),
      .empty(ingress_empty[c])
    );
  end

  // splitter and link table
  logic [1:0]                                link_men;
  logic                                      link_read;
  logic                                      link_write;
  logic [9:0]                                link_cell;
  logic [10:0]                               link_din;
  logic [10:0]                               link_entry;
  logic [CLUSTERS-1:0][CHANNELS-1:0][2:0]    voq_used;
  logic                                      enq_valid;
  logic [1:0]                                enq_cluster;
  logic [CLUSTERS-1:0][CHANNELS-1:0][1:0]    enq_need;
  logic [CHANNELS-1:0][1:0][HEADER_BITS-1:0] enq_header;
  logic                                      fill_valid;
  logic [9:0]                                fill_cell;
  logic                                      fill_void;
  logic [CLUSTERS-1:0][2:0]                  wslot_grant;
  logic [CLUSTERS-1:0][3:0][63:0]            wslot_data;
  logic [CLUSTERS-1:0][2:0]                  wslot_offset;
  logic [CLUSTERS-1:0][4:0]                  wslot_len;
  logic                                      win_alloc_valid;
  logic [3:0]                                win_alloc_slot;
  logic [1:0]                                win_alloc_cluster;
  logic [4:0]                                win_alloc_tag;
  logic [4:0]                                win_alloc_offset;
  logic [4:0]                                win_alloc_len;
  logic [2:0]                                win_alloc_words;
  logic                                      win_void_valid;
  logic [3:0]                                win_void_slot;
  logic [2:0]                                win_void_words;
  logic [4:0]                                win_void_len;
  logic                                      win_free_valid;
  logic [3:0]                                win_free_slot;
  logic                                      ack_valid;
  logic                                      ack_ready;
  logic [1:0]                                ack_cluster;
  logic [4:0]                                ack_tag;
  logic [2:0]                                ack_op;
  logic [1:0]                                ack_status;
  logic [15:0]                               ack_data;
  logic                                      wr_setup_valid;
  logic [1:0]                                wr_setup_cluster;
  logic [2:0]                                wr_setup_offset;
  logic [4:0]                                wr_setup_len;
  logic [CLUSTERS-1:0]                       wr_loaded;
  logic                                      splitter_idle;

  sga_splitter u_splitter (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .head_valid(head_valid),
    .head_op(head_op),
    .head_tag(head_tag),
    .head_cell(head_cell),
    .head_offset(head_offset),
    .head_len(head_len),
    .head_link(head_link),
    .head_need(head_need),
    .head_pop(head_pop),
    .link_men(link_men),
    .link_read(link_read),
    .link_write(link_write),
    .link_cell(link_cell),
    .link_din(link_din),
    .link_entry(link_entry),
    .voq_used(voq_used),
    .enq_valid(enq_valid),
    .enq_cluster(enq_cluster),
    .enq_need(enq_need),
    .enq_header(enq_header),
    .fill_valid(fill_valid),
    .fill_cell(fill_cell),
    .fill_void(fill_void),
    .wslot_grant(wslot_grant),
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
    .win_free_valid(win_free_valid),
    .win_free_slot(win_free_slot),
    .ack_valid(ack_valid),
    .ack_cluster(ack_cluster),
    .ack_tag(ack_tag),
    .ack_op(ack_op),
    .ack_status(ack_status),
    .ack_data(ack_data),
    .ack_ready(ack_ready),
    .wr_setup_valid(wr_setup_valid),
    .wr_setup_cluster(wr_setup_cluster),
    .wr_setup_offset(wr_setup_offset),
    .wr_setup_len(wr_setup_len),
    .wr_loaded(wr_loaded),
    .pull_req_valid(pull_req_valid),
    .pull_req_cluster(pull_req_cluster),
    .pull_req_tag(pull_req_tag),
    .pull_req_len(pull_req_len),
    .idle(splitter_idle)
  );

  logic                bist_mode;
  logic                link_bist_mode;
  logic [1:0]          link_bist_men;
  logic                link_bist_wen;
  logic                link_bist_ren;
  logic [ROW_BITS-1:0] link_bist_addr;
  logic [15:0]         link_bist_din;
  logic [15:0]         link_bist_bm;
  logic [15:0]         link_bist_dout;

  sga_link_mem u_link_mem (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .men(link_men),
    .read(link_read),
    .write(link_write),
    .lookup_cell(link_cell),
    .din(link_din),
    .entry(link_entry),
    .bist_mode(link_bist_mode),
    .bist_men(link_bist_men),
    .bist_wen(link_bist_wen),
    .bist_ren(link_bist_ren),
    .bist_addr(link_bist_addr),
    .bist_din(link_bist_din),
    .bist_bm(link_bist_bm),
    .bist_dout(link_bist_dout)
  );

  // request crossbar
  logic                            dma_enq_valid;
  logic                            dma_enq_ready;
  logic                            dma_enq_write;
  logic [9:0]                      dma_enq_cell;
  logic                            dma_enq_slot;
  logic [511:0]                    dma_enq_data;
  logic                            dma_busy;
  logic [3:0]                      dma_taken;
  logic [CHANNELS-1:0]             req_valid;
  logic [CHANNELS-1:0]             req_write;
  logic [CHANNELS-1:0][10:0]       req_addr;
  logic [CHANNELS-1:0][63:0]       req_data;
  logic [CHANNELS-1:0][7:0]        req_be;
  logic [CHANNELS-1:0][7:0]        req_tag;
  logic [CHANNELS-1:0]             crd_valid;
  logic                            xbar_idle;

  sga_req_xbar u_req_xbar (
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
    .idle(xbar_idle)
  );

  // channels
  logic [CHANNELS-1:0]             rsp_valid;
  logic [CHANNELS-1:0][7:0]        rsp_tag;
  logic [CHANNELS-1:0][63:0]       rsp_data;
  logic [CHANNELS-1:0]             channel_bist_men;
  logic [CHANNELS-1:0]             channel_bist_wen;
  logic [CHANNELS-1:0]             channel_bist_ren;
  logic [1:0]                      channel_bist_bank;
  logic [ROW_BITS-1:0]             channel_bist_addr;
  logic [63:0]                     channel_bist_din;
  logic [63:0]                     channel_bist_bm;
  logic [CHANNELS-1:0][63:0]       channel_bist_dout;
  logic [CHANNELS-1:0]             channel_idle;

  // The channels' scan ports pass the top only while shifting: gated by scan_en, they hold
  // still in the functional mode, where nothing reads them, and carry no timing there.
  logic [3:0] channel_scan_in;
  logic [3:0] channel_scan_out;
  assign channel_scan_in = scan_in[3:0] & {4{scan_en}};
  assign scan_out[3:0] = channel_scan_out & {4{scan_en}};

  sga_channel u_channel0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .req_valid(req_valid[0]),
    .req_write(req_write[0]),
    .req_addr(req_addr[0]),
    .req_data(req_data[0]),
    .req_be(req_be[0]),
    .req_tag(req_tag[0]),
    .crd_valid(crd_valid[0]),
    .rsp_valid(rsp_valid[0]),
    .rsp_tag(rsp_tag[0]),
    .rsp_data(rsp_data[0]),
    .bist_mode(bist_mode),
    .bist_men(channel_bist_men[0]),
    .bist_wen(channel_bist_wen[0]),
    .bist_ren(channel_bist_ren[0]),
    .bist_bank(channel_bist_bank),
    .bist_addr(channel_bist_addr),
    .bist_din(channel_bist_din),
    .bist_bm(channel_bist_bm),
    .bist_dout(channel_bist_dout[0]),
    .bist_idle(channel_idle[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(channel_scan_in[0]),
    .scan_out(channel_scan_out[0])
  );

  sga_channel u_channel1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .req_valid(req_valid[1]),
    .req_write(req_write[1]),
    .req_addr(req_addr[1]),
    .req_data(req_data[1]),
    .req_be(req_be[1]),
    .req_tag(req_tag[1]),
    .crd_valid(crd_valid[1]),
    .rsp_valid(rsp_valid[1]),
    .rsp_tag(rsp_tag[1]),
    .rsp_data(rsp_data[1]),
    .bist_mode(bist_mode),
    .bist_men(channel_bist_men[1]),
    .bist_wen(channel_bist_wen[1]),
    .bist_ren(channel_bist_ren[1]),
    .bist_bank(channel_bist_bank),
    .bist_addr(channel_bist_addr),
    .bist_din(channel_bist_din),
    .bist_bm(channel_bist_bm),
    .bist_dout(channel_bist_dout[1]),
    .bist_idle(channel_idle[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(channel_scan_in[1]),
    .scan_out(channel_scan_out[1])
  );

  sga_channel u_channel2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .req_valid(req_valid[2]),
    .req_write(req_write[2]),
    .req_addr(req_addr[2]),
    .req_data(req_data[2]),
    .req_be(req_be[2]),
    .req_tag(req_tag[2]),
    .crd_valid(crd_valid[2]),
    .rsp_valid(rsp_valid[2]),
    .rsp_tag(rsp_tag[2]),
    .rsp_data(rsp_data[2]),
    .bist_mode(bist_mode),
    .bist_men(channel_bist_men[2]),
    .bist_wen(channel_bist_wen[2]),
    .bist_ren(channel_bist_ren[2]),
    .bist_bank(channel_bist_bank),
    .bist_addr(channel_bist_addr),
    .bist_din(channel_bist_din),
    .bist_bm(channel_bist_bm),
    .bist_dout(channel_bist_dout[2]),
    .bist_idle(channel_idle[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(channel_scan_in[2]),
    .scan_out(channel_scan_out[2])
  );

  sga_channel u_channel3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .req_valid(req_valid[3]),
    .req_write(req_write[3]),
    .req_addr(req_addr[3]),
    .req_data(req_data[3]),
    .req_be(req_be[3]),
    .req_tag(req_tag[3]),
    .crd_valid(crd_valid[3]),
    .rsp_valid(rsp_valid[3]),
    .rsp_tag(rsp_tag[3]),
    .rsp_data(rsp_data[3]),
    .bist_mode(bist_mode),
    .bist_men(channel_bist_men[3]),
    .bist_wen(channel_bist_wen[3]),
    .bist_ren(channel_bist_ren[3]),
    .bist_bank(channel_bist_bank),
    .bist_addr(channel_bist_addr),
    .bist_din(channel_bist_din),
    .bist_bm(channel_bist_bm),
    .bist_dout(channel_bist_dout[3]),
    .bist_idle(channel_idle[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(channel_scan_in[3]),
    .scan_out(channel_scan_out[3])
  );

  // chains of the top's own flops are stitched by the flow, which gates their outputs
  // with scan_en as below
  assign scan_out[7:4] = 4'b0000;

  // return path
  logic [CHANNELS-1:0][WINDOW_SLOTS-1:0] arrive_slot;
  logic [CHANNELS-1:0][4:0]              arrive_word;
  logic [CHANNELS-1:0][63:0]             arrive_data;
  logic [CHANNELS-1:0]                   dret_valid;
  logic [CHANNELS-1:0]                   dret_slot;
  logic [CHANNELS-1:0][2:0]              dret_word;
  logic [CHANNELS-1:0][63:0]             dret_data;
  logic                                  merger_idle;

  sga_rsp_xbar u_rsp_xbar (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .rsp_valid(rsp_valid),
    .rsp_tag(rsp_tag),
    .rsp_data(rsp_data),
    .arrive_slot(arrive_slot),
    .arrive_word(arrive_word),
    .arrive_data(arrive_data),
    .dret_valid(dret_valid),
    .dret_slot(dret_slot),
    .dret_word(dret_word),
    .dret_data(dret_data)
  );

  sga_merger u_merger (
    .clk(clk),
    .rst_n(core_rst_n),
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
    .win_free_valid(win_free_valid),
    .win_free_slot(win_free_slot),
    .arrive_slot(arrive_slot),
    .arrive_word(arrive_word),
    .arrive_data(arrive_data),
    .ack_valid(ack_valid),
    .ack_ready(ack_ready),
    .ack_cluster(ack_cluster),
    .ack_tag(ack_tag),
    .ack_op(ack_op),
    .ack_status(ack_status),
    .ack_data(ack_data),
    .push_valid(push_valid),
    .push_cluster(push_cluster),
    .push_tag(push_tag),
    .push_op(push_op),
    .push_status(push_status),
    .push_data(push_data),
    .pull_rsp_valid(pull_rsp_valid),
    .pull_rsp_cluster(pull_rsp_cluster),
    .pull_rsp_data(pull_rsp_data),
    .wr_setup_valid(wr_setup_valid),
    .wr_setup_cluster(wr_setup_cluster),
    .wr_setup_offset(wr_setup_offset),
    .wr_setup_len(wr_setup_len),
    .wr_loaded(wr_loaded),
    .wslot_data(wslot_data),
    .wslot_offset(wslot_offset),
    .wslot_len(wslot_len),
    .wslot_grant(wslot_grant),
    .idle(merger_idle)
  );

  // dma port
  logic dma_idle;

  sga_dma_port u_dma_port (
    .clk(clk),
    .rst_n(core_rst_n),
    .core_arst_n(rst_n),
    .dma_clk(dma_clk),
    .dma_rst_n(dma_rst_n),
    .test_mode(test_mode),
    .dma_in_valid(dma_in_valid),
    .dma_in_ready(dma_in_ready),
    .dma_in_write(dma_in_write),
    .dma_in_cell(dma_in_cell),
    .dma_in_tag(dma_in_tag),
    .dma_in_data(dma_in_data),
    .dma_out_valid(dma_out_valid),
    .dma_out_ready(dma_out_ready),
    .dma_out_write(dma_out_write),
    .dma_out_cell(dma_out_cell),
    .dma_out_tag(dma_out_tag),
    .dma_out_data(dma_out_data),
    .dma_enq_valid(dma_enq_valid),
    .dma_enq_ready(dma_enq_ready),
    .dma_enq_write(dma_enq_write),
    .dma_enq_cell(dma_enq_cell),
    .dma_enq_slot(dma_enq_slot),
    .dma_enq_data(dma_enq_data),
    .dma_busy(dma_busy),
    .dma_taken(dma_taken),
    .dret_valid(dret_valid),
    .dret_slot(dret_slot),
    .dret_word(dret_word),
    .dret_data(dret_data),
    .close(close),
    .idle(dma_idle)
  );

  // bist port
  sga_bist_port u_bist_port (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .bist_en(bist_en),
    .bist_ready(bist_ready),
    .bist_sel(bist_sel),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_bm(bist_bm),
    .bist_dout(bist_dout),
    .ingress_idle(&ingress_empty),
    .splitter_idle(splitter_idle),
    .xbar_idle(xbar_idle),
    .merger_idle(merger_idle),
    .dma_idle(dma_idle),
    .channel_idle(channel_idle),
    .close(close),
    .cmd_close(cmd_close),
    .bist_mode(bist_mode),
    .channel_bist_men(channel_bist_men),
    .channel_bist_wen(channel_bist_wen),
    .channel_bist_ren(channel_bist_ren),
    .channel_bist_bank(channel_bist_bank),
    .channel_bist_addr(channel_bist_addr),
    .channel_bist_din(channel_bist_din),
    .channel_bist_bm(channel_bist_bm),
    .channel_bist_dout(channel_bist_dout),
    .link_bist_mode(link_bist_mode),
    .link_bist_men(link_bist_men),
    .link_bist_wen(link_bist_wen),
    .link_bist_ren(link_bist_ren),
    .link_bist_addr(link_bist_addr),
    .link_bist_din(link_bist_din),
    .link_bist_bm(link_bist_bm),
    .link_bist_dout(link_bist_dout)
  );

endmodule
