// ============================================================================
// activity_dump.sv : workload activity of the design under test
// ============================================================================

// Runs as a second top beside kannur_gtd_tb. Depth 2 of the flat netlist
// holds the pins of every cell, which the power tool matches by name, and
// leaves the bench's own signals out.
module activity_dump;

  string path;

  initial begin
    if (!$value$plusargs("vcd=%s", path))
      path = "activity.vcd";
    $dumpfile(path);
    $dumpvars(2, kannur_gtd_tb.dut);
  end

endmodule
