# ------------------------------------------------------------------------------
# report_clocks.tcl : clock skew, latency, SRAM clock lead and slack
# ------------------------------------------------------------------------------
set corners {slow fast}
source [file join [file dirname [info script]] common.tcl]

read_db $::env(FLOW_INPUT)
set stage [file tail [file dirname $::env(FLOW_INPUT)]]

set ::clock_tree_built 1
set mode $::env(SIGNOFF_MODE)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# Routed stages give their extracted parasitics, one file a corner.
if {[info exists ::env(FLOW_SPEF)]} {
    foreach corner $corners {
        read_spef -corner $corner [string map [list CORNER $corner] $::env(FLOW_SPEF)]
    }
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set prefix $reports/${stage}_${mode}

# ------------------------------------------------------------------------------
# Slack and paths
# ------------------------------------------------------------------------------
set summary [open ${prefix}_summary.rpt w]
puts $summary "Stage $stage, mode $mode, propagated clocks"
close $summary
foreach corner $corners {
    foreach side {max min} {
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        report_checks -path_delay $side -scenes $corner -group_path_count 10 -endpoint_path_count 1 \
            -fields {slew capacitance fanout} -digits 3 > ${prefix}_${corner}_$check.rpt
        report_checks -path_delay $side -scenes $corner -group_path_count 1 -format end -digits 3 \
            >> ${prefix}_summary.rpt
    }
}
report_tns -max -digits 3 >> ${prefix}_summary.rpt
report_tns -min -digits 3 >> ${prefix}_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> ${prefix}_summary.rpt

# ------------------------------------------------------------------------------
# Clock latency and skew
# ------------------------------------------------------------------------------
foreach corner $corners {
    report_clock_latency -scenes $corner -digits 3 >> ${prefix}_summary.rpt
    report_clock_skew -setup -scenes $corner -digits 3 >> ${prefix}_summary.rpt
    report_clock_skew -hold -scenes $corner -digits 3 >> ${prefix}_summary.rpt
}

# ------------------------------------------------------------------------------
# SRAM clock against its read-data registers
# ------------------------------------------------------------------------------
# Late rising arrival at a pin in one corner, from report_arrival.
proc rise_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "report_clocks: no rising clock arrival at $pin in corner $corner"
    }
    return $late
}

set lead_report [open ${prefix}_sram_clocks.rpt w]
puts $lead_report "SRAM clock arrival (B_CLK) against its read-data registers, late rising edge, ns"
puts $lead_report [format "%-52s %-6s %8s %10s %10s %8s" sram corner B_CLK first_reg last_reg lead]
set least_lead 1e9
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set registers {}
    foreach iterm [$inst getITerms] {
        if {![string match B_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "D"} { lappend registers [$load getInst] }
        }
    }
    foreach corner $corners {
        set sram_arrival [rise_arrival [get_pins "[$inst getName]/B_CLK"] $corner]
        set first 1e9
        set last -1e9
        foreach register $registers {
            set arrival [rise_arrival [get_pins "[$register getName]/CLK"] $corner]
            set first [expr {min($first, $arrival)}]
            set last  [expr {max($last, $arrival)}]
        }
        set lead [expr {$first - $sram_arrival}]
        set least_lead [expr {min($least_lead, $lead)}]
        puts $lead_report [format "%-52s %-6s %8.3f %10.3f %10.3f %8.3f" \
            [$inst getName] $corner $sram_arrival $first $last $lead]
    }
}
puts $lead_report [format "least lead %.3f ns" $least_lead]
close $lead_report
puts [format "report_clocks: least SRAM clock lead %.3f ns" $least_lead]
