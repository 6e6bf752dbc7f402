// Two-port 256x32 SRAM: port A writes, port B reads
module sram_2p_256x32 (
  input  logic        clk,
  input  logic        write_en,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read_en,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data
);

  // pin registers
  logic        write_en_q;
  logic [7:0]  write_addr_q;
  logic [31:0] write_data_q;
  logic        read_en_q;
  logic [7:0]  read_addr_q;
  logic [31:0] macro_dout;

  always_ff @(posedge clk) begin
    write_en_q <= write_en;
    read_en_q <= read_en;
  end

  always_ff @(posedge clk) begin
    if (write_en) begin
      write_addr_q <= write_addr;
      write_data_q <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (read_en) begin
      read_addr_q <= read_addr;
    end
  end

  // The read data has under 0.5 ns of slack at the slow corner, so the
  // capture register takes it straight from the macro pins, every cycle.
  // The macro holds its output between reads, and so does this register.
  always_ff @(posedge clk) begin
    read_data <= macro_dout;
  end

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(write_en_q),
    .A_WEN(write_en_q),
    .A_REN(1'b0),
    .A_ADDR(write_addr_q),
    .A_DIN(write_data_q),
    .A_DLY(1'b1),
    .A_DOUT(),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN(32'd0),
    .A_BIST_BM(32'd0),
    .B_CLK(clk),
    .B_MEN(read_en_q),
    .B_WEN(1'b0),
    .B_REN(read_en_q),
    .B_ADDR(read_addr_q),
    .B_DIN(32'd0),
    .B_DLY(1'b1),
    .B_DOUT(macro_dout),
    .B_BM(32'd0),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(8'd0),
    .B_BIST_DIN(32'd0),
    .B_BIST_BM(32'd0)
  );

endmodule
