// Single-port 512x64 memory, read data registered at the macro
module ddp_sram_1p_512x64 (
  input  logic        clk,
  input  logic        en,
  input  logic        wr_en,
  input  logic [8:0]  addr,
  input  logic [63:0] wr_data,
  output logic [63:0] rd_data
);

  logic [63:0] macro_data;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (en),
    .A_WEN       (wr_en),
    .A_REN       (!wr_en),
    .A_ADDR      (addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ('1),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

  // The macro output arrives late in the cycle, so nothing sits between it and this register.
  always_ff @(posedge clk) begin
    rd_data <= macro_data;
  end

endmodule
