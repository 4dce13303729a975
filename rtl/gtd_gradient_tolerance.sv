// ============================================================================
// gtd_gradient_tolerance.sv
// Sobel magnitude and gradient-scaled tolerance
// ============================================================================

module gtd_gradient_tolerance (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [2:0][2:0][9:0] left_e8,
  input  logic [2:0][9:0]      above_e8,
  input  logic [2:0][9:0]      below_e8,
  input  logic [2:0][2:0][9:0] right_e8,

  input  logic                 tile_start_e7,
  input  logic [2:0][9:0]      tile_base,
  input  logic [2:0][7:0]      tile_slope,

  output logic [2:0][9:0]      tolerance_e10
);

  // --------------------------------------------------------------------------
  // Channel copies of the tile tolerance
  // --------------------------------------------------------------------------

  localparam logic [9:0] BASE_RESET  = 10'h020;
  localparam logic [7:0] SLOPE_RESET = 8'h10;

  (* keep *) logic [2:0][1:0] tile_start_e8;
  (* keep *) logic [2:0][9:0] base_e9;
  (* keep *) logic [2:0][7:0] slope_e9;

  logic [2:0]      base_enable;
  logic [2:0]      slope_enable;
  logic [2:0][1:0] base_clk;
  logic [2:0]      slope_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_start_e8 <= '0;
    end else begin
      tile_start_e8 <= {6{tile_start_e7}};
    end
  end

  // Two gates of five flops for the base, one for the slope
  for (genvar ch = 0; ch < 3; ch++) begin : g_tolerance
    assign base_enable[ch]  = tile_start_e8[ch][0];
    assign slope_enable[ch] = tile_start_e8[ch][1];

    for (genvar half = 0; half < 2; half++) begin : g_base
      gtd_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (base_enable[ch]),
        .test_enable (scan_en),
        .gated_clk   (base_clk[ch][half])
      );

      always_ff @(posedge base_clk[ch][half] or negedge rst_n) begin
        if (!rst_n) begin
          base_e9[ch][5*half +: 5] <= BASE_RESET[5*half +: 5];
        end else begin
          base_e9[ch][5*half +: 5] <= tile_base[ch][5*half +: 5];
        end
      end
    end

    gtd_clock_gate u_slope_gate (
      .clk         (clk),
      .enable      (slope_enable[ch]),
      .test_enable (scan_en),
      .gated_clk   (slope_clk[ch])
    );

    always_ff @(posedge slope_clk[ch] or negedge rst_n) begin
      if (!rst_n) begin
        slope_e9[ch] <= SLOPE_RESET;
      end else begin
        slope_e9[ch] <= tile_slope[ch];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 9: Sobel L1 magnitude
  // --------------------------------------------------------------------------

  function automatic logic [11:0] magnitude_of (input logic signed [12:0] value);
    return value[12] ? 12'(-value) : value[11:0];
  endfunction

  logic [2:0][11:0]   sum_left;
  logic [2:0][11:0]   sum_right;
  logic [2:0][11:0]   sum_above;
  logic [2:0][11:0]   sum_below;
  logic signed [12:0] gradient_x [3];
  logic signed [12:0] gradient_y [3];
  logic [2:0][12:0]   magnitude;
  logic [2:0][11:0]   half_magnitude_e9;

  always_comb begin
    for (int ch = 0; ch < 3; ch++) begin
      sum_left[ch]   = {2'b00, left_e8[0][ch]} + {1'b0, left_e8[1][ch], 1'b0} + {2'b00, left_e8[2][ch]};
      sum_right[ch]  = {2'b00, right_e8[0][ch]} + {1'b0, right_e8[1][ch], 1'b0} + {2'b00, right_e8[2][ch]};
      sum_above[ch]  = {2'b00, left_e8[0][ch]} + {1'b0, above_e8[ch], 1'b0} + {2'b00, right_e8[0][ch]};
      sum_below[ch]  = {2'b00, left_e8[2][ch]} + {1'b0, below_e8[ch], 1'b0} + {2'b00, right_e8[2][ch]};
      gradient_x[ch] = $signed({1'b0, sum_right[ch]}) - $signed({1'b0, sum_left[ch]});
      gradient_y[ch] = $signed({1'b0, sum_below[ch]}) - $signed({1'b0, sum_above[ch]});
      magnitude[ch]  = {1'b0, magnitude_of(gradient_x[ch])} + {1'b0, magnitude_of(gradient_y[ch])};
    end
  end

  // The L1 magnitude of a 3x3 Sobel pair is always even, so its low bit is
  // not stored.
  always_ff @(posedge clk) begin
    for (int ch = 0; ch < 3; ch++) begin
      half_magnitude_e9[ch] <= 12'(magnitude[ch] >> 1);
    end
  end

  // --------------------------------------------------------------------------
  // Stage 10: tolerance
  // --------------------------------------------------------------------------

  // The base enters at weight 16, below the shift, so that product and base
  // share one carry network. The shift then drops product bits only.
  logic [2:0][21:0] scaled;

  always_comb begin
    for (int ch = 0; ch < 3; ch++) begin
      scaled[ch] = slope_e9[ch] * {half_magnitude_e9[ch], 1'b0} + {8'd0, base_e9[ch], 4'd0};
    end
  end

  always_ff @(posedge clk) begin
    for (int ch = 0; ch < 3; ch++) begin
      tolerance_e10[ch] <= (scaled[ch][21:14] != 8'd0) ? 10'd1023 : scaled[ch][13:4];
    end
  end

endmodule
