# ==============================================================================
# check_stages.tcl : arithmetic stage delays and datapath fanout
# ==============================================================================

set check_name check_stages
source [file join [file dirname [info script]] check_common.tcl]

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

set stage_edges  {4 5 6 9 10 11}
set share_target 0.50
set fanout_limit 24
set clock_name   pix_clk

# Sinks on these pins are clock, scan or reset loads, not datapath loads.
set excluded_pins {CLK A_CLK B_CLK SCD SCE RESET_B SET_B}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

require_settings {LEF_FILES LIB_FILES DEF SDC_FILE PARASITICS STAGE_REPORT}
set parasitics $::env(PARASITICS)
if {$parasitics ni {placement spef}} {
  give_up "PARASITICS is $parasitics, expected placement or spef"
}
set rc_file [expr {$parasitics eq "placement" ? "RC_SETTINGS" : "SPEF_FILE"}]
require_settings $rc_file
require_files [concat $::env(LEF_FILES) $::env(LIB_FILES) $::env(DEF) $::env(SDC_FILE) $::env($rc_file)]
read_views
read_timing_views
set block [read_layout $::env(DEF)]

# ------------------------------------------------------------------------------
# Timing, mode func, slow corner
# ------------------------------------------------------------------------------

read_func_constraints
if {[llength [get_clocks -quiet $clock_name]] != 1} {
  give_up "the SDC defines no clock $clock_name"
}
set period [get_property [get_clocks $clock_name] period]

# Placed: ideal clocks and wires estimated from placement. Routed: clocks
# propagated through the built tree and the routing stage's extracted
# parasitics.
if {$parasitics eq "placement"} {
  source $::env(RC_SETTINGS)
  estimate_parasitics -placement
  set source_text "ideal clocks, parasitics estimated from placement"
} else {
  set_propagated_clock [all_clocks]
  if {[catch {read_spef $::env(SPEF_FILE)} message]} {
    give_up "read_spef $::env(SPEF_FILE): $message"
  }
  set source_text "propagated clocks, parasitics extracted from the routing"
}

# ------------------------------------------------------------------------------
# Registers by load edge
# ------------------------------------------------------------------------------

# The last name part of a pipeline register ends in _e<edge>, maybe followed
# by a bit index and the synthesis suffix, as in h0_e5[3]$_DFF_P_.
array set stage_pins {}
foreach cell [get_cells *] {
  set leaf [lindex [split [get_full_name $cell] .] end]
  if {![regexp {_e(\d+)(\[\d+\])*(\$\S*)?$} $leaf -> edge] || $edge ni $stage_edges} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]] == 0} {
    continue
  }
  set data [get_pins -quiet -of_objects $cell -filter "lib_pin_name == D"]
  if {[llength $data] != 1} {
    fail "register [get_full_name $cell] has no D pin"
    continue
  }
  lappend stage_pins($edge) $data
}

# ------------------------------------------------------------------------------
# Worst path of each stage
# ------------------------------------------------------------------------------

# The delay runs from the launching clock pin to the data pin: clock to
# output, logic and wire, without the clock latency and setup time.
set report [open $::env(STAGE_REPORT) w]
proc show {line} {
  global report
  puts $line
  puts $report $line
}

