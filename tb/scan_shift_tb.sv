// ============================================================================
// scan_shift_tb.sv : pattern shifted through every scan chain
// ============================================================================

`timescale 1ns / 1ps

// The four-lane block unless the command line names another top and its
// lane count
`ifndef GTD_TOP
`define GTD_TOP kannur_gtd
`endif
`ifndef GTD_LANES
`define GTD_LANES 4
`endif

module scan_shift_tb;

  localparam real PERIOD     = 40.0;
  localparam int  CHAINS     = 8;
  localparam int  MAX_LENGTH = 4096;
  localparam int  PATTERN    = MAX_LENGTH + 1024;
  localparam int  LANES      = `GTD_LANES;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                pix_clk;
  logic                cfg_clk;
  logic                scan_en;
  logic                test_mode;
  logic [CHAINS-1:0]   scan_in;
  logic [CHAINS-1:0]   scan_out;
  logic                out_tvalid;
  logic [1:0]          out_tuser;
  logic [11*LANES-1:0] out_tdata;
  logic                cfg_ack;
  logic [31:0]         cfg_rdata;

  `GTD_TOP dut (
    .pix_clk     (pix_clk),
    .pix_rst_n   (1'b1),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (1'b1),
    .live_tvalid (1'b0),
    .live_tuser  (2'b00),
    .live_tdata  ('0),
    .gold_tvalid (1'b0),
    .gold_tuser  (2'b00),
    .gold_tdata  ('0),
    .desc_valid  (1'b0),
    .desc_data   (32'd0),
    .out_tvalid  (out_tvalid),
    .out_tuser   (out_tuser),
    .out_tdata   (out_tdata),
    .cfg_req     (1'b0),
    .cfg_we      (1'b0),
    .cfg_addr    (8'd0),
    .cfg_wdata   (32'd0),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Both clocks shift in phase, since each chain stays in one domain.
  initial begin
    pix_clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #(PERIOD / 2);
      pix_clk = ~pix_clk;
      cfg_clk = ~cfg_clk;
    end
  end

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Every chain is first flushed with zeros, then takes a one followed by
  // random bits. Inputs change and outputs are sampled at falling edges, so
  // the output sampled in cycle t is the input of cycle t - length.
  logic [CHAINS-1:0] pattern [PATTERN];
  logic [CHAINS-1:0] seen    [PATTERN];
  int                expected_flops;
  int                all_flops;
  int                errors;

  initial begin
    int total;
    int length [CHAINS];

    if (!$value$plusargs("scan_flops=%d", expected_flops)) begin
      $display("scan_shift_tb: FAIL, no +scan_flops=N given");
      $fatal(1, "scan flop count missing");
    end

    for (int cycle = 0; cycle < PATTERN; cycle++)
      pattern[cycle] = (cycle == 0) ? {CHAINS{1'b1}} : CHAINS'($urandom);

    scan_en   = 1'b1;
    test_mode = 1'b1;
    scan_in   = '0;
    errors    = 0;

    repeat (MAX_LENGTH) @(negedge pix_clk);
    for (int cycle = 0; cycle < PATTERN; cycle++) begin
      @(negedge pix_clk);
      seen[cycle] = scan_out;
      scan_in     = pattern[cycle];
    end

    // Length: the cycle in which the leading one comes out
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      for (int cycle = 0; cycle <= MAX_LENGTH && length[chain] == 0; cycle++) begin
        if (seen[cycle][chain] !== 1'b0 && seen[cycle][chain] !== 1'b1) begin
          $error("chain %0d: scan_out is %b in cycle %0d after the flush", chain, seen[cycle][chain], cycle);
          errors++;
          break;
        end
        if (seen[cycle][chain] === 1'b1)
          length[chain] = cycle;
      end
      if (length[chain] == 0) begin
        $error("chain %0d: no pattern came out within %0d cycles", chain, MAX_LENGTH);
        errors++;
        continue;
      end

      // Pattern: every later bit, offset by the length
      for (int cycle = length[chain]; cycle < PATTERN; cycle++) begin
        if (seen[cycle][chain] !== pattern[cycle - length[chain]][chain]) begin
          $error("chain %0d (%0d flops): bit %0d came out as %b, shifted in as %b", chain, length[chain],
                 cycle - length[chain], seen[cycle][chain], pattern[cycle - length[chain]][chain]);
          errors++;
          break;
        end
      end
      $display("scan_shift_tb: chain %0d: %0d flops, %0d bits compared", chain, length[chain],
               PATTERN - length[chain]);
      total += length[chain];
    end

    if (total != expected_flops) begin
      $error("chains hold %0d flops in all, the netlist has %0d scan flops", total, expected_flops);
      errors++;
    end

    // Full scan: every flop of the layout, +flops=N, is on a chain
    if ($value$plusargs("flops=%d", all_flops) && total != all_flops) begin
      $error("chains hold %0d flops in all, the layout has %0d flops", total, all_flops);
      errors++;
    end
    if (errors > 0) begin
      $display("scan_shift_tb: FAIL, %0d errors", errors);
      $fatal(1, "scan shift check failed");
    end
    $display("scan_shift_tb: PASS, %0d flops on %0d chains", total, CHAINS);
    $finish;
  end

endmodule
