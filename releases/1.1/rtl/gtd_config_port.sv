// ============================================================================
// gtd_config_port.sv
// Register file, commit handshake and status receive
// ============================================================================

module gtd_config_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_sync_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        commit_req,
  output logic [89:0] transfer_data,
  input  logic        commit_ack,
  input  logic        pixel_running,
  input  logic        status_req,
  output logic        status_ack,
  input  logic [2:0]  status_errors,
  input  logic [15:0] status_tiles,
  input  logic [23:0] status_tag
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [7:0]  ADDR_ID     = 8'h00;
  localparam logic [7:0]  ADDR_GAIN_R = 8'h04;
  localparam logic [7:0]  ADDR_GAIN_G = 8'h05;
  localparam logic [7:0]  ADDR_GAIN_B = 8'h06;
  localparam logic [7:0]  ADDR_TOL_R  = 8'h08;
  localparam logic [7:0]  ADDR_TOL_G  = 8'h09;
  localparam logic [7:0]  ADDR_TOL_B  = 8'h0A;
  localparam logic [7:0]  ADDR_COMMIT = 8'h10;
  localparam logic [7:0]  ADDR_STATUS = 8'h11;
  localparam logic [7:0]  ADDR_ERROR  = 8'h12;
  localparam logic [7:0]  ADDR_TILES  = 8'h13;
  localparam logic [7:0]  ADDR_TAG    = 8'h14;

  // The low byte counts changes of the function
  localparam logic [31:0] ID_VALUE    = 32'h4754_4402;
  localparam logic [11:0] GAIN_RESET  = 12'h400;
  localparam logic [9:0]  BASE_RESET  = 10'h020;
  localparam logic [7:0]  SLOPE_RESET = 8'h10;

  // --------------------------------------------------------------------------
  // Crossings from the pixel clock
  // --------------------------------------------------------------------------

  logic commit_ack_sync;
  logic status_req_sync;
  logic pixel_running_sync;
  logic pixel_in_reset;

  gtd_sync u_commit_ack_sync (
    .clk (cfg_clk),
    .d   (commit_ack),
    .q   (commit_ack_sync)
  );

  gtd_sync u_status_req_sync (
    .clk (cfg_clk),
    .d   (status_req),
    .q   (status_req_sync)
  );

  gtd_sync u_pixel_running_sync (
    .clk (cfg_clk),
    .d   (pixel_running),
    .q   (pixel_running_sync)
  );

  assign pixel_in_reset = !pixel_running_sync;

  // --------------------------------------------------------------------------
  // Request decode
  // --------------------------------------------------------------------------

  logic staged;
  logic request_new;
  logic commit_write;
  logic commit_transfers;
  logic access_done;
  logic write_done;
  logic read_done;

  assign request_new      = cfg_req && !cfg_ack;
  assign commit_write     = request_new && cfg_we && cfg_addr == ADDR_COMMIT;
  assign commit_transfers = commit_write && staged;
  assign access_done      = request_new && !commit_transfers;
  assign write_done       = access_done && cfg_we;
  assign read_done        = access_done && !cfg_we;

  // --------------------------------------------------------------------------
  // Staging registers
  // --------------------------------------------------------------------------

  logic [35:0] staging_gain;
  logic [29:0] staging_base;
  logic [23:0] staging_slope;

  always_ff @(posedge cfg_clk or negedge cfg_rst_sync_n) begin
    if (!cfg_rst_sync_n) begin
      staging_gain  <= {3{GAIN_RESET}};
      staging_base  <= {3{BASE_RESET}};
      staging_slope <= {3{SLOPE_RESET}};
      staged        <= 1'b0;
    end else if (write_done) begin
      for (int channel = 0; channel < 3; channel++) begin
        if (cfg_addr == ADDR_GAIN_R + 8'(channel)) begin
          staging_gain[12*channel +: 12] <= cfg_wdata[11:0];
          staged                         <= 1'b1;
        end
        if (cfg_addr == ADDR_TOL_R + 8'(channel)) begin
          staging_base[10*channel +: 10] <= cfg_wdata[9:0];
          staging_slope[8*channel +: 8]  <= cfg_wdata[23:16];
          staged                         <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Commit handshake
  // --------------------------------------------------------------------------

  logic committed;
  logic bus_transfer;
  logic settings_lost;
  logic handshake_idle;
  logic transfer_ready;
  logic commit_start;
  logic resend_start;
  logic transfer_start;
  logic transfer_done;
  logic commit_done;

  assign handshake_idle = !commit_req && !commit_ack_sync;
  assign transfer_ready = handshake_idle && !pixel_in_reset;
  assign commit_start   = commit_transfers && transfer_ready;
  assign resend_start   = settings_lost && committed && transfer_ready && !commit_transfers;
  assign transfer_start = commit_start || resend_start;
  assign transfer_done  = commit_req && commit_ack_sync;
  assign commit_done    = transfer_done && bus_transfer;

  always_ff @(posedge cfg_clk or negedge cfg_rst_sync_n) begin
    if (!cfg_rst_sync_n) begin
      commit_req    <= 1'b0;
      bus_transfer  <= 1'b0;
      committed     <= 1'b0;
      settings_lost <= 1'b0;
    end else begin
      if (transfer_start) begin
        commit_req <= 1'b1;
      end else if (transfer_done) begin
        commit_req <= 1'b0;
      end

      if (commit_start) begin
        bus_transfer <= 1'b1;
      end else if (transfer_done) begin
        bus_transfer <= 1'b0;
      end

      if (commit_done) begin
        committed <= 1'b1;
      end

      // The pixel domain loses its settings in reset, so the last commit is
      // sent again after it. A waiting commit goes first and makes that unnecessary.
      if (pixel_in_reset) begin
        settings_lost <= 1'b1;
      end else if (transfer_start) begin
        settings_lost <= 1'b0;
      end
    end
  end

  // No reset, so a configuration reset never disturbs a word that the pixel
  // side may be sampling. It is loaded only by a commit, before any request.
  always_ff @(posedge cfg_clk) begin
    if (commit_start) begin
      transfer_data <= {staging_slope, staging_base, staging_gain};
    end
  end

  // --------------------------------------------------------------------------
  // Status receive
  // --------------------------------------------------------------------------

  logic        status_capture;
  logic [2:0]  error_clear;
  logic [2:0]  error_flags;
  logic [15:0] tiles_snapshot;
  logic [23:0] tag_snapshot;

  assign status_capture = status_req_sync && !status_ack;
  assign error_clear    = (write_done && cfg_addr == ADDR_ERROR) ? cfg_wdata[2:0] : 3'b000;

  always_ff @(posedge cfg_clk or negedge cfg_rst_sync_n) begin
    if (!cfg_rst_sync_n) begin
      status_ack     <= 1'b0;
      error_flags    <= 3'b000;
      tiles_snapshot <= 16'h0000;
      tag_snapshot   <= 24'h00_0000;
    end else begin
      status_ack <= status_req_sync;

      if (status_capture) begin
        error_flags <= (error_flags & ~error_clear) | status_errors;
      end else begin
        error_flags <= error_flags & ~error_clear;
      end

      // Snapshots restart from zero with the pixel domain
      if (pixel_in_reset) begin
        tiles_snapshot <= 16'h0000;
        tag_snapshot   <= 24'h00_0000;
      end else if (status_capture) begin
        tiles_snapshot <= status_tiles;
        tag_snapshot   <= status_tag;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data and acknowledge
  // --------------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    read_value = 32'h0000_0000;
    case (cfg_addr)
      ADDR_ID:     read_value        = ID_VALUE;
      ADDR_GAIN_R: read_value[11:0]  = staging_gain[11:0];
      ADDR_GAIN_G: read_value[11:0]  = staging_gain[23:12];
      ADDR_GAIN_B: read_value[11:0]  = staging_gain[35:24];
      ADDR_TOL_R:  read_value[23:0]  = {staging_slope[7:0], 6'b000000, staging_base[9:0]};
      ADDR_TOL_G:  read_value[23:0]  = {staging_slope[15:8], 6'b000000, staging_base[19:10]};
      ADDR_TOL_B:  read_value[23:0]  = {staging_slope[23:16], 6'b000000, staging_base[29:20]};
      ADDR_STATUS: read_value[3:0]   = {staged, !handshake_idle, committed, pixel_in_reset};
      ADDR_ERROR:  read_value[2:0]   = error_flags;
      ADDR_TILES:  read_value[15:0]  = tiles_snapshot;
      ADDR_TAG:    read_value[23:0]  = tag_snapshot;
      default:     read_value        = 32'h0000_0000;
    endcase
  end

  always_ff @(posedge cfg_clk or negedge cfg_rst_sync_n) begin
    if (!cfg_rst_sync_n) begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= 32'h0000_0000;
    end else begin
      cfg_ack   <= access_done || commit_done;
      cfg_rdata <= read_done ? read_value : 32'h0000_0000;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Each check is judged one edge after it starts, so the state sampled at the
  // first edge after power-up, before the reset has reached the flops, is
  // never judged.

  transfer_stable: assert property (
    @(posedge cfg_clk) disable iff (!cfg_rst_sync_n)
    1'b1 |=> !$past(commit_req) || $stable(transfer_data)
  );

  commit_req_rises_after_idle: assert property (
    @(posedge cfg_clk) disable iff (!cfg_rst_sync_n)
    1'b1 |=> !$rose(commit_req) || !$past(commit_ack_sync)
  );

  commit_req_falls_after_ack: assert property (
    @(posedge cfg_clk) disable iff (!cfg_rst_sync_n)
    1'b1 |=> !$fell(commit_req) || $past(commit_ack_sync)
  );

  status_ack_rises_after_req: assert property (
    @(posedge cfg_clk) disable iff (!cfg_rst_sync_n)
    1'b1 |=> !$rose(status_ack) || $past(status_req_sync)
  );

  status_ack_falls_after_req: assert property (
    @(posedge cfg_clk) disable iff (!cfg_rst_sync_n)
    1'b1 |=> !$fell(status_ack) || !$past(status_req_sync)
  );

  ack_single_cycle: assert property (
    @(posedge cfg_clk) disable iff (!cfg_rst_sync_n)
    cfg_ack |=> !cfg_ack
  );

  ack_needs_request: assert property (
    @(posedge cfg_clk) disable iff (!cfg_rst_sync_n)
    1'b1 |=> !cfg_ack || $past(cfg_req)
  );

  no_ack_in_pixel_reset: assert property (
    @(posedge cfg_clk) disable iff (!cfg_rst_sync_n)
    commit_transfers && !commit_req && pixel_in_reset |=> !cfg_ack
  );

  commit_ack_after_transfer: assert property (
    @(posedge cfg_clk) disable iff (!cfg_rst_sync_n)
    1'b1 |=> !(cfg_ack && $past(commit_transfers)) || $past(transfer_done)
  );

endmodule
