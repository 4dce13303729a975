# ==============================================================================
# check_clock_slew.tcl : slew on the routed clock trees
# ==============================================================================

set check_name check_clock_slew
source [file join [file dirname [info script]] check_common.tcl]

set clock_names {pix_clk cfg_clk}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

require_settings {LEF_FILES LIB_FILES DEF SDC_FILE SPEF_FILE CLOCK_SLEW_LIMIT}
set limit $::env(CLOCK_SLEW_LIMIT)
if {![string is double -strict $limit] || $limit <= 0} {
  give_up "CLOCK_SLEW_LIMIT is $limit, expected a slew in ns"
}
require_files [concat $::env(LEF_FILES) $::env(LIB_FILES) $::env(DEF) $::env(SDC_FILE) $::env(SPEF_FILE)]
read_views
read_timing_views
set block [read_layout $::env(DEF)]

# ------------------------------------------------------------------------------
# Timing, mode func, slow corner
# ------------------------------------------------------------------------------

read_func_constraints
foreach clock_name $clock_names {
  if {[llength [get_clocks -quiet $clock_name]] != 1} {
    give_up "the SDC defines no clock $clock_name"
  }
}
set_propagated_clock [all_clocks]
if {[catch {read_spef $::env(SPEF_FILE)} message]} {
  give_up "read_spef $::env(SPEF_FILE): $message"
}

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

proc timing_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The output of a buffer or clock gate that passes the clock on
proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [sta::is_clock [timing_pin $iterm]]} {
      return $iterm
    }
  }
  return NULL
}

# Every load on a clock net is the input of a buffer or gate further down,
# or a sink: the clock pin of a flop or an SRAM.
proc walk {net clock_name} {
  global nodes sinks outputs drives_sinks seen
  if {[info exists seen([$net getName])]} {
    return
  }
  set seen([$net getName]) 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set output [clock_output [$iterm getInst]]
    if {$output eq "NULL"} {
      lappend sinks($clock_name) [timing_pin $iterm]
      set drives_sinks([$net getName]) 1
      continue
    }
    lappend nodes($clock_name) [list [timing_pin $iterm] [[$output getNet] getName]]
    lappend outputs($clock_name) [timing_pin $output]
    walk [$output getNet] $clock_name
  }
}

array set seen {}
array set drives_sinks {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set nodes($clock_name) {}
  set sinks($clock_name) {}
  set outputs($clock_name) {}
  foreach port [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $port]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      give_up "clock $clock_name has no net at its port [get_full_name $port]"
    }
    walk [$bterm getNet] $clock_name
  }
}

# A node is a leaf when its output net reaches a sink.
foreach clock_name [array names nodes] {
  set upper($clock_name) {}
  set leaf($clock_name) {}
  foreach node $nodes($clock_name) {
    lassign $node pin below
    if {[info exists drives_sinks($below)]} {
      lappend leaf($clock_name) $pin
    } else {
      lappend upper($clock_name) $pin
    }
  }
}

# Every clock pin that the timer finds must be on a walked tree.
set walked 0
foreach clock_name [array names nodes] {
  incr walked [expr {2 * [llength $nodes($clock_name)] + [llength $sinks($clock_name)]}]
}
set found 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])
        && [sta::is_clock [timing_pin $iterm]]} {
      incr found
    }
  }
}
if {$found != $walked} {
  fail "the timer finds $found clock pins, the walk from the clock ports $walked"
}

# A clock net that the SPEF misses would show the slew of a bare pin.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
array set unannotated {}
foreach line [split $text "\n"] {
  set name [string map {\\ {}} [string trim $line]]
  if {$name ne "" && ![string match "Found *" $name]} {
    set unannotated($name) 1
  }
}
set bare {}
foreach clock [all_clocks] {
  foreach pin [concat [get_property $clock sources] $outputs([get_name $clock])] {
    if {[info exists unannotated([get_full_name $pin])]} {
      lappend bare [get_full_name $pin]
    }
  }
}
if {[llength $bare] > 0} {
  fail "[llength $bare] clock nets have no parasitics in $::env(SPEF_FILE), the first driven by [lindex $bare 0]"
}

# ------------------------------------------------------------------------------
# Worst slew by clock
# ------------------------------------------------------------------------------

# Slower edge at a pin, in ns
proc slew {pin} {
  expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

proc worst {pin_list} {
  set worst_slew -1.0
  set worst_pin ""
  foreach pin $pin_list {
    set value [slew $pin]
    if {$value > $worst_slew} {
      set worst_slew $value
      set worst_pin $pin
    }
  }
  list $worst_slew $worst_pin
}

puts "Clock slew at the slow corner, mode func, propagated clocks, parasitics from $::env(SPEF_FILE)"
puts [format "Limit %.3f ns at every pin of the tree, slower edge" $limit]
puts ""
puts [format "%-8s %-13s %6s %8s  %-4s  %s" clock pins count slew_ns "" "worst pin"]
foreach clock_name $clock_names {
  if {[llength $sinks($clock_name)] == 0} {
    fail "clock $clock_name reaches no flop or SRAM clock pin"
    continue
  }
  set every [concat [get_property [get_clocks $clock_name] sources] $sinks($clock_name) \
    [lmap node $nodes($clock_name) {lindex $node 0}] $outputs($clock_name)]
  foreach label {"every pin" "above leaves" "leaf inputs" "sinks"} \
          pin_list [list $every $upper($clock_name) $leaf($clock_name) $sinks($clock_name)] {
    if {[llength $pin_list] == 0} {
      puts [format "%-8s %-13s %6d" $clock_name $label 0]
      continue
    }
    lassign [worst $pin_list] value pin
    puts [format "%-8s %-13s %6d %8.4f  %-4s  %s" $clock_name $label [llength $pin_list] $value \
      [expr {$value > $limit ? "FAIL" : "PASS"}] [get_full_name $pin]]
  }
  lassign [worst $every] value pin
  if {$value > $limit} {
    set over [llength [lmap other $every {expr {[slew $other] > $limit ? 1 : [continue]}}]]
    fail [format "%s slew over the limit: %.4f ns at %s, %d pins over %.3f ns" \
      $clock_name $value [get_full_name $pin] $over $limit]
  }
}
puts ""

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

verdict
