# ==============================================================================
# check_utilization.tcl : starting and final core utilization
# ==============================================================================

set check_name check_utilization
source [file join [file dirname [info script]] check_common.tcl]

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# The outline is fixed at RTL freeze while later netlists still move the
# cell area, so the start may sit one point either side of the block's target.
set utilization_target [block_figure BLOCK_UTILIZATION double]
set utilization_margin 0.01

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

require_settings {LEF_FILES START_DEF FINAL_DEF}
require_files [concat $::env(LEF_FILES) $::env(START_DEF) $::env(FINAL_DEF)]

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

proc box_of {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# Standard cells and macros over the core. Fill and decap cells (LEF class
# CORE SPACER) are left out.
proc measure {block def} {
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  if {$core_area <= 0} {
    give_up "no rows in $def, so the core area is unknown"
  }
  set cells 0
  set cell_area 0.0
  set macros 0
  set macro_area 0.0
  set spacer_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isFiller]} {
      set spacer_area [expr {$spacer_area + $area}]
    } elseif {[$master isBlock]} {
      incr macros
      set macro_area [expr {$macro_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set units [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  return [dict create core_area $core_area cells $cells cell_area $cell_area macros $macros \
    macro_area $macro_area spacer_area $spacer_area units $units \
    utilization [expr {($cell_area + $macro_area) / $core_area}] \
    die [box_of [$block getDieArea]] core [box_of $core]]
}

set start [measure [read_layout_apart $::env(START_DEF)] $::env(START_DEF)]
set final [measure [read_layout_apart $::env(FINAL_DEF)] $::env(FINAL_DEF)]

puts [format "%-8s %8s %14s %7s %14s %14s %12s %7s" layout cells cell_um2 macros macro_um2 core_um2 spacer_um2 use]
foreach {label figures} [list start $start final $final] {
  set units [dict get $figures units]
  puts [format "%-8s %8d %14.1f %7d %14.1f %14.1f %12.1f %6.2f%%" $label \
    [dict get $figures cells] [expr {[dict get $figures cell_area] / $units}] \
    [dict get $figures macros] [expr {[dict get $figures macro_area] / $units}] \
    [expr {[dict get $figures core_area] / $units}] [expr {[dict get $figures spacer_area] / $units}] \
    [expr {100 * [dict get $figures utilization]}]]
}
puts "start: $::env(START_DEF), the database that placement reads, before buffering and repair"
puts "final: $::env(FINAL_DEF)"

set utilization [dict get $start utilization]
if {abs($utilization - $utilization_target) > $utilization_margin} {
  fail [format "starting utilization %.2f%%, target %.0f%% within %.0f point" \
    [expr {100 * $utilization}] [expr {100 * $utilization_target}] [expr {100 * $utilization_margin}]]
}

# The final layout must keep the starting outline.
foreach key {die core} {
  if {[dict get $start $key] ne [dict get $final $key]} {
    fail "final $key area {[dict get $final $key]} differs from the start's {[dict get $start $key]} in database units"
  }
}
if {[dict get $final macros] != [dict get $start macros]} {
  fail "[dict get $final macros] macros in the final layout, [dict get $start macros] at the start"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

verdict
