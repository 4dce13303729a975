// ============================================================================
// gtd_window.sv
// 3x3 aligned-golden window with tile border replication
// ============================================================================

module gtd_window #(
  parameter bit FIRST_LANE = 1'b0,
  parameter bit LAST_LANE  = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [2:0][9:0]      above_e6,
  input  logic [2:0][9:0]      centre_e6,
  input  logic [2:0][9:0]      below_e6,
  input  logic                 first_row_e5,
  input  logic                 last_row_e5,
  input  logic [7:0]           col_e6,

  input  logic [2:0][2:0][9:0] column_from_left,
  input  logic [2:0][2:0][9:0] column_from_right,
  output logic [2:0][2:0][9:0] column_e7,

  output logic [2:0][2:0][9:0] left_e8,
  output logic [2:0][2:0][9:0] centre_e8,
  output logic [2:0][2:0][9:0] right_e8
);

  // Columns are indexed [row][channel]: row 0 is y-1, row 1 is y, row 2 is y+1.

  // --------------------------------------------------------------------------
  // Channel copies of the row flags
  // --------------------------------------------------------------------------

  (* keep *) logic [2:0] top_clamp_e6;
  (* keep *) logic [2:0] bottom_clamp_e6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      top_clamp_e6    <= '0;
      bottom_clamp_e6 <= '0;
    end else begin
      top_clamp_e6    <= {3{first_row_e5}};
      bottom_clamp_e6 <= {3{last_row_e5}};
    end
  end

  // --------------------------------------------------------------------------
  // Stage 7: own column, top and bottom borders
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int ch = 0; ch < 3; ch++) begin
      column_e7[0][ch] <= top_clamp_e6[ch] ? centre_e6[ch] : above_e6[ch];
      column_e7[1][ch] <= centre_e6[ch];
      column_e7[2][ch] <= bottom_clamp_e6[ch] ? centre_e6[ch] : below_e6[ch];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 8: window assembly, left and right borders
  // --------------------------------------------------------------------------

  logic [2:0][2:0][9:0] left_column;
  logic [2:0][2:0][9:0] right_column;

  // Lane 0 takes the last lane's column of the previous beat, which that lane
  // already holds as its own window centre.
  generate
    if (FIRST_LANE) begin : g_left_edge
      (* keep *) logic [2:0][2:0] left_edge_e7;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          left_edge_e7 <= '0;
        end else begin
          left_edge_e7 <= {9{col_e6 == 8'd0}};
        end
      end

      always_comb begin
        for (int row = 0; row < 3; row++) begin
          for (int ch = 0; ch < 3; ch++) begin
            left_column[row][ch] = left_edge_e7[row][ch] ? column_e7[row][ch] : column_from_left[row][ch];
          end
        end
      end
    end else begin : g_left_inner
      assign left_column = column_from_left;
    end
  endgenerate

  // The last lane takes lane 0's rows of the next beat as they leave the line
  // buffers and the aligner, and applies its own top and bottom borders to
  // them. The row flags are those of the same row, because the right border
  // overrides the one beat that crosses into the next row.
  generate
    if (LAST_LANE) begin : g_right_edge
      (* keep *) logic [2:0][2:0] right_edge_e7;
      (* keep *) logic [2:0]      top_clamp_e7;
      (* keep *) logic [2:0]      bottom_clamp_e7;

      logic [2:0][2:0][9:0] right_rows;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          right_edge_e7   <= '0;
          top_clamp_e7    <= '0;
          bottom_clamp_e7 <= '0;
        end else begin
          right_edge_e7   <= {9{col_e6 == 8'd255}};
          top_clamp_e7    <= top_clamp_e6;
          bottom_clamp_e7 <= bottom_clamp_e6;
        end
      end

      always_comb begin
        for (int ch = 0; ch < 3; ch++) begin
          right_rows[0][ch] = top_clamp_e7[ch] ? column_from_right[1][ch] : column_from_right[0][ch];
          right_rows[1][ch] = column_from_right[1][ch];
          right_rows[2][ch] = bottom_clamp_e7[ch] ? column_from_right[1][ch] : column_from_right[2][ch];
        end
        for (int row = 0; row < 3; row++) begin
          for (int ch = 0; ch < 3; ch++) begin
            right_column[row][ch] = right_edge_e7[row][ch] ? column_e7[row][ch] : right_rows[row][ch];
          end
        end
      end
    end else begin : g_right_inner
      assign right_column = column_from_right;
    end
  endgenerate

  always_ff @(posedge clk) begin
    left_e8   <= left_column;
    centre_e8 <= column_e7;
    right_e8  <= right_column;
  end

endmodule