show "Arithmetic stages, $clock_name period [format %.3f $period] ns, slow corner, mode func, $source_text"
show ""
show [format "%-5s %9s %9s %8s %8s  %s" edge registers delay_ns share slack_ns "worst path"]
foreach edge $stage_edges {
  if {![info exists stage_pins($edge)]} {
    fail "no register of edge $edge (named *_e$edge) in $::env(DEF)"
    continue
  }
  sta::redirect_string_begin
  report_checks -to $stage_pins($edge) -path_delay max -group_path_count 1 -format full -digits 4
  set text [sta::redirect_string_end]
  set start ""
  set end ""
  set launch ""
  set arrival ""
  set slack ""
  foreach line [split $text "\n"] {
    if {$start eq ""} {
      regexp {^Startpoint: (\S+)} $line -> start
    }
    if {$end eq ""} {
      regexp {^Endpoint: (\S+)} $line -> end
    }
    if {$launch eq "" && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock network delay} $line -> step time]} {
      set launch $time
    }
    if {$arrival eq ""} {
      regexp {^\s*(-?[\d.]+)\s+data arrival time} $line -> arrival
    }
    regexp {^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack
  }
  if {$start eq "" || $end eq "" || $launch eq "" || $arrival eq "" || $slack eq ""} {
    fail "no timed path read for the [llength $stage_pins($edge)] registers of edge $edge"
    continue
  }
  set delay [expr {$arrival - $launch}]
  set share [expr {$delay / $period}]
  show [format "%-5s %9d %9.3f %7.1f%% %8.3f  %s -> %s" $edge [llength $stage_pins($edge)] $delay \
    [expr {100 * $share}] $slack $start $end]
  if {$share < $share_target} {
    fail [format "edge %s worst path uses %.1f%% of the period, target at least %.0f%%" \
      $edge [expr {100 * $share}] [expr {100 * $share_target}]]
  }
}

# ------------------------------------------------------------------------------
# Datapath fanout
# ------------------------------------------------------------------------------

# Each register output is followed through buffers and inverters to the
# pins they feed, and every other pin and output port counts as one load.
array set repeater {}
foreach lib_cell [get_lib_cells */*] {
  if {[$lib_cell is_buffer] || [$lib_cell is_inverter]} {
    set repeater([get_name $lib_cell]) 1
  }
}
if {[array size repeater] == 0} {
  give_up "no buffer or inverter in the libraries"
}

proc loads_of {net depth} {
  global repeater excluded_pins
  if {$depth > 64} {
    give_up "buffer chain deeper than 64 on net [$net getName]"
  }
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[info exists repeater($master)]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          incr count [loads_of [$output getNet] [expr {$depth + 1}]]
        }
      }
    } elseif {[[$iterm getMTerm] getName] ni $excluded_pins} {
      incr count
    }
  }
  return $count
}

# Registers in the fan-in of an asynchronous set or reset pin, through any
# logic, are the reset synchronizers. Synthesis moves the test mode bypass
# mux of each into the lanes, so their outputs reach muxes and not only
# reset pins, and they are left out as reset nets.
set pending {}
foreach inst [$block getInsts] {
  foreach pin {RESET_B SET_B} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
}
array set seen {}
array set reset_source {}
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[info exists seen([$net getName])]} {
    continue
  }
  set seen([$net getName]) 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
      set reset_source([$inst getName]) 1
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend pending [$input getNet]
      }
    }
  }
}

set register_nets 0
set largest 0
set largest_net ""
set over {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm CLK] eq "NULL" || [$master findMTerm GCLK] ne "NULL"
      || [info exists reset_source([$inst getName])]} {
    continue
  }
  foreach output {Q Q_N} {
    set iterm [$inst findITerm $output]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    incr register_nets
    set loads [loads_of [$iterm getNet] 0]
    if {$loads > $largest} {
      set largest $loads
      set largest_net "[$inst getName]/$output"
    }
    if {$loads > $fanout_limit} {
      lappend over [list $loads "[$inst getName]/$output"]
    }
  }
}
if {$register_nets == 0} {
  give_up "no register output in $::env(DEF)"
}

show ""
show "Datapath fanout over $register_nets register outputs, through buffers and inverters"
show "Loads on clock, scan and reset pins ([join $excluded_pins {, }]) are not counted, and the"
show "outputs of the [array size reset_source] registers that drive reset pins ([join [lsort [array names reset_source]] {, }]) are left out."
show [format "largest fanout %d at %s, limit %d" $largest $largest_net $fanout_limit]
foreach entry [lrange [lsort -integer -decreasing -index 0 $over] 0 29] {
  fail "register output [lindex $entry 1] has a fanout of [lindex $entry 0], limit $fanout_limit"
}
if {[llength $over] > 10} {
  fail "[expr {[llength $over] - 10}] more register outputs have a fanout over $fanout_limit"
}
close $report

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

verdict
