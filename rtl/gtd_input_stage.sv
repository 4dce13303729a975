// ============================================================================
// gtd_input_stage.sv
// Pixel stream input registers at the pins
// ============================================================================

module gtd_input_stage #(
  parameter int LANES = 4
) (
  input  logic                clk,

  input  logic [30*LANES-1:0] live_tdata,
  input  logic [30*LANES-1:0] gold_tdata,

  output logic [30*LANES-1:0] live_data_e0,
  output logic [30*LANES-1:0] gold_data_e0
);

  always_ff @(posedge clk) begin
    live_data_e0 <= live_tdata;
    gold_data_e0 <= gold_tdata;
  end

endmodule
