# ==============================================================================
# check_current.tcl : power grid current density on the upper layers
# ==============================================================================

set check_name check_current
source [file join [file dirname [info script]] check_common.tcl]

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# Wires on these layers and the vias between each and the layer below are
# judged. The limits are the technology LEF's DCCURRENTDENSITY AVERAGE.
set wire_layers {Metal5 TopMetal1}
set supply_nets {VDD VSS}
set bin_um      20.0

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

require_settings {LEF_FILES TECH_LEF DEF IR_DIR}
set current_files {}
foreach net $supply_nets {
  lappend current_files [file join $::env(IR_DIR) $net.current.csv]
}
require_files [concat $::env(LEF_FILES) $::env(TECH_LEF) $::env(DEF) $current_files]
read_views
set block [read_layout $::env(DEF)]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Limits from the technology LEF
# ------------------------------------------------------------------------------

# Cut layers between each judged layer and the one below it
array set cut_between {}
set cut_layers {}
foreach name $wire_layers {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    give_up "layer $name is not in the technology LEF"
  }
  set cut [$layer getLowerLayer]
  set below [$cut getLowerLayer]
  set cut_between([$below getName],$name) [$cut getName]
  lappend cut_layers [$cut getName]
}

# mA per um of width on a routing layer, mA per cut on a cut layer
array set limit {}
set lef_file [open $::env(TECH_LEF) r]
set layer ""
while {[gets $lef_file line] >= 0} {
  regsub {#.*} $line {} line
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+(.*?)\s*;?\s*$} $line -> value]} {
    if {![string is double -strict $value]} {
      give_up "DCCURRENTDENSITY of $layer is not a single value ($value)"
    }
    set limit($layer) $value
  }
}
close $lef_file
foreach name [concat $wire_layers $cut_layers] {
  if {![info exists limit($name)]} {
    give_up "$::env(TECH_LEF) gives no DCCURRENTDENSITY AVERAGE for $name"
  }
}

# ------------------------------------------------------------------------------
# Grid shapes
# ------------------------------------------------------------------------------

# Wires and vias of a supply net on the judged layers, binned by location.
proc cut_count {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  set cuts 0
  foreach shape [$via getBoxes] {
    if {[[$shape getTechLayer] getType] eq "CUT"} {
      incr cuts
    }
  }
  return $cuts
}

proc load_shapes {net_name} {
  global block dbu bin_um wire_layers cut_layers shape_bins shapes
  array unset shape_bins
  array unset shapes
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    give_up "net $net_name is not in $::env(DEF)"
  }
  set bin [expr {$bin_um * $dbu}]
  set index 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set layer ""
        foreach shape [$via getBoxes] {
          if {[[$shape getTechLayer] getType] eq "CUT"} {
            set layer [[$shape getTechLayer] getName]
          }
        }
        if {$layer ni $cut_layers} {
          continue
        }
        set shapes($index) [list via $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] [cut_count $box]]
      } else {
        set layer [[$box getTechLayer] getName]
        if {$layer ni $wire_layers} {
          continue
        }
        set shapes($index) [list wire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0]
      }
      lassign $shapes($index) kind layer x0 y0 x1 y1
      for {set bx [expr {int(floor($x0 / $bin))}]} {$bx <= int(floor($x1 / $bin))} {incr bx} {
        for {set by [expr {int(floor($y0 / $bin))}]} {$by <= int(floor($y1 / $bin))} {incr by} {
          lappend shape_bins($layer,$bx,$by) $index
        }
      }
      incr index
    }
  }
}

# Shapes of a layer that hold the point, within one database unit
proc shapes_at {layer x y} {
  global shape_bins shapes bin_um dbu
  set bin [expr {$bin_um * $dbu}]
  set key "$layer,[expr {int(floor($x / $bin))}],[expr {int(floor($y / $bin))}]"
  set found {}
  if {[info exists shape_bins($key)]} {
    foreach index $shape_bins($key) {
      lassign $shapes($index) kind name x0 y0 x1 y1
      if {$x >= $x0 - 1 && $x <= $x1 + 1 && $y >= $y0 - 1 && $y <= $y1 + 1} {
        lappend found $index
      }
    }
  }
  return $found
}

