# ------------------------------------------------------------------------------
# report_place.tcl : placed timing, utilization, drop and picture
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]

read_def $::env(FLOW_INPUT)

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
# Only the open layout viewer draws, so the picture is a run of its own.
if {[info exists ::env(FLOW_PICTURE)]} {
    save_image -width 1600 $::env(FLOW_PICTURE)
    exit
}

# ------------------------------------------------------------------------------
# Timing, mode func, slow corner, ideal clocks
# ------------------------------------------------------------------------------
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
estimate_parasitics -placement

set timing $reports/place_timing.rpt
report_worst_slack -max -digits 3 >  $timing
report_wns -digits 3              >> $timing
report_tns -digits 3              >> $timing
report_clock_min_period           >> $timing
report_timing_histogram -num_bins 20 >> $timing
report_worst_slack -min -digits 3 > $reports/place_hold.rpt

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 3 > $reports/place_paths.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -format end -digits 3 > $reports/place_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/place_electrical.rpt

# ------------------------------------------------------------------------------
# Area
# ------------------------------------------------------------------------------
report_design_area > $reports/place_area.rpt

# ------------------------------------------------------------------------------
# Static drop, slow corner, default activity
# ------------------------------------------------------------------------------
set_pdnsim_net_voltage -net VDD -voltage 1.08
set_pdnsim_net_voltage -net VSS -voltage 0.0
report_power > $reports/place_power.rpt
foreach net {VDD VSS} {
    analyze_power_grid -net $net -source_type STRAPS -enable_em > $reports/place_ir_$net.rpt
}
