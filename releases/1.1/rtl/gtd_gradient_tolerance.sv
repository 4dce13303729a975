// ============================================================================
// gtd_gradient_tolerance.sv
// Sobel magnitude and gradient-scaled tolerance
// ============================================================================

module gtd_gradient_tolerance (
  input  logic                 clk,
  input  logic                 rst_n,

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

  (* keep *) logic [2:0][1:0] tile_start_e8;
  (* keep *) logic [2:0][9:0] base_e9;
  (* keep *) logic [2:0][7:0] slope_e9;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_start_e8 <= '0;
      base_e9       <= {3{10'h020}};
      slope_e9      <= {3{8'h10}};
    end else begin
      tile_start_e8 <= {6{tile_start_e7}};
      for (int ch = 0; ch < 3; ch++) begin
        if (tile_start_e8[ch][0]) begin
          base_e9[ch]  <= tile_base[ch];
        end
        if (tile_start_e8[ch][1]) begin
          slope_e9[ch] <= tile_slope[ch];
        end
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
