`verilator_config
// ============================================================================
// gtd_sequencer_lint.vlt
// Lint waivers for the sequencer modules
// ============================================================================

// Assertions read the synchronized resets in disable iff
lint_off -rule SYNCASYNCNET -file "*" -match "*cfg_rst_sync_n*"
lint_off -rule SYNCASYNCNET -file "*" -match "*pix_rst_sync_n*"

// The register map leaves these write data bits unused
lint_off -rule UNUSEDSIGNAL -file "*gtd_config_port.sv" -match "*cfg_wdata*[31:24,15:12]*"