# The solver joins a via to the nearest node of each layer, which can lie
# off the via, so the via is the one nearest to the box that the two nodes
# span, and it must lie within reach of it.
set via_reach_um 2.0

proc via_near {layer x0 y0 x1 y1} {
  global shape_bins shapes bin_um dbu via_reach_um
  set bin [expr {$bin_um * $dbu}]
  set reach [expr {$via_reach_um * $dbu}]
  set low_x [expr {min($x0, $x1)}]
  set high_x [expr {max($x0, $x1)}]
  set low_y [expr {min($y0, $y1)}]
  set high_y [expr {max($y0, $y1)}]
  set mid_x [expr {($low_x + $high_x) / 2.0}]
  set mid_y [expr {($low_y + $high_y) / 2.0}]
  set best ""
  set best_gap 0
  set best_distance 0
  array set tried {}
  for {set bx [expr {int(floor(($low_x - $reach) / $bin))}]} {$bx <= int(floor(($high_x + $reach) / $bin))} {incr bx} {
    for {set by [expr {int(floor(($low_y - $reach) / $bin))}]} {$by <= int(floor(($high_y + $reach) / $bin))} {incr by} {
      if {![info exists shape_bins($layer,$bx,$by)]} {
        continue
      }
      foreach index $shape_bins($layer,$bx,$by) {
        if {[info exists tried($index)]} {
          continue
        }
        set tried($index) 1
        lassign $shapes($index) kind name sx0 sy0 sx1 sy1
        set gap [expr {max(0, $sx0 - $high_x, $low_x - $sx1) + max(0, $sy0 - $high_y, $low_y - $sy1)}]
        set distance [expr {abs(($sx0 + $sx1) / 2.0 - $mid_x) + abs(($sy0 + $sy1) / 2.0 - $mid_y)}]
        if {$gap <= $reach && ($best eq "" || $gap < $best_gap || ($gap == $best_gap && $distance < $best_distance))} {
          set best $index
          set best_gap $gap
          set best_distance $distance
        }
      }
    }
  }
  return $best
}

# ------------------------------------------------------------------------------
# Currents
# ------------------------------------------------------------------------------

# The solver's file has one row per resistor: two nodes as layer, x and y in
# um, and the current in A. A row between two layers is a via. The solver
# splits a long via array into several resistors, and each is taken to carry
# an equal share of the array's cuts.
array set worst {}
array set judged {}
set over {}

