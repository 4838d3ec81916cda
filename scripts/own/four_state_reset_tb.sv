`timescale 1ns/1ps

module four_state_reset_tb;

  logic clk = 1'b0;
  logic dma_clk = 1'b0;
  logic clk_run = 1'b0;
  logic dma_clk_run = 1'b0;
  logic rst_n = 1'b0;
  logic dma_rst_n = 1'b1;
  int errors = 0;
  int checks = 0;

  always #4.35 if (clk_run) clk = ~clk;
  always #4.0 if (dma_clk_run) dma_clk = ~dma_clk;

  logic push_valid;
  logic pull_req_valid;
  logic cmd0_ready;
  logic cmd1_ready;
  logic cmd2_ready;
  logic cmd3_ready;
  logic dma_in_ready;
  logic dma_out_valid;
  logic bist_ready;

  // every input idle and known
  sga_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .dma_clk(dma_clk),
    .dma_rst_n(dma_rst_n),
    .cmd0_valid(1'b0), .cmd0_ready(cmd0_ready), .cmd0_op(3'd0), .cmd0_tag(5'd0), .cmd0_cell(10'd0),
    .cmd0_offset(6'd0), .cmd0_len(5'd0), .cmd0_link(16'd0),
    .cmd1_valid(1'b0), .cmd1_ready(cmd1_ready), .cmd1_op(3'd0), .cmd1_tag(5'd0), .cmd1_cell(10'd0),
    .cmd1_offset(6'd0), .cmd1_len(5'd0), .cmd1_link(16'd0),
    .cmd2_valid(1'b0), .cmd2_ready(cmd2_ready), .cmd2_op(3'd0), .cmd2_tag(5'd0), .cmd2_cell(10'd0),
    .cmd2_offset(6'd0), .cmd2_len(5'd0), .cmd2_link(16'd0),
    .cmd3_valid(1'b0), .cmd3_ready(cmd3_ready), .cmd3_op(3'd0), .cmd3_tag(5'd0), .cmd3_cell(10'd0),
    .cmd3_offset(6'd0), .cmd3_len(5'd0), .cmd3_link(16'd0),
    .push_valid(push_valid), .push_cluster(), .push_tag(), .push_op(), .push_status(), .push_data(),
    .pull_req_valid(pull_req_valid), .pull_req_cluster(), .pull_req_tag(), .pull_req_len(),
    .pull_rsp_valid(1'b0), .pull_rsp_cluster(2'd0), .pull_rsp_data(256'd0),
    .dma_in_valid(1'b0), .dma_in_ready(dma_in_ready), .dma_in_write(1'b0), .dma_in_cell(10'd0),
    .dma_in_tag(4'd0), .dma_in_data(128'd0),
    .dma_out_valid(dma_out_valid), .dma_out_ready(1'b1), .dma_out_write(), .dma_out_cell(),
    .dma_out_tag(), .dma_out_data(),
    .bist_en(1'b0), .bist_ready(bist_ready), .bist_sel(5'd0), .bist_men(1'b0), .bist_wen(1'b0),
    .bist_ren(1'b0), .bist_addr(9'd0), .bist_din(64'd0), .bist_bm(64'd0), .bist_dout(),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out()
  );

  // channel outputs show that the reset reaches each partition
  wire [3:0] channel_rsp_valid = {dut.u_channel3.rsp_valid, dut.u_channel2.rsp_valid,
                                  dut.u_channel1.rsp_valid, dut.u_channel0.rsp_valid};
  wire [3:0] channel_crd_valid = {dut.u_channel3.crd_valid, dut.u_channel2.crd_valid,
                                  dut.u_channel1.crd_valid, dut.u_channel0.crd_valid};
  wire [3:0] channel_bist_idle = {dut.u_channel3.bist_idle, dut.u_channel2.bist_idle,
                                  dut.u_channel1.bist_idle, dut.u_channel0.bist_idle};

  task automatic check(input string phase);
    checks++;
    // Icarus keeps a $isunknown of a concatenation true once it has been, so reduce instead
    if ((^{push_valid, pull_req_valid, cmd0_ready, cmd1_ready, cmd2_ready, cmd3_ready,
           dma_in_ready, dma_out_valid, bist_ready, channel_rsp_valid, channel_crd_valid, channel_bist_idle}) === 1'bx) begin
      errors++;
      if (errors <= 20) begin
        $display("UNKNOWN %s t=%0t push_valid=%b pull_req_valid=%b cmd_ready=%b%b%b%b dma_in_ready=%b dma_out_valid=%b bist_ready=%b channel_rsp_valid=%b channel_crd_valid=%b channel_bist_idle=%b",
                 phase, $time, push_valid, pull_req_valid, cmd3_ready, cmd2_ready, cmd1_ready, cmd0_ready,
                 dma_in_ready, dma_out_valid, bist_ready, channel_rsp_valid, channel_crd_valid, channel_bist_idle);
      end
    end
  endtask

  task automatic run(input string phase, input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      check(phase);
    end
  endtask

  initial begin
    // power-up, core reset alone, both clocks stopped
    #20;
    check("rst_n_clocks_stopped");

    // clocks start under reset, then release
    clk_run = 1'b1;
    dma_clk_run = 1'b1;
    run("rst_n_clocked", 8);
    rst_n = 1'b1;
    run("after_rst_n", 40);

    // dma reset alone with clocks running
    dma_rst_n = 1'b0;
    run("dma_rst_n_clocked", 8);
    dma_rst_n = 1'b1;
    run("after_dma_rst_n", 40);

    // dma reset alone, then core reset, with both clocks stopped
    @(negedge clk);
    clk_run = 1'b0;
    dma_clk_run = 1'b0;
    #20;
    dma_rst_n = 1'b0;
    #20;
    check("dma_rst_n_clocks_stopped");
    dma_rst_n = 1'b1;
    rst_n = 1'b0;
    #20;
    check("rst_n_clocks_stopped_again");
    clk_run = 1'b1;
    dma_clk_run = 1'b1;
    run("rst_n_clocked_again", 8);
    rst_n = 1'b1;
    run("after_rst_n_again", 40);

    $display("FOUR_STATE checks=%0d unknown=%0d", checks, errors);
    $finish;
  end

endmodule
