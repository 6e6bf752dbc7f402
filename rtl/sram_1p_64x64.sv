// Single-port 64x64 SRAM with bit mask
module sram_1p_64x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data
);

  // pin registers
  logic        enable_q;
  logic        write_q;
  logic [5:0]  addr_q;
  logic [63:0] write_data_q;
  logic [63:0] write_mask_q;
  logic [63:0] macro_dout;

  always_ff @(posedge clk) begin
    enable_q <= enable;
    write_q <= enable & write;
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      addr_q <= addr;
    end
  end

  always_ff @(posedge clk) begin
    if (enable & write) begin
      write_data_q <= write_data;
      write_mask_q <= write_mask;
    end
  end

  // The read data has under 0.5 ns of slack at the slow corner, so the
  // capture register takes it straight from the macro pins, every cycle.
  // The macro holds its output between reads, and so does this register.
  always_ff @(posedge clk) begin
    read_data <= macro_dout;
  end

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(enable_q),
    .A_WEN(write_q),
    .A_REN(enable_q & ~write_q),
    .A_ADDR(addr_q),
    .A_DIN(write_data_q),
    .A_DLY(1'b1),
    .A_DOUT(macro_dout),
    .A_BM(write_mask_q),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(6'd0),
    .A_BIST_DIN(64'd0),
    .A_BIST_BM(64'd0)
  );

endmodule
