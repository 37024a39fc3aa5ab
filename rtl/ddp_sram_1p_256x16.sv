// Single-port 256x16 memory on the two-port wrapper's ports, read data registered at the macro
module ddp_sram_1p_256x16 (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [15:0] rd_data,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [15:0] wr_data
);

  logic        macro_enable;
  logic [7:0]  macro_address;
  logic [15:0] macro_data;

  assign macro_enable = rd_en || wr_en;
  assign macro_address = rd_en ? rd_addr : wr_addr;

  RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_enable),
    .A_WEN       (wr_en),
    .A_REN       (rd_en),
    .A_ADDR      (macro_address),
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

  // The macro output arrives late in the cycle, so nothing sits between it and this register. Read data is good
  // on rd_data in the second cycle after the read only, because the macro output may change after any later
  // access, a write included.
  always_ff @(posedge clk) begin
    rd_data <= macro_data;
  end

  // One access a cycle
  always_ff @(posedge clk) begin
    assert (!(rd_en && wr_en));
  end

endmodule