foreach net $supply_nets {
  load_shapes $net
  set path [file join $::env(IR_DIR) $net.current.csv]
  set csv [open $path r]
  set header [gets $csv]
  if {![regexp {^Node0 Layer,.*,Current$} $header]} {
    give_up "$path starts with '$header', not the solver's current header"
  }
  set line_number 1
  set unparsed 0
  array unset via_rows
  while {[gets $csv line] >= 0} {
    incr line_number
    set fields [split $line ,]
    if {[llength $fields] != 7} {
      if {[incr unparsed] <= 5} {
        fail "$path line $line_number is not seven fields: $line"
      }
      continue
    }
    lassign $fields layer0 x0 y0 layer1 x1 y1 current
    if {![string is double -strict $x0] || ![string is double -strict $y0] || ![string is double -strict $x1]
        || ![string is double -strict $y1] || ![string is double -strict $current]} {
      if {[incr unparsed] <= 5} {
        fail "$path line $line_number has a field that is not a number: $line"
      }
      continue
    }
    set x0 [expr {round($x0 * $dbu)}]
    set y0 [expr {round($y0 * $dbu)}]
    set x1 [expr {round($x1 * $dbu)}]
    set y1 [expr {round($y1 * $dbu)}]
    set current [expr {abs($current)}]

    if {$layer0 eq $layer1} {
      if {$layer0 ni $wire_layers} {
        continue
      }
      set width 0
      foreach index [shapes_at $layer0 $x0 $y0] {
        lassign $shapes($index) kind name sx0 sy0 sx1 sy1
        if {$x1 < $sx0 - 1 || $x1 > $sx1 + 1 || $y1 < $sy0 - 1 || $y1 > $sy1 + 1} {
          continue
        }
        set across [expr {abs($x1 - $x0) >= abs($y1 - $y0) ? $sy1 - $sy0 : $sx1 - $sx0}]
        set width [expr {max($width, $across)}]
      }
      if {$width == 0} {
        fail "$path line $line_number: segment on $layer0 lies on no wire of $net"
        continue
      }
      set width_um [expr {double($width) / $dbu}]
      set density [expr {1000.0 * $current / $width_um}]
      set share [expr {$density / $limit($layer0)}]
      set place [format "%s %s (%.2f, %.2f) to (%.2f, %.2f) um, %.2f um wide" $net $layer0 \
        [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] $width_um]
      incr judged($layer0)
      if {![info exists worst($layer0)] || $share > [lindex $worst($layer0) 0]} {
        set worst($layer0) [list $share $density $place]
      }
      if {$share > 1.0} {
        lappend over [list $share $layer0 $density $place]
      }
    } elseif {[info exists cut_between($layer0,$layer1)] || [info exists cut_between($layer1,$layer0)]} {
      set cut [expr {[info exists cut_between($layer0,$layer1)] ? $cut_between($layer0,$layer1) : $cut_between($layer1,$layer0)}]
      set via [via_near $cut $x0 $y0 $x1 $y1]
      if {$via eq ""} {
        fail "$path line $line_number: via current between $layer0 and $layer1 has no $cut via of $net within $via_reach_um um"
        continue
      }
      lappend via_rows($via) [list $current $line_number]
    }
  }
  close $csv
  if {$unparsed > 5} {
    fail "$path has [expr {$unparsed - 5}] more lines that were not read"
  }

  foreach index [array names via_rows] {
    lassign $shapes($index) kind cut vx0 vy0 vx1 vy1 cuts
    set rows [llength $via_rows($index)]
    foreach row $via_rows($index) {
      lassign $row current line_number
      set per_cut [expr {1000.0 * $current * $rows / $cuts}]
      set share [expr {$per_cut / $limit($cut)}]
      set place [format "%s %s via at (%.2f, %.2f) um, %d cuts in %d resistors" $net $cut \
        [expr {($vx0 + $vx1) / 2.0 / $dbu}] [expr {($vy0 + $vy1) / 2.0 / $dbu}] $cuts $rows]
      incr judged($cut)
      if {![info exists worst($cut)] || $share > [lindex $worst($cut) 0]} {
        set worst($cut) [list $share $per_cut $place]
      }
      if {$share > 1.0} {
        lappend over [list $share $cut $per_cut $place]
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

puts [format "%-10s %8s %10s %10s %-8s %7s  %s" layer items worst limit unit share "worst place"]
foreach layer [concat $wire_layers $cut_layers] {
  set unit [expr {$layer in $wire_layers ? "mA/um" : "mA/cut"}]
  if {![info exists judged($layer)]} {
    fail "no current on $layer in [join $current_files {, }]"
    continue
  }
  lassign $worst($layer) share value place
  puts [format "%-10s %8d %10.4f %10.3f %-8s %6.1f%%  %s" $layer $judged($layer) $value $limit($layer) $unit \
    [expr {100 * $share}] $place]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
  lassign $entry share layer value place
  fail [format "%s carries %.4f %s, %.0f%% of the limit" $place $value \
    [expr {$layer in $wire_layers ? "mA/um" : "mA/cut"}] [expr {100 * $share}]]
}
if {[llength $over] > 10} {
  fail "[expr {[llength $over] - 10}] more grid shapes are over their limit"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

verdict
