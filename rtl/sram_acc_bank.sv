// Accumulator bank SRAM

module sram_acc_bank (
  input  logic        clk,
  input  logic        a_read_enable,
  input  logic [8:0]  a_address,
  output logic [31:0] a_read_data,
  input  logic        b_enable,
  input  logic        b_write_enable,
  input  logic [8:0]  b_address,
  input  logic [31:0] b_write_data,
  output logic [31:0] b_read_data
);

  // Read on port A, write or read on port B
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_read_enable),
    .A_WEN       (1'b0),
    .A_REN       (a_read_enable),
    .A_ADDR      (a_address),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (a_read_data),
    .A_BM        (32'hFFFF_FFFF),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (b_enable),
    .B_WEN       (b_write_enable),
    .B_REN       (b_enable & ~b_write_enable),
    .B_ADDR      (b_address),
    .B_DIN       (b_write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (b_read_data),
    .B_BM        (32'hFFFF_FFFF),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
