// ============================================================================
// kannur_gtd_sp_turns_tb.sv
// Testbench of the single-port part's own runs
// ============================================================================

module kannur_gtd_sp_turns_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int  LATENCY     = 16;
  localparam int  RING        = 32;
  localparam int  PIX_WORDS   = 1 << 16;
  localparam int  CFG_WORDS   = 1 << 10;
  localparam int  DRAIN       = 24;
  localparam int  ACK_LIMIT   = 400;
  localparam int  ERROR_LIMIT = 10;
  localparam int  CFG_RELEASE = 16;
  localparam real CFG_PHASE   = 7.3;
  localparam real CFG_PERIOD  = 20.0;

  // ==========================================================================
  // Vector lines
  // ==========================================================================

  typedef struct packed {
    logic [15:0]  repeats;
    logic         pix_rst_n;
    logic         live_tvalid;
    logic [1:0]   live_tuser;
    logic [119:0] live_tdata;
    logic         gold_tvalid;
    logic [1:0]   gold_tuser;
    logic [119:0] gold_tdata;
    logic         desc_valid;
    logic [31:0]  desc_data;
    logic         care;
    logic         valid;
    logic [1:0]   tuser;
    logic [43:0]  tdata;
  } pixel_line_t;

  typedef struct packed {
    logic [3:0]  code;
    logic [31:0] after;
    logic [7:0]  addr;
    logic [31:0] data;
    logic [31:0] expect_value;
    logic [31:0] mask;
  } register_op_t;

  localparam logic [3:0] OP_END   = 4'd0;
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ  = 4'd2;

  pixel_line_t  pixel_lines [PIX_WORDS];
  register_op_t register_ops [CFG_WORDS];

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         pix_clk = 1'b0;
  logic         pix_rst_n;
  logic         cfg_clk = 1'b0;
  logic         cfg_rst_n;
  logic         live_tvalid;
  logic [1:0]   live_tuser;
  logic [119:0] live_tdata;
  logic         gold_tvalid;
  logic [1:0]   gold_tuser;
  logic [119:0] gold_tdata;
  logic         desc_valid;
  logic [31:0]  desc_data;
  logic         out_tvalid;
  logic [1:0]   out_tuser;
  logic [43:0]  out_tdata;
  logic         cfg_req;
  logic         cfg_we;
  logic [7:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [7:0]   scan_out;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in   = 8'h00;

  kannur_gtd_sp dut (
    .pix_clk     (pix_clk),
    .pix_rst_n   (pix_rst_n),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .live_tvalid (live_tvalid),
    .live_tuser  (live_tuser),
    .live_tdata  (live_tdata),
    .gold_tvalid (gold_tvalid),
    .gold_tuser  (gold_tuser),
    .gold_tdata  (gold_tdata),
    .desc_valid  (desc_valid),
    .desc_data   (desc_data),
    .out_tvalid  (out_tvalid),
    .out_tuser   (out_tuser),
    .out_tdata   (out_tdata),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .scan_en     (1'b0),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  string       test_name;
  string       cases_dir;
  real         period_ns;
  bit          loaded;
  int          errors;
  int          cycle;
  int          last_cycle;
  bit          stream_done;
  bit          ops_done;
  int          compared;
  int          beats;
  int          reads;
  int          writes;
  pixel_line_t expected [RING];

  function automatic void fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("FAIL %0.3f ns: %s", $realtime, message);
  endfunction

  // The scan outputs follow the scan inputs in test mode and stay low
  // otherwise: before the layout stitches the chains, that is all that
  // joins them. Checked once the stream has drained, with walking ones and
  // zeros on every input.
  task automatic check_scan_outputs();
    for (int mode = 0; mode < 2; mode++) begin
      test_mode = mode[0];
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        scan_in = (bit_index < 8) ? (8'h01 << bit_index) : ~(8'h01 << (bit_index - 8));
        #1;
        if (scan_out !== (scan_in & {8{test_mode}}))
          fail($sformatf("scan_out %h with scan_in %h in test mode %0d", scan_out, scan_in, test_mode));
      end
    end
    test_mode = 1'b0;
    scan_in   = 8'h00;
  endtask

  task automatic finish_run();
    check_scan_outputs();
    $display("INFO test %s: %0d pixel cycles, %0d output cycles compared, %0d valid beats, %0d writes, %0d reads",
             test_name, cycle, compared, beats, writes, reads);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d failures in test %s", errors, test_name);
    end
    $finish;
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    wait (loaded);
    forever #(period_ns / 2.0) pix_clk = ~pix_clk;
  end

  // The register clock's edges never meet a pixel edge at the default period.
  initial begin
    #(CFG_PHASE);
    forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
  end

  // ==========================================================================
  // Vectors
  // ==========================================================================

  function automatic int count_cycles();
    int total = 0;
    for (int index = 0; index < PIX_WORDS; index++) begin
      if ($isunknown(pixel_lines[index]))
        return -1;
      if (pixel_lines[index].repeats == 0)
        return total;
      total += int'(pixel_lines[index].repeats);
    end
    return -1;
  endfunction

  function automatic int count_ops();
    for (int index = 0; index < CFG_WORDS; index++) begin
      if ($isunknown(register_ops[index]))
        return -1;
      if (register_ops[index].code == OP_END)
        return index;
    end
    return -1;
  endfunction

  initial begin
    int total;
    int ops;

    loaded      = 1'b0;
    errors      = 0;
    cycle       = 0;
    stream_done = 1'b0;
    ops_done    = 1'b0;
    compared    = 0;
    beats       = 0;
    reads       = 0;
    writes      = 0;

    pix_rst_n   = 1'b0;
    cfg_rst_n   = 1'b0;
    live_tvalid = 1'b0;
    live_tuser  = '0;
    live_tdata  = '0;
    gold_tvalid = 1'b0;
    gold_tuser  = '0;
    gold_tdata  = '0;
    desc_valid  = 1'b0;
    desc_data   = '0;
    cfg_req     = 1'b0;
    cfg_we      = 1'b0;
    cfg_addr    = '0;
    cfg_wdata   = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases_sp";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 6.25;

    // Every word starts as X, so a missing or short file shows as an X word.
    total = -1;
    ops   = -1;
    if (test_name != "") begin
      $readmemh({cases_dir, "/", test_name, ".pix"}, pixel_lines);
      $readmemh({cases_dir, "/", test_name, ".cfg"}, register_ops);
      total = count_cycles();
      ops   = count_ops();
    end
    if (total <= 0 || ops < 0) begin
      fail($sformatf("no usable vectors for +test=%s in %s", test_name, cases_dir));
      finish_run();
    end else begin
      $display("INFO test %s: %0d pixel cycles, %0d register ops", test_name, total, ops);
      last_cycle = total - 1;
      loaded     = 1'b1;
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    wait (loaded);
    #((last_cycle + LATENCY + DRAIN + 1000) * period_ns + 2 * ACK_LIMIT * CFG_PERIOD);
    fail($sformatf("watchdog at pixel cycle %0d", cycle));
    finish_run();
  end

  // ==========================================================================
  // Pixel streams and output check
  // ==========================================================================

  // Inputs change and outputs are sampled at the falling edge. The
  // expectation of the line applied in cycle n is compared in cycle n + 16.
  task automatic apply(input pixel_line_t line);
    pix_rst_n   = line.pix_rst_n;
    live_tvalid = line.live_tvalid;
    live_tuser  = line.live_tuser;
    live_tdata  = line.live_tdata;
    gold_tvalid = line.gold_tvalid;
    gold_tuser  = line.gold_tuser;
    gold_tdata  = line.gold_tdata;
    desc_valid  = line.desc_valid;
    desc_data   = line.desc_data;
    expected[cycle % RING] = line;
  endtask

  task automatic compare();
    pixel_line_t line;

    line = expected[(cycle - LATENCY) % RING];
    if (!line.care)
      return;
    compared++;
    if (line.valid)
      beats++;
    if ({out_tvalid, out_tuser, out_tdata} !== {line.valid, line.tuser, line.tdata})
      fail($sformatf("cycle %0d (input cycle %0d): expected valid %b tuser %b tdata %011h, seen valid %b tuser %b tdata %011h",
                     cycle, cycle - LATENCY, line.valid, line.tuser, line.tdata,
                     out_tvalid, out_tuser, out_tdata));
  endtask

  initial begin
    pixel_line_t line;
    int          index;
    int          left;

    wait (loaded);
    index = 0;
    left  = int'(pixel_lines[0].repeats);
    line  = pixel_lines[0];
    apply(line);

    forever begin
      @(negedge pix_clk);
      cycle++;
      if (cycle >= LATENCY)
        compare();

      // next line
      if (!stream_done) begin
        left--;
        if (left == 0) begin
          index++;
          left = int'(pixel_lines[index].repeats);
          if (left == 0)
            stream_done = 1'b1;
          else
            line = pixel_lines[index];
        end
      end
      if (stream_done) begin
        line           = '0;
        line.pix_rst_n = pixel_lines[index - 1].pix_rst_n;
      end
      apply(line);

      if (stream_done && ops_done && cycle > last_cycle + LATENCY + DRAIN)
        finish_run();
    end
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  // An op is raised at the falling edge after the first rising edge that
  // sees its pixel cycle, and dropped at the falling edge that sees cfg_ack.
  initial begin
    register_op_t op;
    int           waited;

    wait (loaded);
    do @(posedge cfg_clk); while (cycle <= CFG_RELEASE);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;

    for (int index = 0; register_ops[index].code != OP_END; index++) begin
      op = register_ops[index];
      if (op.code != OP_WRITE && op.code != OP_READ) begin
        fail($sformatf(".cfg word %0d: op %0d is not supported by this testbench", index, op.code));
        finish_run();
      end

      while (cycle < op.after)
        @(posedge cfg_clk);
      @(negedge cfg_clk);
      cfg_req   = 1'b1;
      cfg_we    = (op.code == OP_WRITE);
      cfg_addr  = op.addr;
      cfg_wdata = (op.code == OP_WRITE) ? op.data : 32'h0;

      waited = 0;
      do begin
        @(negedge cfg_clk);
        waited++;
        if (waited > ACK_LIMIT) begin
          fail($sformatf("op %0d to %02h not acknowledged in %0d cycles", index, op.addr, ACK_LIMIT));
          finish_run();
        end
      end while (cfg_ack !== 1'b1);

      if (op.code == OP_READ) begin
        reads++;
        if ((cfg_rdata & op.mask) !== (op.expect_value & op.mask))
          fail($sformatf("op %0d read of %02h gave %08h, expected %08h under mask %08h",
                         index, op.addr, cfg_rdata, op.expect_value, op.mask));
      end else begin
        writes++;
      end
      cfg_req   = 1'b0;
      cfg_we    = 1'b0;
      cfg_addr  = '0;
      cfg_wdata = '0;
    end
    ops_done = 1'b1;
  end

endmodule
