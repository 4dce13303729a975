// ============================================================================
// gtd_pixel_settings.sv
// Pixel-side settings, descriptor and status send
// ============================================================================

module gtd_pixel_settings (
  input  logic        pix_clk,
  input  logic        pix_rst_sync_n,
  input  logic        commit_req,
  input  logic [89:0] transfer_data,
  output logic        commit_ack,
  output logic        pixel_running,
  output logic        status_req,
  input  logic        status_ack,
  output logic [2:0]  status_errors,
  output logic [15:0] status_tiles,
  output logic [23:0] status_tag,
  input  logic        gold_tvalid,
  input  logic        gold_tile_first,
  input  logic        desc_valid,
  input  logic [31:0] desc_data,
  input  logic        tile_accept,
  input  logic [2:0]  error_event,
  output logic [3:0]  ctl_fx,
  output logic [3:0]  ctl_fy,
  output logic [35:0] tile_gain,
  output logic [29:0] tile_base,
  output logic [23:0] tile_slope
);

  localparam logic [11:0] GAIN_RESET  = 12'h400;
  localparam logic [9:0]  BASE_RESET  = 10'h020;
  localparam logic [7:0]  SLOPE_RESET = 8'h10;

  localparam logic [89:0] SETTINGS_RESET = {{3{SLOPE_RESET}}, {3{BASE_RESET}}, {3{GAIN_RESET}}};

  // --------------------------------------------------------------------------
  // Crossings from the configuration clock
  // --------------------------------------------------------------------------

  logic commit_req_sync;
  logic status_ack_sync;

  gtd_sync u_commit_req_sync (
    .clk (pix_clk),
    .d   (commit_req),
    .q   (commit_req_sync)
  );

  gtd_sync u_status_ack_sync (
    .clk (pix_clk),
    .d   (status_ack),
    .q   (status_ack_sync)
  );

  // --------------------------------------------------------------------------
  // Transfer receive and tile settings
  // --------------------------------------------------------------------------

  logic [89:0] pending_settings;
  logic        transfer_arrives;

  assign transfer_arrives = commit_req_sync && !commit_ack;

  always_ff @(posedge pix_clk or negedge pix_rst_sync_n) begin
    if (!pix_rst_sync_n) begin
      commit_ack       <= 1'b0;
      pending_settings <= SETTINGS_RESET;
      {tile_slope, tile_base, tile_gain} <= SETTINGS_RESET;
    end else begin
      commit_ack <= commit_req_sync;

      if (transfer_arrives) begin
        pending_settings <= transfer_data;
      end

      // A transfer landing on this edge applies from the next tile
      if (tile_accept) begin
        {tile_slope, tile_base, tile_gain} <= pending_settings;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Descriptor, tile count and tag
  // --------------------------------------------------------------------------

  logic [31:0] descriptor;
  logic [15:0] tile_count;
  logic [23:0] tile_tag;

  always_ff @(posedge pix_clk or negedge pix_rst_sync_n) begin
    if (!pix_rst_sync_n) begin
      descriptor <= 32'h0000_0000;
      tile_count <= 16'h0000;
      tile_tag   <= 24'h00_0000;
    end else begin
      if (desc_valid && gold_tvalid && gold_tile_first) begin
        descriptor <= desc_data;
      end

      if (tile_accept) begin
        tile_count <= tile_count + 16'd1;
        tile_tag   <= descriptor[31:8];
      end
    end
  end

  assign ctl_fx = descriptor[3:0];
  assign ctl_fy = descriptor[7:4];

  // --------------------------------------------------------------------------
  // Status send
  // --------------------------------------------------------------------------

  logic       status_launch;
  logic [2:0] error_pending;

  // Held low in reset and for one cycle after, so no launch can change the
  // send register while the configuration side may still be sampling it
  always_ff @(posedge pix_clk or negedge pix_rst_sync_n) begin
    if (!pix_rst_sync_n) begin
      pixel_running <= 1'b0;
    end else begin
      pixel_running <= 1'b1;
    end
  end

  assign status_launch = pixel_running && !status_req && !status_ack_sync;

  always_ff @(posedge pix_clk or negedge pix_rst_sync_n) begin
    if (!pix_rst_sync_n) begin
      status_req    <= 1'b0;
      error_pending <= 3'b000;
    end else begin
      if (status_launch) begin
        status_req <= 1'b1;
      end else if (status_ack_sync) begin
        status_req <= 1'b0;
      end

      if (status_launch) begin
        error_pending <= error_event;
      end else begin
        error_pending <= error_pending | error_event;
      end
    end
  end

  // No reset, so a pixel reset cannot change the word under a capture
  always_ff @(posedge pix_clk) begin
    if (status_launch) begin
      status_errors <= error_pending;
      status_tiles  <= tile_count;
      status_tag    <= tile_tag;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Each check is judged one edge after it starts, so the state sampled at the
  // first edge after power-up, before the reset has reached the flops, is
  // never judged.

  status_stable: assert property (
    @(posedge pix_clk) disable iff (!pix_rst_sync_n)
    1'b1 |=> !$past(status_req) || $stable({status_errors, status_tiles, status_tag})
  );

  status_req_rises_after_idle: assert property (
    @(posedge pix_clk) disable iff (!pix_rst_sync_n)
    1'b1 |=> !$rose(status_req) || !$past(status_ack_sync)
  );

  status_req_falls_after_ack: assert property (
    @(posedge pix_clk) disable iff (!pix_rst_sync_n)
    1'b1 |=> !$fell(status_req) || $past(status_ack_sync)
  );

  commit_ack_rises_after_req: assert property (
    @(posedge pix_clk) disable iff (!pix_rst_sync_n)
    1'b1 |=> !$rose(commit_ack) || $past(commit_req_sync)
  );

  commit_ack_falls_after_req: assert property (
    @(posedge pix_clk) disable iff (!pix_rst_sync_n)
    1'b1 |=> !$fell(commit_ack) || !$past(commit_req_sync)
  );

endmodule
