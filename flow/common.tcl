# ------------------------------------------------------------------------------
# common.tcl : libraries, cells and supplies read by every stage
# ------------------------------------------------------------------------------

set design   $::env(DESIGN)
set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set sram     RM_IHPSG13_2P_256x32_c2_bm_bist
set output   $::env(FLOW_OUTPUT)
set reports  $::env(FLOW_REPORTS)
file mkdir $output $reports

# ------------------------------------------------------------------------------
# Views, slow corner
# ------------------------------------------------------------------------------
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib

# ------------------------------------------------------------------------------
# Cells kept out of repair
# ------------------------------------------------------------------------------
# The clock gate stays only where the RTL puts it, and scan twins come from
# the scan swap alone.
set dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_sdf* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VDD -pin_pattern {^VDD!$}
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
    add_global_connection -net VSS -pin_pattern {^VSS!$}
    global_connect
}

# ------------------------------------------------------------------------------
# Checkpoint
# ------------------------------------------------------------------------------
proc write_checkpoint_files {} {
    global output design
    write_def $output/$design.def
    write_db $output/$design.odb
    write_verilog $output/$design.v
}
