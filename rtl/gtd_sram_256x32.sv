// ============================================================================
// gtd_sram_256x32.sv
// Two-port 256x32 SRAM macro with registered read data
// ============================================================================

module gtd_sram_256x32 (
  input  logic        clk,

  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [29:0] wr_data,

  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [29:0] rd_data_q
);

  logic [31:0] read_word;

  // --------------------------------------------------------------------------
  // Macro: port A writes, port B reads
  // --------------------------------------------------------------------------

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (wr_en),
    .A_WEN       (wr_en),
    .A_REN       (1'b0),
    .A_ADDR      (wr_addr),
    .A_DIN       ({2'b00, wr_data}),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (rd_en),
    .B_WEN       (1'b0),
    .B_REN       (rd_en),
    .B_ADDR      (rd_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (read_word),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // --------------------------------------------------------------------------
  // Read data register
  // --------------------------------------------------------------------------

  // The macro's clock-to-output leaves no time for logic, so these flops take
  // B_DOUT directly and are placed beside its pins. Bits 31:30 are written 0
  // and never read.
  always_ff @(posedge clk) begin
    rd_data_q <= read_word[29:0];
  end

endmodule
