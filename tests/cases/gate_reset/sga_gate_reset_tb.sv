`timescale 1ns/1ps
module sga_gate_reset_tb;
  import sga_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   reset_falls = 0;
  int   errors = 0;
  string name;

  always #5 clk = ~clk;

  // the case is void if the reset ever falls, since the falling edge would apply it
  always @(negedge rst_n) begin
    reset_falls++;
  end

  // channel
  logic [63:0]          channel_bist_dout;
  logic                 channel_bist_idle;
  logic                 channel_crd_valid;
  logic                 channel_rsp_valid;
  logic [TAG_BITS-1:0]  channel_rsp_tag;
  logic [63:0]          channel_rsp_data;
  logic                 channel_scan_out;

  sga_channel u_channel (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(1'b0),
    .req_write(1'b0),
    .req_addr('0),
    .req_data('0),
    .req_be('0),
    .req_tag('0),
    .crd_valid(channel_crd_valid),
    .rsp_valid(channel_rsp_valid),
    .rsp_tag(channel_rsp_tag),
    .rsp_data(channel_rsp_data),
    .bist_mode(1'b0),
    .bist_men(1'b0),
    .bist_wen(1'b0),
    .bist_ren(1'b0),
    .bist_bank(2'd0),
    .bist_addr('0),
    .bist_din('0),
    .bist_bm('0),
    .bist_dout(channel_bist_dout),
    .bist_idle(channel_bist_idle),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(1'b0),
    .scan_out(channel_scan_out)
  );

  // bist port, with every unit idle and every return at zero
  logic                         port_bist_en = 1'b0;
  logic                         port_bist_men = 1'b0;
  logic                         port_bist_ren = 1'b0;
  logic                         port_bist_ready;
  logic [63:0]                  port_bist_dout;
  logic                         port_close;
  logic                         port_cmd_close;
  logic                         port_bist_mode;
  logic [CHANNELS-1:0]          port_channel_men;
  logic [CHANNELS-1:0]          port_channel_wen;
  logic [CHANNELS-1:0]          port_channel_ren;
  logic [1:0]                   port_channel_bank;
  logic [ROW_BITS-1:0]          port_channel_addr;
  logic [63:0]                  port_channel_din;
  logic [63:0]                  port_channel_bm;
  logic                         port_link_mode;
  logic [1:0]                   port_link_men;
  logic                         port_link_wen;
  logic                         port_link_ren;
  logic [ROW_BITS-1:0]          port_link_addr;
  logic [15:0]                  port_link_din;
  logic [15:0]                  port_link_bm;

  sga_bist_port u_bist_port (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .bist_en(port_bist_en),
    .bist_ready(port_bist_ready),
    .bist_sel(5'd0),
    .bist_men(port_bist_men),
    .bist_wen(1'b0),
    .bist_ren(port_bist_ren),
    .bist_addr('0),
    .bist_din('0),
    .bist_bm('0),
    .bist_dout(port_bist_dout),
    .ingress_idle(1'b1),
    .splitter_idle(1'b1),
    .xbar_idle(1'b1),
    .merger_idle(1'b1),
    .dma_idle(1'b1),
    .channel_idle('1),
    .close(port_close),
    .cmd_close(port_cmd_close),
    .bist_mode(port_bist_mode),
    .channel_bist_men(port_channel_men),
    .channel_bist_wen(port_channel_wen),
    .channel_bist_ren(port_channel_ren),
    .channel_bist_bank(port_channel_bank),
    .channel_bist_addr(port_channel_addr),
    .channel_bist_din(port_channel_din),
    .channel_bist_bm(port_channel_bm),
    .channel_bist_dout('0),
    .link_bist_mode(port_link_mode),
    .link_bist_men(port_link_men),
    .link_bist_wen(port_link_wen),
    .link_bist_ren(port_link_ren),
    .link_bist_addr(port_link_addr),
    .link_bist_din(port_link_din),
    .link_bist_bm(port_link_bm),
    .link_bist_dout(16'd0)
  );

  function automatic logic [63:0] observed();
    return (name == "channel") ? channel_bist_dout : port_bist_dout;
  endfunction

  function automatic string exposed(input logic [63:0] value, input logic enable_terms);
    return (value != 64'd0 && !enable_terms) ? ", exposed" : "";
  endfunction

  task automatic expect_zero(input string step, input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      if (observed() != 64'd0) begin
        $display("GATE RESET FAIL %s: bist_dout %h %s", name, observed(), step);
        errors++;
      end
    end
  endtask

  // start values, read before the first edge
  // A start is exposed when the register is nonzero and the enable terms of its gate are low.
  initial begin
    #1;
    if (name == "channel") begin
      $display("GATE RESET START channel: bist_dout %h, read2_bist %b, bist_out_valid %b%s", channel_bist_dout,
               u_channel.read2_bist, u_channel.bist_out_valid,
               exposed(channel_bist_dout, u_channel.read2_bist | u_channel.bist_out_valid));
    end else begin
      $display("GATE RESET START bist_port: bist_dout %h, return_valid %b, out_valid %b%s", port_bist_dout,
               u_bist_port.return_valid, u_bist_port.out_valid,
               exposed(port_bist_dout, u_bist_port.return_valid | u_bist_port.out_valid));
      $display("GATE RESET START bist_port: link_out %h, link_data_valid %b, link_out_valid %b%s", u_bist_port.link_out,
               u_bist_port.link_data_valid, u_bist_port.link_out_valid,
               exposed(64'(u_bist_port.link_out), u_bist_port.link_data_valid | u_bist_port.link_out_valid));
    end
  end

  initial begin
    if (!$value$plusargs("case=%s", name)) begin
      $fatal(1, "gate_reset: no +case given");
    end
    if (name != "channel" && name != "bist_port") begin
      $fatal(1, "gate_reset: unknown case %s", name);
    end

    // reset held from time zero
    repeat (8) @(posedge clk);
    expect_zero("after 8 reset cycles", 1);

    rst_n = 1'b1;
    expect_zero("after reset with no read", 8);

    // a bist read of zero data through the port also carries the link return register
    if (name == "bist_port") begin
      @(negedge clk);
      port_bist_en = 1'b1;
      for (int wait_cycles = 0; !port_bist_ready; wait_cycles++) begin
        if (wait_cycles == 40) begin
          $fatal(1, "gate_reset: bist_ready never rose");
        end
        @(negedge clk);
      end
      port_bist_men = 1'b1;
      port_bist_ren = 1'b1;
      @(negedge clk);
      port_bist_men = 1'b0;
      port_bist_ren = 1'b0;
      expect_zero("around a read of zero data", 16);
    end

    if (reset_falls != 0) begin
      $fatal(1, "gate_reset: the reset fell %0d times", reset_falls);
    end
    if (errors != 0) begin
      $fatal(1, "gate_reset: %0d nonzero cycles", errors);
    end
    $display("GATE RESET END %s", name);
    $finish;
  end

endmodule
