module sga_merge_slice (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        access,
  input  logic        access_write,
  input  logic        merge_load,
  input  logic [8:0]  row,
  input  logic [63:0] data,
  input  logic [7:0]  be,
  input  logic        read_capture,
  output logic        write_phase,
  output logic [8:0]  merge_row,
  output logic [63:0] read_word,
  output logic        sram_men,
  output logic        sram_wen,
  output logic        sram_ren,
  output logic [8:0]  sram_addr,
  output logic [63:0] sram_din,
  input  logic [63:0] sram_dout
);

  logic [63:0] merge_data;
  logic [7:0]  merge_be;
  logic        merge_forward;
  logic [63:0] last_line;
  logic [63:0] kept_line;
  logic [7:0]  take_dout;
  logic        merge_clk;
  logic        last_clk;
  logic        read_clk;

  // write phase follows every partial write issue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_phase <= 1'b0;
    end else begin
      write_phase <= merge_load;
    end
  end

  // write data and byte enables taken at issue
  sga_clock_gate u_merge_gate (
    .clk(clk),
    .en(merge_load),
    .test_en(test_mode),
    .gclk(merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_row <= row;
    merge_data <= data;
    merge_be <= be;
    merge_forward <= write_phase;
  end

  // last merged line
  sga_clock_gate u_last_gate (
    .clk(clk),
    .en(write_phase),
    .test_en(test_mode),
    .gclk(last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_line <= sram_din;
  end

  // merge into the line
  // the select is settled long before A_DOUT, so the read data passes one mux on its way back to A_DIN
  for (genvar k = 0; k < 8; k++) begin : gen_byte
    assign take_dout[k] = write_phase & ~merge_be[k] & ~merge_forward;
    assign kept_line[8*k +: 8] = merge_be[k] ? merge_data[8*k +: 8] : last_line[8*k +: 8];
    assign sram_din[8*k +: 8] = take_dout[k] ? sram_dout[8*k +: 8] : (write_phase ? kept_line[8*k +: 8] : data[8*k +: 8]);
  end

  // macro controls
  assign sram_men = access | write_phase;
  assign sram_wen = write_phase | (access & access_write);
  assign sram_ren = access & ~access_write;
  assign sram_addr = write_phase ? merge_row : row;

  // read register at the macro pins
  sga_clock_gate u_read_gate (
    .clk(clk),
    .en(read_capture),
    .test_en(test_mode),
    .gclk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= sram_dout;
  end

endmodule
