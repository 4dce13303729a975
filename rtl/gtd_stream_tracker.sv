// ============================================================================
// gtd_stream_tracker.sv
// Stream checks, row control and output enable
// ============================================================================

module gtd_stream_tracker (
  input  logic       pix_clk,
  input  logic       pix_rst_sync_n,
  input  logic       live_tvalid,
  input  logic [1:0] live_tuser,
  input  logic       gold_tvalid,
  input  logic [1:0] gold_tuser,
  input  logic       desc_valid,
  output logic       beat_valid,
  output logic       beat_gold,
  output logic       beat_live,
  output logic [7:0] beat_col,
  output logic       ctl_valid,
  output logic       ctl_live_valid,
  output logic [1:0] ctl_live_user,
  output logic       ctl_first_row,
  output logic       ctl_last_row,
  output logic       ctl_gold_clamp,
  output logic       ctl_offset_load,
  output logic       ctl_tile_start,
  output logic       tile_accept,
  output logic [2:0] error_event
);

  localparam logic [1:0] ENTRY_UNKNOWN = 2'd0;
  localparam logic [1:0] ENTRY_EMPTY   = 2'd1;
  localparam logic [1:0] ENTRY_ROW     = 2'd2;
  localparam logic [1:0] ENTRY_TILE    = 2'd3;

  // --------------------------------------------------------------------------
  // Beat counters and input registers (edge 0)
  // --------------------------------------------------------------------------

  logic [7:0] live_count;
  logic [7:0] gold_count;
  logic [7:0] gold_index;
  logic [1:0] live_user;
  logic [1:0] gold_user;
  logic       desc_seen;
  logic       live_at_zero;
  logic       live_at_last;
  logic       gold_at_zero;
  logic       gold_at_last;

  // The golden count restarts on every tile start beat. Outside a resync
  // that beat is a row error, and the count is not checked again until the
  // next resync forces it to zero anyway.
  assign gold_index = (gold_tvalid && gold_tuser[0]) ? 8'd0 : gold_count;

  always_ff @(posedge pix_clk or negedge pix_rst_sync_n) begin
    if (!pix_rst_sync_n) begin
      live_count   <= 8'd0;
      gold_count   <= 8'd0;
      beat_valid   <= 1'b0;
      beat_live    <= 1'b0;
      beat_gold    <= 1'b0;
      beat_col     <= 8'd0;
      live_user    <= 2'b00;
      gold_user    <= 2'b00;
      desc_seen    <= 1'b0;
      live_at_zero <= 1'b1;
      live_at_last <= 1'b0;
      gold_at_zero <= 1'b1;
      gold_at_last <= 1'b0;
    end else begin
      live_count   <= (live_tvalid && !live_tuser[1]) ? live_count + 8'd1 : 8'd0;
      gold_count   <= (gold_tvalid && !gold_tuser[1]) ? gold_index + 8'd1 : 8'd0;
      beat_valid   <= live_tvalid || gold_tvalid;
      beat_live    <= live_tvalid;
      beat_gold    <= gold_tvalid;
      beat_col     <= gold_tvalid ? gold_index : live_count;
      live_user    <= live_tuser;
      gold_user    <= gold_tuser;
      desc_seen    <= desc_valid;
      live_at_zero <= live_count == 8'd0;
      live_at_last <= live_count == 8'd255;
      gold_at_zero <= gold_count == 8'd0;
      gold_at_last <= gold_count == 8'd255;
    end
  end

  // --------------------------------------------------------------------------
  // Row starts and resynchronization
  // --------------------------------------------------------------------------

  logic       synced;
  logic [1:0] history_old;
  logic [1:0] history_new;
  logic [1:0] golden_rows;
  logic       live_row_on;
  logic       gold_tile_beat;
  logic       resync;
  logic       checking;
  logic       gold_zero;
  logic       gold_last;
  logic       live_start;
  logic       gold_start;
  logic       slot_start;
  logic       popped_row;
  logic [1:0] pushed;

  assign gold_tile_beat = beat_gold && gold_user[0];
  assign resync         = !synced && gold_tile_beat;
  assign checking       = synced || resync;
  assign gold_zero      = gold_at_zero || resync;
  assign gold_last      = gold_at_last && !resync;
  assign live_start     = beat_live && live_at_zero;
  assign gold_start     = beat_gold && gold_zero;
  assign slot_start     = live_start || gold_start;
  assign popped_row     = history_old == ENTRY_ROW || history_old == ENTRY_TILE;
  assign pushed         = !gold_start ? ENTRY_EMPTY : (gold_user[0] ? ENTRY_TILE : ENTRY_ROW);

  // --------------------------------------------------------------------------
  // Error checks
  // --------------------------------------------------------------------------

  logic live_row_fault;
  logic gold_row_fault;
  logic stream_fault;
  logic live_history_fault;
  logic gold_history_fault;
  logic short_tile;
  logic desc_fault;
  logic fault;

  assign live_row_fault     = beat_live ? (live_user[1] != live_at_last) || (live_user[0] && !live_at_zero) : !live_at_zero;
  assign gold_row_fault     = beat_gold ? (gold_user[1] != gold_last) || (gold_user[0] && !gold_zero) : !gold_zero;
  assign stream_fault       = (live_start && !gold_zero) || (gold_start && !live_at_zero);
  assign live_history_fault = live_start && (history_old == ENTRY_EMPTY || (history_old == ENTRY_TILE && !live_user[0]) || (history_old == ENTRY_ROW && live_user[0]));
  assign gold_history_fault = gold_start && !live_start && popped_row;
  assign short_tile         = synced && gold_start && gold_user[0] && golden_rows != 2'd3;
  assign desc_fault         = desc_seen != gold_tile_beat;

  assign error_event[0] = checking && (live_row_fault || gold_row_fault);
  assign error_event[1] = checking && (stream_fault || live_history_fault || gold_history_fault || short_tile);
  assign error_event[2] = checking && desc_fault;
  assign fault          = |error_event;

  // --------------------------------------------------------------------------
  // Tracking state
  // --------------------------------------------------------------------------

  always_ff @(posedge pix_clk or negedge pix_rst_sync_n) begin
    if (!pix_rst_sync_n) begin
      synced      <= 1'b0;
      history_old <= ENTRY_UNKNOWN;
      history_new <= ENTRY_UNKNOWN;
      golden_rows <= 2'd0;
      live_row_on <= 1'b0;
    end else begin
      synced <= checking && !fault;

      if (fault) begin
        history_old <= ENTRY_UNKNOWN;
        history_new <= ENTRY_UNKNOWN;
      end else if (checking && slot_start) begin
        history_old <= history_new;
        history_new <= pushed;
      end

      if (checking && gold_start) begin
        if (gold_user[0]) begin
          golden_rows <= 2'd1;
        end else if (golden_rows != 2'd3) begin
          golden_rows <= golden_rows + 2'd1;
        end
      end

      if (fault) begin
        live_row_on <= 1'b0;
      end else if (live_start) begin
        live_row_on <= popped_row;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Row control (edge 1)
  // --------------------------------------------------------------------------

  logic live_enable;

  assign live_enable = beat_live && !fault && (live_start ? popped_row : live_row_on);
  assign tile_accept = live_start && live_user[0] && history_old == ENTRY_TILE && !fault;

  always_ff @(posedge pix_clk or negedge pix_rst_sync_n) begin
    if (!pix_rst_sync_n) begin
      ctl_valid       <= 1'b0;
      ctl_live_valid  <= 1'b0;
      ctl_live_user   <= 2'b00;
      ctl_first_row   <= 1'b0;
      ctl_last_row    <= 1'b0;
      ctl_gold_clamp  <= 1'b0;
      ctl_offset_load <= 1'b0;
      ctl_tile_start  <= 1'b0;
    end else begin
      ctl_valid       <= beat_valid;
      ctl_live_valid  <= live_enable;
      ctl_live_user   <= live_enable ? live_user : 2'b00;
      ctl_offset_load <= synced && gold_start && !gold_user[0] && golden_rows == 2'd1;
      ctl_tile_start  <= tile_accept;

      if (slot_start) begin
        ctl_first_row  <= live_start && live_user[0];
        ctl_gold_clamp <= !gold_start || gold_user[0];
        ctl_last_row   <= ctl_gold_clamp;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Each check is judged one edge after it starts, so the state sampled at the
  // first edge after power-up, before the reset has reached the flops, is
  // never judged.

  history_clear_when_lost: assert property (
    @(posedge pix_clk) disable iff (!pix_rst_sync_n)
    1'b1 |=> synced || (history_old == ENTRY_UNKNOWN && history_new == ENTRY_UNKNOWN)
  );

endmodule
