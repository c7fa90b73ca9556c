module sram_512x64 (
  input  logic          clk,
  input  logic          mem_en,
  input  logic          write_en,
  input  logic          read_en,
  input  logic [8:0]    addr,
  input  logic [63:0]   write_data,
  output logic [63:0]   read_data,
  input  logic          bist_en,
  input  logic          bist_mem_en,
  input  logic          bist_write_en,
  input  logic          bist_read_en,
  input  logic [8:0]    bist_addr,
  input  logic [63:0]   bist_write_data
);

  // A_DLY high as the datasheet asks; bit masks unused
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (mem_en),
    .A_WEN       (write_en),
    .A_REN       (read_en),
    .A_ADDR      (addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_mem_en),
    .A_BIST_WEN  (bist_write_en),
    .A_BIST_REN  (bist_read_en),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_write_data),
    .A_BIST_BM   ({64{1'b1}})
  );

endmodule
