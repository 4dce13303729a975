# ==============================================================================
# count_scan_flops.tcl : scan flops on the chains, spares set apart
# ==============================================================================

set check_name count_scan_flops
source [file join [file dirname [info script]] check_common.tcl]

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

require_settings {LEF_FILES DEF SCAN_NETLIST}
require_files [concat $::env(LEF_FILES) $::env(DEF) $::env(SCAN_NETLIST)]
read_views
set block [read_layout $::env(DEF)]
source [file join [file dirname [info script]] .. flow spare_kit.tcl]

# ------------------------------------------------------------------------------
# Flops off the chains
# ------------------------------------------------------------------------------

set unused_flops [spare_flops_unused $block]
set wired_flops  [spare_flops_in_use $block]
array set off_chain {}
foreach cell [concat $unused_flops $wired_flops] {
  set off_chain([$cell getName]) 1
}

set scan_flops 0
set chain_flops 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  incr scan_flops
  if {![info exists off_chain([$inst getName])]} {
    incr chain_flops
  }
}

# ------------------------------------------------------------------------------
# Netlist against layout
# ------------------------------------------------------------------------------

# The simulator runs the netlist, so it must hold the same scan flops as the
# layout that the count comes from.
set stream [open $::env(SCAN_NETLIST) r]
set netlist_flops 0
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*sg13g2_sdf} $line]} {
    incr netlist_flops
  }
}
close $stream
if {$netlist_flops != $scan_flops} {
  fail "$::env(SCAN_NETLIST) has $netlist_flops scan flops, $::env(DEF) has $scan_flops"
}

puts "scan flops: $scan_flops in the layout, $chain_flops on the chains"
puts "spare flops: [llength $unused_flops] unused, on no chain"
puts "[llength $wired_flops] flops outside the chains, from spares, SCE tied low"
puts "chain flops: $chain_flops"
verdict
