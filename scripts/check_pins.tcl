# ==============================================================================
# check_pins.tcl : placed pins against the pin order file
# ==============================================================================

set check_name check_pins
source [file join [file dirname [info script]] check_common.tcl]

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

require_settings {LEF_FILES DEF PIN_ORDER}
require_files [concat $::env(LEF_FILES) $::env(DEF) $::env(PIN_ORDER)]
read_views
set block [read_layout $::env(DEF)]

# ------------------------------------------------------------------------------
# Pin order file
# ------------------------------------------------------------------------------

set order_file [open $::env(PIN_ORDER) r]
set line_number 0
set order {}
array set side_of {}
while {[gets $order_file line] >= 0} {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {![regexp {^(north|south|east|west)\s+(\S+)$} $line -> side pin]} {
    fail "$::env(PIN_ORDER) line $line_number not parsed: $line"
    continue
  }
  if {[info exists side_of($pin)]} {
    fail "$pin listed twice in $::env(PIN_ORDER) (line $line_number)"
    continue
  }
  set side_of($pin) $side
  lappend order $pin
}
close $order_file

if {[llength $order] == 0} {
  give_up "no pins in $::env(PIN_ORDER)"
}

# ------------------------------------------------------------------------------
# Die and pin locations
# ------------------------------------------------------------------------------

set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set dbu [$block getDbUnitsPerMicron]
set width [expr {$die_x1 - $die_x0}]

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# A pin belongs to the die edge that its shape touches.
array set location {}
foreach pin $order {
  set bterm [$block findBTerm $pin]
  if {$bterm eq "NULL" || $bterm eq ""} {
    fail "$pin is in the pin order file but is not a port of the design"
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    fail "$pin is not placed"
    continue
  }
  set bpin [lindex $bpins 0]
  if {[$bpin getPlacementStatus] ni {PLACED FIXED LOCKED FIRM COVER}} {
    fail "$pin is not placed"
    continue
  }
  set box [$bpin getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  if {$y1 == $die_y1} {
    set edge north
  } elseif {$y0 == $die_y0} {
    set edge south
  } elseif {$x0 == $die_x0} {
    set edge west
  } elseif {$x1 == $die_x1} {
    set edge east
  } else {
    fail "$pin at ([um $x0], [um $y0]) um does not touch the die edge"
    continue
  }
  if {$edge ne $side_of($pin)} {
    fail "$pin is on the $edge edge, expected $side_of($pin)"
    continue
  }
  set location($pin) [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $x0 $x1]
}

# ------------------------------------------------------------------------------
# Order along each side
# ------------------------------------------------------------------------------

# North and south run west to east, east and west run north to south.
foreach side {north south east west} {
  set previous ""
  foreach pin $order {
    if {$side_of($pin) ne $side || ![info exists location($pin)]} {
      continue
    }
    lassign $location($pin) x y
    if {$previous ne ""} {
      lassign $location($previous) previous_x previous_y
      if {$side in {north south} && $x <= $previous_x} {
        fail "$pin at x = [um $x] um is not east of $previous at x = [um $previous_x] um"
      }
      if {$side in {east west} && $y >= $previous_y} {
        fail "$pin at y = [um $y] um is not south of $previous at y = [um $previous_y] um"
      }
    }
    set previous $pin
  }
}

# ------------------------------------------------------------------------------
# North span
# ------------------------------------------------------------------------------

set span_x0 [expr {$die_x0 + $width / 2 - 600 * $dbu}]
set span_x1 [expr {$die_x0 + $width / 2 + 600 * $dbu}]
foreach pin $order {
  if {$side_of($pin) ne "north" || ![info exists location($pin)]} {
    continue
  }
  lassign $location($pin) x y x0 x1
  if {$x0 < $span_x0 || $x1 > $span_x1} {
    fail "$pin at x = [um $x] um is outside the north span [um $span_x0] to [um $span_x1] um"
  }
}

# ------------------------------------------------------------------------------
# Ports missing from the file
# ------------------------------------------------------------------------------

set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr ports
  set name [$bterm getName]
  if {![info exists side_of($name)]} {
    fail "port $name is not in the pin order file"
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

verdict "$ports ports, [llength $order] listed"
