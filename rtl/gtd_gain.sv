// ============================================================================
// gtd_gain.sv
// Live pixel gain, rounding and saturation
// ============================================================================

module gtd_gain (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             tile_start_e1,
  input  logic [2:0][11:0] tile_gain,

  input  logic [2:0][9:0]  live_e3,
  output logic [2:0][9:0]  gained_e4
);

  // --------------------------------------------------------------------------
  // Channel copies of the tile gain
  // --------------------------------------------------------------------------

  localparam logic [11:0] GAIN_RESET = 12'h400;

  (* keep *) logic [2:0]       tile_start_e2;
  (* keep *) logic [2:0][11:0] gain_e3;

  logic [2:0]      gain_enable;
  logic [2:0][1:0] gain_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_start_e2 <= '0;
    end else begin
      tile_start_e2 <= {3{tile_start_e1}};
    end
  end

  assign gain_enable = tile_start_e2;

  // Two gates of six flops a channel
  for (genvar ch = 0; ch < 3; ch++) begin : g_gain
    for (genvar half = 0; half < 2; half++) begin : g_half
      gtd_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (gain_enable[ch]),
        .test_enable (scan_en),
        .gated_clk   (gain_clk[ch][half])
      );

      always_ff @(posedge gain_clk[ch][half] or negedge rst_n) begin
        if (!rst_n) begin
          gain_e3[ch][6*half +: 6] <= GAIN_RESET[6*half +: 6];
        end else begin
          gain_e3[ch][6*half +: 6] <= tile_gain[ch][6*half +: 6];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 4: multiply, round half up, saturate
  // --------------------------------------------------------------------------

  logic [2:0][21:0] product;

  always_comb begin
    for (int ch = 0; ch < 3; ch++) begin
      product[ch] = live_e3[ch] * gain_e3[ch] + 22'd512;
    end
  end

  always_ff @(posedge clk) begin
    for (int ch = 0; ch < 3; ch++) begin
      gained_e4[ch] <= (product[ch][21:20] != 2'b00) ? 10'd1023 : product[ch][19:10];
    end
  end

endmodule
