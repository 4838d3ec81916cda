module sga_bist_port (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,

  input  logic                          bist_en,
  output logic                          bist_ready,
  input  logic [4:0]                    bist_sel,
  input  logic                          bist_men,
  input  logic                          bist_wen,
  input  logic                          bist_ren,
  input  logic [sga_pkg::ROW_BITS-1:0]           bist_addr,
  input  logic [63:0]                   bist_din,
  input  logic [63:0]                   bist_bm,
  output logic [63:0]                   bist_dout,

  input  logic                          ingress_idle,
  input  logic                          splitter_idle,
  input  logic                          xbar_idle,
  input  logic                          merger_idle,
  input  logic                          dma_idle,
  input  logic [sga_pkg::CHANNELS-1:0]           channel_idle,
  output logic                          close,
  output logic                          cmd_close,
  output logic                          bist_mode,

  output logic [sga_pkg::CHANNELS-1:0]           channel_bist_men,
  output logic [sga_pkg::CHANNELS-1:0]           channel_bist_wen,
  output logic [sga_pkg::CHANNELS-1:0]           channel_bist_ren,
  output logic [1:0]                    channel_bist_bank,
  output logic [sga_pkg::ROW_BITS-1:0]           channel_bist_addr,
  output logic [63:0]                   channel_bist_din,
  output logic [63:0]                   channel_bist_bm,
  input  logic [sga_pkg::CHANNELS-1:0][63:0]     channel_bist_dout,

  output logic                          link_bist_mode,
  output logic [1:0]                    link_bist_men,
  output logic                          link_bist_wen,
  output logic                          link_bist_ren,
  output logic [sga_pkg::ROW_BITS-1:0]           link_bist_addr,
  output logic [15:0]                   link_bist_din,
  output logic [15:0]                   link_bist_bm,
  input  logic [15:0]                   link_bist_dout
);

  // consecutive cycles of all units idle before the switch
  localparam int IDLE_CYCLES = 4;

  typedef enum logic [2:0] {
    OFF,
    DRAIN,
    ENTER,
    ON,
    HOLD,
    RELEASE
  } state_t;

  // west input register
  logic                men_q;
  logic                wen_q;
  logic                ren_q;
  logic [4:0]          sel_q;
  logic [sga_pkg::ROW_BITS-1:0] addr_q;
  logic [63:0]         din_q;
  logic [63:0]         bm_q;
  logic                bist_en_q;
  logic                west_gclk;

  sga_clock_gate u_west_gate (
    .clk    (clk),
    .en     (bist_ready & bist_men),
    .test_en(test_mode),
    .gclk   (west_gclk)
  );

  always_ff @(posedge west_gclk) begin
    sel_q <= bist_sel;
    addr_q <= bist_addr;
    din_q <= bist_din;
    bm_q <= bist_bm;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q <= 1'b0;
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
    end else begin
      bist_en_q <= bist_en;
      men_q <= bist_ready & bist_men;
      wen_q <= bist_ready & bist_men & bist_wen;
      ren_q <= bist_ready & bist_men & bist_ren;
    end
  end

  // spine register
  logic [sga_pkg::CHANNELS-1:0] channel_hit;
  logic [1:0]          link_hit;
  logic                link_men_q;
  logic                link_wen_q;
  logic                link_ren_q;
  logic [1:0]          link_sel_q;
  logic                spine_gclk;

  for (genvar c = 0; c < sga_pkg::CHANNELS; c++) begin : g_hit
    assign channel_hit[c] = (sel_q[4:2] == c);
  end

  assign link_hit[0] = (sel_q == 5'd16);
  assign link_hit[1] = (sel_q == 5'd17);

  sga_clock_gate u_spine_gate (
    .clk    (clk),
    .en     (men_q),
    .test_en(test_mode),
    .gclk   (spine_gclk)
  );

  always_ff @(posedge spine_gclk) begin
    channel_bist_bank <= sel_q[1:0];
    channel_bist_addr <= addr_q;
    channel_bist_din <= din_q;
    channel_bist_bm <= bm_q;
    link_sel_q <= link_hit;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_bist_men <= '0;
      channel_bist_wen <= '0;
      channel_bist_ren <= '0;
      link_men_q <= 1'b0;
      link_wen_q <= 1'b0;
      link_ren_q <= 1'b0;
    end else begin
      channel_bist_men <= {sga_pkg::CHANNELS{men_q}} & channel_hit;
      channel_bist_wen <= {sga_pkg::CHANNELS{wen_q}} & channel_hit;
      channel_bist_ren <= {sga_pkg::CHANNELS{ren_q}} & channel_hit;
      link_men_q <= men_q & |link_hit;
      link_wen_q <= wen_q & |link_hit;
      link_ren_q <= ren_q & |link_hit;
    end
  end

  // link stage, standing in for the channel input register
  logic link_gclk;

  sga_clock_gate u_link_gate (
    .clk    (clk),
    .en     (link_men_q),
    .test_en(test_mode),
    .gclk   (link_gclk)
  );

  always_ff @(posedge link_gclk) begin
    link_bist_addr <= channel_bist_addr;
    link_bist_din <= channel_bist_din[15:0];
    link_bist_bm <= channel_bist_bm[15:0];
  end

  // link return, standing in for the bank read and channel output registers
  logic        link_read_issued;
  logic        link_read_done;
  logic        link_data_valid;
  logic        link_out_valid;
  logic [15:0] link_data;
  logic [15:0] link_out;
  logic        link_data_gclk;
  logic        link_out_gclk;

  // both gates open during reset, since a simulator applies an asynchronous reset only on an edge
  sga_clock_gate u_link_data_gate (
    .clk    (clk),
    .en     (link_read_done | link_data_valid | ~rst_n),
    .test_en(test_mode),
    .gclk   (link_data_gclk)
  );

  sga_clock_gate u_link_out_gate (
    .clk    (clk),
    .en     (link_data_valid | link_out_valid | ~rst_n),
    .test_en(test_mode),
    .gclk   (link_out_gclk)
  );

  // the return registers that reach bist_dout are reset, because it reads zero without data
  always_ff @(posedge link_data_gclk or negedge rst_n) begin
    if (!rst_n) begin
      link_data <= 16'd0;
    end else begin
      link_data <= link_bist_dout & {16{link_read_done}};
    end
  end

  always_ff @(posedge link_out_gclk or negedge rst_n) begin
    if (!rst_n) begin
      link_out <= 16'd0;
    end else begin
      link_out <= link_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_bist_men <= 2'b00;
      link_bist_wen <= 1'b0;
      link_bist_ren <= 1'b0;
      link_bist_mode <= 1'b0;
      link_read_issued <= 1'b0;
      link_read_done <= 1'b0;
      link_data_valid <= 1'b0;
      link_out_valid <= 1'b0;
    end else begin
      link_bist_men <= {2{link_men_q}} & link_sel_q;
      link_bist_wen <= link_wen_q;
      link_bist_ren <= link_ren_q;
      link_bist_mode <= bist_mode;
      link_read_issued <= link_men_q & link_ren_q;
      link_read_done <= link_read_issued;
      link_data_valid <= link_read_done;
      link_out_valid <= link_data_valid;
    end
  end

  // read return, channel data from cycle k+6
  logic [4:0]  read_pipe;
  logic        return_valid;
  logic        out_valid;
  logic [63:0] return_data;
  logic        return_gclk;
  logic        out_gclk;
  logic [63:0] return_merge;

  always_comb begin
    return_merge = {48'd0, link_out};
    for (int c = 0; c < sga_pkg::CHANNELS; c++) begin
      return_merge = return_merge | channel_bist_dout[c];
    end
  end

  sga_clock_gate u_return_gate (
    .clk    (clk),
    .en     (read_pipe[4] | return_valid),
    .test_en(test_mode),
    .gclk   (return_gclk)
  );

  // open during reset, since a simulator applies an asynchronous reset only on an edge
  sga_clock_gate u_out_gate (
    .clk    (clk),
    .en     (return_valid | out_valid | ~rst_n),
    .test_en(test_mode),
    .gclk   (out_gclk)
  );

  always_ff @(posedge return_gclk) begin
    return_data <= return_merge;
  end

  always_ff @(posedge out_gclk or negedge rst_n) begin
    if (!rst_n) begin
      bist_dout <= 64'd0;
    end else begin
      bist_dout <= return_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe <= '0;
      return_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      read_pipe <= {read_pipe[3:0], men_q & ren_q};
      return_valid <= read_pipe[4];
      out_valid <= return_valid;
    end
  end

  // entry and exit
  state_t state;
  state_t state_next;
  logic   all_idle;
  logic   all_idle_q;
  logic [2:0] count;
  logic [2:0] count_next;
  logic   bist_mode_next;

  assign all_idle = ingress_idle & splitter_idle & xbar_idle & merger_idle & dma_idle & &channel_idle;

  always_comb begin
    state_next = state;
    count_next = 3'd0;
    case (state)
      OFF: begin
        if (bist_en_q) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (!bist_en_q) begin
          state_next = OFF;
        end else if (all_idle_q) begin
          count_next = count + 3'd1;
          if (count == 3'(IDLE_CYCLES - 1)) begin
            state_next = ENTER;
          end
        end
      end
      ENTER: begin
        if (bist_en_q) begin
          state_next = ON;
        end else begin
          state_next = OFF;
        end
      end
      ON: begin
        if (!bist_en_q) begin
          state_next = HOLD;
        end
      end
      HOLD: begin
        count_next = count + 3'd1;
        if (count == 3'd1) begin
          state_next = RELEASE;
        end
      end
      RELEASE: begin
        count_next = count + 3'd1;
        if (count == 3'd1) begin
          state_next = OFF;
        end
      end
      default: begin
        state_next = OFF;
      end
    endcase
  end

  // the command ports close in the cycle after bist_en rises, so their ready
  // registers take the pin itself and not the registered close
  assign cmd_close = bist_en | close;

  assign bist_mode_next = (state_next == ON) | (state_next == HOLD);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= OFF;
      count <= 3'd0;
      all_idle_q <= 1'b0;
      close <= 1'b0;
      bist_mode <= 1'b0;
      bist_ready <= 1'b0;
    end else begin
      state <= state_next;
      count <= (state_next == state) ? count_next : 3'd0;
      all_idle_q <= all_idle;
      close <= bist_en | (state_next != OFF);
      bist_mode <= bist_mode_next;
      // a request that fell and rose again around the switch leaves ON through HOLD, so the
      // registered request must be 1 as well to keep the sequencer on for the first access
      bist_ready <= bist_en & bist_en_q & (state == ON);
    end
  end

  // no BIST access on its way to the macros when A_BIST_EN changes; the channels register
  // bist_mode and their enables once, the link macros take both directly. The memory
  // wrappers check functional and BIST accesses at the macro pins. Idle is not required
  // here: the DMA port reads busy during a DMA reset while it holds nothing.
  always @(posedge clk) begin
    if (rst_n && bist_mode_next != bist_mode) begin
      assert ((channel_bist_men == '0) && !men_q);
    end
    if (rst_n && link_bist_mode != bist_mode) begin
      assert ((link_bist_men == 2'b00) && !link_men_q);
    end
  end

endmodule
