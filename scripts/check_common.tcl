# ==============================================================================
# check_common.tcl : verdicts and layout reading for the checks
# ==============================================================================

set failures 0

# ------------------------------------------------------------------------------
# Verdicts
# ------------------------------------------------------------------------------

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

# An input that cannot be read fails the check at once.
proc give_up {message} {
  global check_name
  puts "FAIL $message"
  puts "$check_name: FAIL (cannot run)"
  exit 1
}

proc verdict {{note ""}} {
  global check_name failures
  if {$failures > 0} {
    puts "$check_name: FAIL ($failures failures[expr {$note eq {} ? {} : ", $note"}])"
    exit 1
  }
  puts "$check_name: PASS[expr {$note eq {} ? {} : " ($note)"}]"
  exit 0
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

proc require_settings {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      give_up "$name is not set"
    }
  }
}

# A figure of the block that checks.mk gives: lane count, targets and limits
proc block_figure {name type} {
  require_settings [list $name]
  set value $::env($name)
  if {![string is $type -strict $value]} {
    give_up "$name is '$value', expected a value of type $type"
  }
  return $value
}

proc require_files {paths} {
  foreach path $paths {
    if {![file readable $path]} {
      give_up "cannot read $path"
    }
  }
}

proc read_views {} {
  foreach lef $::env(LEF_FILES) {
    if {[catch {read_lef $lef} message]} {
      give_up "read_lef $lef: $message"
    }
  }
}

proc read_timing_views {} {
  foreach lib $::env(LIB_FILES) {
    if {[catch {read_liberty $lib} message]} {
      give_up "read_liberty $lib: $message"
    }
  }
}

# The constraints of mode func, which the SDC takes from SIGNOFF_MODE
proc read_func_constraints {} {
  set ::env(SIGNOFF_MODE) func
  if {[catch {read_sdc $::env(SDC_FILE)} message]} {
    give_up "read_sdc $::env(SDC_FILE): $message"
  }
}

# The layout that the check judges, in the tool's own database
proc read_layout {def} {
  if {[catch {read_def $def} message]} {
    give_up "read_def $def: $message"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL" || $block eq ""} {
    give_up "no block in $def"
  }
  return $block
}

# A further layout, in a database of its own
proc read_layout_apart {def} {
  set db [odb::dbDatabase_create]
  foreach lef $::env(LEF_FILES) {
    if {[catch {odb::read_lef $db $lef} message]} {
      give_up "read_lef $lef for $def: $message"
    }
  }
  if {[catch {odb::read_def [$db getTech] $def} message] || [$db getChip] eq "NULL"} {
    give_up "read_def $def: $message"
  }
  return [[$db getChip] getBlock]
}
