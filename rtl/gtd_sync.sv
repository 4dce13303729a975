// ============================================================================
// gtd_sync.sv
// Two-flop synchronizer for one bit
// ============================================================================

module gtd_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1;

  // The stages carry no reset, so they keep tracking the far side through a
  // reset of their own domain and read true on the first cycle after it.
  always_ff @(posedge clk) begin
    stage1 <= d;
    q      <= stage1;
  end

endmodule
