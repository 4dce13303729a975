// ============================================================================
// gtd_aligner.sv
// Bilinear resampling of the golden rows, three channels
// ============================================================================

module gtd_aligner #(
  parameter bit LAST_LANE = 1'b0
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic [2:0][9:0] prev_e3,
  input  logic [2:0][9:0] gold_e3,
  input  logic [2:0][9:0] prev_from_right,
  input  logic [2:0][9:0] gold_from_right,
  input  logic [7:0]      col_e2,
  input  logic            gold_clamp_e2,

  input  logic            offset_load_e2,
  input  logic [3:0]      fx_e3,
  input  logic [3:0]      fy_e3,

  output logic [2:0][9:0] aligned_e6
);

  // --------------------------------------------------------------------------
  // Channel copies of row flags and offsets
  // --------------------------------------------------------------------------

  (* keep *) logic [2:0][1:0] gold_clamp_e3;
  (* keep *) logic [2:0]      offset_load_e3;
  (* keep *) logic [2:0]      offset_load_e4;
  (* keep *) logic [2:0][4:0] weight_left_e4;
  (* keep *) logic [2:0][3:0] weight_right_e4;
  (* keep *) logic [2:0][4:0] weight_upper_e5;
  (* keep *) logic [2:0][3:0] weight_lower_e5;

  logic [2:0][1:0] right_edge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gold_clamp_e3  <= '0;
      offset_load_e3 <= '0;
      offset_load_e4 <= '0;
    end else begin
      gold_clamp_e3  <= {6{gold_clamp_e2}};
      offset_load_e3 <= {3{offset_load_e2}};
      offset_load_e4 <= offset_load_e3;
    end
  end

  // Offsets reset to zero, which is weight 16 on the own column and row.
  logic [2:0] horizontal_enable;
  logic [2:0] vertical_enable;
  logic [2:0] left_clk;
  logic [2:0] right_clk;
  logic [2:0] upper_clk;
  logic [2:0] lower_clk;

  assign horizontal_enable = offset_load_e3;
  assign vertical_enable   = offset_load_e4;

  // One gate a weight
  for (genvar ch = 0; ch < 3; ch++) begin : g_weight
    gtd_clock_gate u_left_gate (
      .clk         (clk),
      .enable      (horizontal_enable[ch]),
      .test_enable (scan_en),
      .gated_clk   (left_clk[ch])
    );

    gtd_clock_gate u_right_gate (
      .clk         (clk),
      .enable      (horizontal_enable[ch]),
      .test_enable (scan_en),
      .gated_clk   (right_clk[ch])
    );

    gtd_clock_gate u_upper_gate (
      .clk         (clk),
      .enable      (vertical_enable[ch]),
      .test_enable (scan_en),
      .gated_clk   (upper_clk[ch])
    );

    gtd_clock_gate u_lower_gate (
      .clk         (clk),
      .enable      (vertical_enable[ch]),
      .test_enable (scan_en),
      .gated_clk   (lower_clk[ch])
    );

    always_ff @(posedge left_clk[ch] or negedge rst_n) begin
      if (!rst_n) begin
        weight_left_e4[ch] <= 5'd16;
      end else begin
        weight_left_e4[ch] <= 5'd16 - {1'b0, fx_e3};
      end
    end

    always_ff @(posedge right_clk[ch] or negedge rst_n) begin
      if (!rst_n) begin
        weight_right_e4[ch] <= '0;
      end else begin
        weight_right_e4[ch] <= fx_e3;
      end
    end

    always_ff @(posedge upper_clk[ch] or negedge rst_n) begin
      if (!rst_n) begin
        weight_upper_e5[ch] <= 5'd16;
      end else begin
        weight_upper_e5[ch] <= 5'd16 - {1'b0, fy_e3};
      end
    end

    always_ff @(posedge lower_clk[ch] or negedge rst_n) begin
      if (!rst_n) begin
        weight_lower_e5[ch] <= '0;
      end else begin
        weight_lower_e5[ch] <= fy_e3;
      end
    end
  end

  // Right tile border, last lane only
  generate
    if (LAST_LANE) begin : g_right_edge
      (* keep *) logic [2:0][1:0] right_edge_e3;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          right_edge_e3 <= '0;
        end else begin
          right_edge_e3 <= {6{col_e2 == 8'd255}};
        end
      end

      assign right_edge = right_edge_e3;
    end else begin : g_no_right_edge
      assign right_edge = '0;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Stage 4: neighbour columns and borders
  // --------------------------------------------------------------------------

  logic [2:0][9:0] prev_right;
  logic [2:0][9:0] gold_right;

  logic [2:0][9:0] prev_e4;
  logic [2:0][9:0] prev_next_e4;
  logic [2:0][9:0] gold_e4;
  logic [2:0][9:0] gold_next_e4;

  always_comb begin
    for (int ch = 0; ch < 3; ch++) begin
      prev_right[ch] = right_edge[ch][0] ? prev_e3[ch] : prev_from_right[ch];
      gold_right[ch] = right_edge[ch][1] ? gold_e3[ch] : gold_from_right[ch];
    end
  end

  // The bottom clamp replaces the current golden row by the previous one.
  always_ff @(posedge clk) begin
    for (int ch = 0; ch < 3; ch++) begin
      prev_e4[ch]      <= prev_e3[ch];
      prev_next_e4[ch] <= prev_right[ch];
      gold_e4[ch]      <= gold_clamp_e3[ch][0] ? prev_e3[ch] : gold_e3[ch];
      gold_next_e4[ch] <= gold_clamp_e3[ch][1] ? prev_right[ch] : gold_right[ch];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 5: horizontal step
  // --------------------------------------------------------------------------

  logic [2:0][13:0] h0_e5;
  logic [2:0][13:0] h1_e5;

  always_ff @(posedge clk) begin
    for (int ch = 0; ch < 3; ch++) begin
      h0_e5[ch] <= weight_left_e4[ch] * prev_e4[ch] + weight_right_e4[ch] * prev_next_e4[ch];
      h1_e5[ch] <= weight_left_e4[ch] * gold_e4[ch] + weight_right_e4[ch] * gold_next_e4[ch];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 6: vertical step and rounding
  // --------------------------------------------------------------------------

  logic [2:0][17:0] vertical_sum;

  always_comb begin
    for (int ch = 0; ch < 3; ch++) begin
      vertical_sum[ch] = weight_upper_e5[ch] * h0_e5[ch] + weight_lower_e5[ch] * h1_e5[ch] + 18'd128;
    end
  end

  always_ff @(posedge clk) begin
    for (int ch = 0; ch < 3; ch++) begin
      aligned_e6[ch] <= vertical_sum[ch][17:8];
    end
  end

endmodule
