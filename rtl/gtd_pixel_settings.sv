// ============================================================================
// gtd_pixel_settings.sv
// Pixel-side settings, descriptor and status send
// ============================================================================

module gtd_pixel_settings (
  input  logic        pix_clk,
  input  logic        pix_rst_sync_n,
  input  logic        scan_en,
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

  // Slices of seven or eight flops, one gate each. Every gate in front of a
  // register with a reset is also open while the reset is asserted. A reset
  // held low from power-up has no falling edge in simulation, so the flops
  // behind a closed gate would keep their start state.
  logic [89:0] pending_settings;
  logic        transfer_arrives;
  logic        pending_enable;
  logic        tile_enable;
  logic [11:0] pending_clk;
  logic [4:0]  tile_gain_clk;
  logic [3:0]  tile_base_clk;
  logic [2:0]  tile_slope_clk;

  assign transfer_arrives = commit_req_sync && !commit_ack;
  assign pending_enable   = transfer_arrives || !pix_rst_sync_n;
  assign tile_enable      = tile_accept || !pix_rst_sync_n;

  always_ff @(posedge pix_clk or negedge pix_rst_sync_n) begin
    if (!pix_rst_sync_n) begin
      commit_ack <= 1'b0;
    end else begin
      commit_ack <= commit_req_sync;
    end
  end

  for (genvar gate = 0; gate < 12; gate++) begin : g_pending
    localparam int LOW  = gate * 90 / 12;
    localparam int HIGH = (gate + 1) * 90 / 12 - 1;

    gtd_clock_gate u_clock_gate (
      .clk         (pix_clk),
      .enable      (pending_enable),
      .test_enable (scan_en),
      .gated_clk   (pending_clk[gate])
    );

    always_ff @(posedge pending_clk[gate] or negedge pix_rst_sync_n) begin
      if (!pix_rst_sync_n) begin
        pending_settings[HIGH:LOW] <= SETTINGS_RESET[HIGH:LOW];
      end else begin
        pending_settings[HIGH:LOW] <= transfer_data[HIGH:LOW];
      end
    end
  end

  // A transfer landing on the edge of a tile accept applies from the next tile
  for (genvar gate = 0; gate < 5; gate++) begin : g_tile_gain
    localparam int LOW  = gate * 36 / 5;
    localparam int HIGH = (gate + 1) * 36 / 5 - 1;

    gtd_clock_gate u_clock_gate (
      .clk         (pix_clk),
      .enable      (tile_enable),
      .test_enable (scan_en),
      .gated_clk   (tile_gain_clk[gate])
    );

    always_ff @(posedge tile_gain_clk[gate] or negedge pix_rst_sync_n) begin
      if (!pix_rst_sync_n) begin
        tile_gain[HIGH:LOW] <= SETTINGS_RESET[HIGH:LOW];
      end else begin
        tile_gain[HIGH:LOW] <= pending_settings[HIGH:LOW];
      end
    end
  end

  for (genvar gate = 0; gate < 4; gate++) begin : g_tile_base
    localparam int LOW  = gate * 30 / 4;
    localparam int HIGH = (gate + 1) * 30 / 4 - 1;

    gtd_clock_gate u_clock_gate (
      .clk         (pix_clk),
      .enable      (tile_enable),
      .test_enable (scan_en),
      .gated_clk   (tile_base_clk[gate])
    );

    always_ff @(posedge tile_base_clk[gate] or negedge pix_rst_sync_n) begin
      if (!pix_rst_sync_n) begin
        tile_base[HIGH:LOW] <= SETTINGS_RESET[36+HIGH:36+LOW];
      end else begin
        tile_base[HIGH:LOW] <= pending_settings[36+HIGH:36+LOW];
      end
    end
  end

  for (genvar gate = 0; gate < 3; gate++) begin : g_tile_slope
    localparam int LOW  = gate * 8;
    localparam int HIGH = gate * 8 + 7;

    gtd_clock_gate u_clock_gate (
      .clk         (pix_clk),
      .enable      (tile_enable),
      .test_enable (scan_en),
      .gated_clk   (tile_slope_clk[gate])
    );

    always_ff @(posedge tile_slope_clk[gate] or negedge pix_rst_sync_n) begin
      if (!pix_rst_sync_n) begin
        tile_slope[HIGH:LOW] <= SETTINGS_RESET[66+HIGH:66+LOW];
      end else begin
        tile_slope[HIGH:LOW] <= pending_settings[66+HIGH:66+LOW];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Descriptor, tile count and tag
  // --------------------------------------------------------------------------

  logic [31:0] descriptor;
  logic [15:0] tile_count;
  logic [15:0] next_count;
  logic [23:0] tile_tag;
  logic        descriptor_enable;
  logic [3:0]  descriptor_clk;
  logic [1:0]  count_clk;
  logic [2:0]  tag_clk;

  assign descriptor_enable = (desc_valid && gold_tvalid && gold_tile_first) || !pix_rst_sync_n;

  for (genvar gate = 0; gate < 4; gate++) begin : g_descriptor
    gtd_clock_gate u_clock_gate (
      .clk         (pix_clk),
      .enable      (descriptor_enable),
      .test_enable (scan_en),
      .gated_clk   (descriptor_clk[gate])
    );

    always_ff @(posedge descriptor_clk[gate] or negedge pix_rst_sync_n) begin
      if (!pix_rst_sync_n) begin
        descriptor[8*gate +: 8] <= 8'h00;
      end else begin
        descriptor[8*gate +: 8] <= desc_data[8*gate +: 8];
      end
    end
  end

  assign next_count = tile_count + 16'd1;

  for (genvar gate = 0; gate < 2; gate++) begin : g_count
    gtd_clock_gate u_clock_gate (
      .clk         (pix_clk),
      .enable      (tile_enable),
      .test_enable (scan_en),
      .gated_clk   (count_clk[gate])
    );

    always_ff @(posedge count_clk[gate] or negedge pix_rst_sync_n) begin
      if (!pix_rst_sync_n) begin
        tile_count[8*gate +: 8] <= 8'h00;
      end else begin
        tile_count[8*gate +: 8] <= next_count[8*gate +: 8];
      end
    end
  end

  for (genvar gate = 0; gate < 3; gate++) begin : g_tag
    gtd_clock_gate u_clock_gate (
      .clk         (pix_clk),
      .enable      (tile_enable),
      .test_enable (scan_en),
      .gated_clk   (tag_clk[gate])
    );

    always_ff @(posedge tag_clk[gate] or negedge pix_rst_sync_n) begin
      if (!pix_rst_sync_n) begin
        tile_tag[8*gate +: 8] <= 8'h00;
      end else begin
        tile_tag[8*gate +: 8] <= descriptor[8+8*gate +: 8];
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
  logic       status_enable;
  logic       errors_clk;
  logic [1:0] tiles_clk;
  logic [2:0] status_tag_clk;

  assign status_enable = status_launch;

  gtd_clock_gate u_errors_gate (
    .clk         (pix_clk),
    .enable      (status_enable),
    .test_enable (scan_en),
    .gated_clk   (errors_clk)
  );

  always_ff @(posedge errors_clk) begin
    status_errors <= error_pending;
  end

  for (genvar gate = 0; gate < 2; gate++) begin : g_status_tiles
    gtd_clock_gate u_clock_gate (
      .clk         (pix_clk),
      .enable      (status_enable),
      .test_enable (scan_en),
      .gated_clk   (tiles_clk[gate])
    );

    always_ff @(posedge tiles_clk[gate]) begin
      status_tiles[8*gate +: 8] <= tile_count[8*gate +: 8];
    end
  end

  for (genvar gate = 0; gate < 3; gate++) begin : g_status_tag
    gtd_clock_gate u_clock_gate (
      .clk         (pix_clk),
      .enable      (status_enable),
      .test_enable (scan_en),
      .gated_clk   (status_tag_clk[gate])
    );

    always_ff @(posedge status_tag_clk[gate]) begin
      status_tag[8*gate +: 8] <= tile_tag[8*gate +: 8];
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Each check is judged one edge after it starts, so the state sampled at the
  // first edge after power-up, before the reset has reached the flops, is
  // never judged.

  // Settings gates. A closed gate at a load edge keeps the old word, so each
  // check ties the gate's enable to the event that calls for the load: the
  // acknowledge and the status request rise on the edge that loads their
  // registers, and the tile and descriptor events come straight from the
  // tracker and the pins.
  pending_gate_open_for_transfer: assert property (
    @(posedge pix_clk) disable iff (!pix_rst_sync_n)
    1'b1 |=> !$rose(commit_ack) || $past(pending_enable)
  );

  tile_gates_open_for_accept: assert property (
    @(posedge pix_clk) disable iff (!pix_rst_sync_n)
    1'b1 |=> !$past(tile_accept) || $past(tile_enable)
  );

  descriptor_gate_open_for_tile: assert property (
    @(posedge pix_clk) disable iff (!pix_rst_sync_n)
    1'b1 |=> !$past(desc_valid && gold_tvalid && gold_tile_first) || $past(descriptor_enable)
  );

  status_gate_open_for_launch: assert property (
    @(posedge pix_clk) disable iff (!pix_rst_sync_n)
    1'b1 |=> !$rose(status_req) || $past(status_enable)
  );

  // In shift every gate passes the clock, and the send register takes a new
  // word at each edge in the RTL, so this check rests while scan_en is high.
  status_stable: assert property (
    @(posedge pix_clk) disable iff (!pix_rst_sync_n || scan_en)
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
