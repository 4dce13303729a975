# ==============================================================================
# count_scan_flops.tcl : flops on the scan chains and off them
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

# Up to release 1.1 the spare flops keep SCE on their tie and stay off the
# chains. From release 1.2 on every flop is on a chain (FULL_SCAN=1).
set full_scan [expr {[info exists ::env(FULL_SCAN)] && $::env(FULL_SCAN) eq "1"}]
set unused_flops [spare_flops_unused $block]
set wired_flops  [spare_flops_in_use $block]
array set off_chain {}
foreach cell [spare_flops_off_chain $block] {
  set off_chain([$cell getName]) 1
}

set flops 0
set scan_flops 0
set chain_flops 0
set spares_on_chains 0
array set unused {}
foreach cell $unused_flops {
  set unused([$cell getName]) 1
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm GCLK] ne "NULL" ||
      ([$master findMTerm Q] eq "NULL" && [$master findMTerm Q_N] eq "NULL")} {
    continue
  }
  incr flops
  if {[$master findMTerm SCD] eq "NULL"} {
    continue
  }
  incr scan_flops
  if {![info exists off_chain([$inst getName])]} {
    incr chain_flops
    if {[info exists unused([$inst getName])]} {
      incr spares_on_chains
    }
  }
}
set outside [expr {$flops - $chain_flops}]
if {$full_scan && $outside > 0} {
  fail "$outside of $flops flops are outside the chains, and every flop must be on one"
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

puts "flops: $flops in the layout, $chain_flops on the chains, $outside outside"
puts "scan flops: $scan_flops in the layout, $chain_flops on the chains"
puts "spare flops: [llength $unused_flops] unused, $spares_on_chains of them on the chains"
puts "[llength $wired_flops] flops outside the chains, from spares, SCE tied low"
puts "chain flops: $chain_flops"
verdict
