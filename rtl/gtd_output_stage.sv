// ============================================================================
// gtd_output_stage.sv
// Result transport and output registers at the pins
// ============================================================================

module gtd_output_stage #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                live_valid_e1,
  input  logic [1:0]          live_user_e1,
  input  logic [11*LANES-1:0] result_e13,

  output logic                out_tvalid,
  output logic [1:0]          out_tuser,
  output logic [11*LANES-1:0] out_tdata
);

  // --------------------------------------------------------------------------
  // Live valid and user delay
  // --------------------------------------------------------------------------

  logic       live_valid_e2;
  logic       live_valid_e3;
  logic       live_valid_e4;
  logic       live_valid_e5;
  logic       live_valid_e6;
  logic       live_valid_e7;
  logic       live_valid_e8;
  logic       live_valid_e9;
  logic       live_valid_e10;
  logic       live_valid_e11;
  logic       live_valid_e12;
  logic       live_valid_e13;
  logic [1:0] live_user_e2;
  logic [1:0] live_user_e3;
  logic [1:0] live_user_e4;
  logic [1:0] live_user_e5;
  logic [1:0] live_user_e6;
  logic [1:0] live_user_e7;
  logic [1:0] live_user_e8;
  logic [1:0] live_user_e9;
  logic [1:0] live_user_e10;
  logic [1:0] live_user_e11;
  logic [1:0] live_user_e12;
  logic [1:0] live_user_e13;
  logic [1:0] live_user_e14;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_valid_e2  <= 1'b0;
      live_valid_e3  <= 1'b0;
      live_valid_e4  <= 1'b0;
      live_valid_e5  <= 1'b0;
      live_valid_e6  <= 1'b0;
      live_valid_e7  <= 1'b0;
      live_valid_e8  <= 1'b0;
      live_valid_e9  <= 1'b0;
      live_valid_e10 <= 1'b0;
      live_valid_e11 <= 1'b0;
      live_valid_e12 <= 1'b0;
      live_valid_e13 <= 1'b0;
      live_user_e2   <= 2'd0;
      live_user_e3   <= 2'd0;
      live_user_e4   <= 2'd0;
      live_user_e5   <= 2'd0;
      live_user_e6   <= 2'd0;
      live_user_e7   <= 2'd0;
      live_user_e8   <= 2'd0;
      live_user_e9   <= 2'd0;
      live_user_e10  <= 2'd0;
      live_user_e11  <= 2'd0;
      live_user_e12  <= 2'd0;
      live_user_e13  <= 2'd0;
      live_user_e14  <= 2'd0;
    end else begin
      live_valid_e2  <= live_valid_e1;
      live_valid_e3  <= live_valid_e2;
      live_valid_e4  <= live_valid_e3;
      live_valid_e5  <= live_valid_e4;
      live_valid_e6  <= live_valid_e5;
      live_valid_e7  <= live_valid_e6;
      live_valid_e8  <= live_valid_e7;
      live_valid_e9  <= live_valid_e8;
      live_valid_e10 <= live_valid_e9;
      live_valid_e11 <= live_valid_e10;
      live_valid_e12 <= live_valid_e11;
      live_valid_e13 <= live_valid_e12;
      live_user_e2   <= live_user_e1;
      live_user_e3   <= live_user_e2;
      live_user_e4   <= live_user_e3;
      live_user_e5   <= live_user_e4;
      live_user_e6   <= live_user_e5;
      live_user_e7   <= live_user_e6;
      live_user_e8   <= live_user_e7;
      live_user_e9   <= live_user_e8;
      live_user_e10  <= live_user_e9;
      live_user_e11  <= live_user_e10;
      live_user_e12  <= live_user_e11;
      live_user_e13  <= live_user_e12;
      live_user_e14  <= live_user_e13;
    end
  end

  // --------------------------------------------------------------------------
  // Valid copies
  // --------------------------------------------------------------------------

  // One copy gates each lane's result and one the valid and user bits, so
  // no copy drives more than the eleven bits of a lane.
  (* keep *) logic [LANES:0] live_valid_e14;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_valid_e14 <= '0;
    end else begin
      live_valid_e14 <= {(LANES + 1){live_valid_e13}};
    end
  end

  // --------------------------------------------------------------------------
  // Result transport
  // --------------------------------------------------------------------------

  logic [11*LANES-1:0] result_e14;

  always_ff @(posedge clk) begin
    result_e14 <= result_e13;
  end

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------

  logic                out_valid_e15;
  logic [1:0]          out_user_e15;
  logic [11*LANES-1:0] out_data_e15;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_e15 <= 1'b0;
      out_user_e15  <= 2'd0;
    end else begin
      out_valid_e15 <= live_valid_e14[LANES];
      out_user_e15  <= live_valid_e14[LANES] ? live_user_e14 : 2'd0;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_data
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        out_data_e15[11*lane +: 11] <= '0;
      end else begin
        out_data_e15[11*lane +: 11] <= live_valid_e14[lane] ? result_e14[11*lane +: 11] : '0;
      end
    end
  end

  assign out_tvalid = out_valid_e15;
  assign out_tuser  = out_user_e15;
  assign out_tdata  = out_data_e15;

endmodule
