// ============================================================================
// activity_dump.sv : workload activity of the design under test
// ============================================================================

// Runs as a second top beside the bench, kannur_gtd_tb unless ACTIVITY_BENCH
// names another. Depth 2 of the flat netlist holds the pins of every cell,
// which the power tool matches by name, and leaves the bench's own signals
// out.
`ifndef ACTIVITY_BENCH
`define ACTIVITY_BENCH kannur_gtd_tb
`endif

module activity_dump;

  string path;

  initial begin
    if (!$value$plusargs("vcd=%s", path))
      path = "activity.vcd";
    $dumpfile(path);
    $dumpvars(2, `ACTIVITY_BENCH.dut);
  end

endmodule
