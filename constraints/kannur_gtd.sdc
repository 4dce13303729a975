# ------------------------------------------------------------------------------
# kannur_gtd.sdc : functional and scan-shift constraints
# ------------------------------------------------------------------------------

if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}

# The pixel clock's functional period is the release's: PIX_PERIOD_NS, set
# by the sign-off mode's variables or the flow's environment. Releases 1.0 to
# 1.2 run at 6.25 ns, the default.
if {[info exists ::PIX_PERIOD_NS]} {
    set pix_func_period $::PIX_PERIOD_NS
} elseif {[info exists ::env(PIX_PERIOD_NS)]} {
    set pix_func_period $::env(PIX_PERIOD_NS)
} else {
    set pix_func_period 6.25
}
if {![string is double -strict $pix_func_period] || $pix_func_period <= 0} {
    error "kannur_gtd.sdc: PIX_PERIOD_NS is not a period: $pix_func_period"
}

switch -- $mode {
    func {
        set pix_period    $pix_func_period
        set cfg_period    20.0
        set stream_input  2.5
        set stream_output 2.8
        set cfg_budget    10.0
        set scan_input    2.5
        set scan_output   2.8
        set scan_enable   0
        set test_enable   0
    }
    shift {
        set pix_period    40.0
        set cfg_period    40.0
        set stream_input  10.0
        set stream_output 10.0
        set cfg_budget    10.0
        set scan_input    10.0
        set scan_output   10.0
        set scan_enable   1
        set test_enable   1
    }
    default {
        error "kannur_gtd.sdc: unknown mode $mode"
    }
}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name pix_clk -period $pix_period [get_ports pix_clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]

set_clock_uncertainty -setup 0.19 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Mode func holds scan shift and the test bypasses off, mode shift holds them
# on.
set_case_analysis $scan_enable [get_ports scan_en]
# The test mode pin selects the reset bypass and the scan outputs.
set_case_analysis $test_enable [get_ports test_mode]

# ------------------------------------------------------------------------------
# Design rules and variation
# ------------------------------------------------------------------------------
set_max_fanout 24 [current_design]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {pix_clk cfg_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {live_* gold_* desc_*}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {pix_rst_n cfg_rst_n}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {scan_en test_mode scan_in*}]
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl
set pix_outside [at_mean_arrival pix_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# ------------------------------------------------------------------------------
# Streams and results, pix_clk
# ------------------------------------------------------------------------------
set stream_inputs  [get_ports {live_* gold_* desc_*}]
set stream_outputs [get_ports {out_*}]

set_input_delay  {*}$pix_outside -max $stream_input  $stream_inputs
set_input_delay  {*}$pix_outside -min 0.0            $stream_inputs
set_output_delay {*}$pix_outside -max $stream_output $stream_outputs
set_output_delay {*}$pix_outside -min 0.0            $stream_outputs

# ------------------------------------------------------------------------------
# Register port, cfg_clk
# ------------------------------------------------------------------------------
set cfg_inputs  [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata*}]

set_input_delay  {*}$cfg_outside -max $cfg_budget $cfg_inputs
set_input_delay  {*}$cfg_outside -min 0.0         $cfg_inputs
set_output_delay {*}$cfg_outside -max $cfg_budget $cfg_outputs
set_output_delay {*}$cfg_outside -min 0.0         $cfg_outputs

# ------------------------------------------------------------------------------
# Scan chains, pix_clk and cfg_clk
# ------------------------------------------------------------------------------
# The tester drives and samples each chain on the clock of its flops in mode
# shift. Chain 0 holds the register port's flops on cfg_clk, and chains 1 to
# 7 the pixel logic on pix_clk. In mode func the scan inputs still reach the
# first flop of each chain and the outputs are held low. They get the stream
# budgets there, so that every port stays constrained.
set pix_scan_inputs  [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set pix_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set cfg_scan_input   [get_ports {scan_in[0]}]
set cfg_scan_output  [get_ports {scan_out[0]}]

set_input_delay  {*}$pix_outside -max $scan_input  $pix_scan_inputs
set_input_delay  {*}$pix_outside -min 0.0          $pix_scan_inputs
set_output_delay {*}$pix_outside -max $scan_output $pix_scan_outputs
set_output_delay {*}$pix_outside -min 0.0          $pix_scan_outputs

set_input_delay  {*}$cfg_outside -max $scan_input  $cfg_scan_input
set_input_delay  {*}$cfg_outside -min 0.0          $cfg_scan_input
set_output_delay {*}$cfg_outside -max $scan_output $cfg_scan_output
set_output_delay {*}$cfg_outside -min 0.0          $cfg_scan_output

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------
# Each reset pin is asserted at any time and released through the two-flop
# synchronizer of its own domain, so it has no input delay. Its wires are
# bounded to one period of that domain instead.
set_max_delay -ignore_clock_latency $pix_period -from [get_ports pix_rst_n]
# Hold is not checked on an asynchronous pin.
set_false_path -hold -from [get_ports pix_rst_n]
# Bound of the register port's reset, one period of its own domain.
set_max_delay -ignore_clock_latency $cfg_period -from [get_ports cfg_rst_n]
# Hold is not checked on an asynchronous pin.
set_false_path -hold -from [get_ports cfg_rst_n]

# ------------------------------------------------------------------------------
# Crossings between pix_clk and cfg_clk
# ------------------------------------------------------------------------------
# The clocks are asynchronous. Every crossing ends on a synchronizer or on a
# held register that a synchronized handshake qualifies. Each path is bounded
# to one pixel clock period, the shorter one, so a held word settles before
# the handshake that qualifies it.
set_max_delay -ignore_clock_latency $pix_period -from [get_clocks cfg_clk] -to [get_clocks pix_clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks pix_clk]
# Status words and handshake levels back to the register port, bounded alike.
set_max_delay -ignore_clock_latency $pix_period -from [get_clocks pix_clk] -to [get_clocks cfg_clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks cfg_clk]
