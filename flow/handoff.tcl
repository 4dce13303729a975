# ------------------------------------------------------------------------------
# handoff.tcl : abstract, timing model, netlist and constraints
# ------------------------------------------------------------------------------
# One corner a session: with both loaded, the fast model takes the slow
# clock-to-output and hides hold misses at the chip.
set corners [list $::env(FLOW_CORNER)]
source [file join [file dirname [info script]] common.tcl]

read_db $::env(FLOW_INPUT)
set corner $::env(FLOW_CORNER)

# The driving cells name the slow library and would be counted into every
# arc of the model, so the model's constraints leave them out.
set sdc_text [open $::env(SDC_FILE)]
set model_sdc [open $output/${design}_model.sdc w]
foreach line [split [read $sdc_text] "\n"] {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $model_sdc $line
    }
}
close $sdc_text
close $model_sdc

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $output/${design}_model.sdc
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)

write_timing_model -library_name ${design}_$corner $output/${design}_$corner.lib

# ------------------------------------------------------------------------------
# Views that do not depend on the corner
# ------------------------------------------------------------------------------
if {$corner eq "slow"} {
    write_abstract_lef $output/$design.lef
    write_verilog $output/$design.v
    write_sdc $output/$design.sdc
}
