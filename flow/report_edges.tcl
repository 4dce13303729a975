# ------------------------------------------------------------------------------
# report_edges.tcl : setup slack by pipeline edge and path class
# ------------------------------------------------------------------------------
# Inputs
foreach name {DESIGN PLATFORM_DIR SRAM_DIR SDC_FILE FLOW_INPUT FLOW_OUTPUT FLOW_REPORTS FLOW_RELEASE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "report_edges: $name is not set"
    }
}
set inputs [list $::env(FLOW_INPUT) $::env(SDC_FILE)]
if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} {
    lappend inputs $::env(FLOW_SPEF)
}
foreach file $inputs {
    if {![file isfile $file] || ![file readable $file] || [file size $file] == 0} {
        error "report_edges: cannot read $file"
    }
}

# ------------------------------------------------------------------------------
# Layout, one corner, mode func
# ------------------------------------------------------------------------------
# The slow corner unless FLOW_CORNER names the fast one, which then wants the
# minimum-RC parasitics in FLOW_SPEF.
set corners slow
if {[info exists ::env(FLOW_CORNER)] && $::env(FLOW_CORNER) ne ""} {
    set corners $::env(FLOW_CORNER)
}
if {$corners ni {slow fast}} {
    error "report_edges: FLOW_CORNER is $corners, expected slow or fast"
}
source [file join [file dirname [info script]] common.tcl]

# The layout tool writes its databases in a newer schema than OpenROAD
# reads, so the make target hands over the DEF. An .odb is still accepted.
if {[file extension $::env(FLOW_INPUT)] eq ".def"} {
    read_def $::env(FLOW_INPUT)
} else {
    read_db $::env(FLOW_INPUT)
}
set stage [file tail [file dirname $::env(FLOW_INPUT)]]

set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} {
    read_spef $::env(FLOW_SPEF)
    set parasitics "extracted, [file tail $::env(FLOW_SPEF)]"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

set prefix [expr {$corners eq "slow" ? "edges_$stage" : "edges_${stage}_$corners"}]
set pix_period [get_property [get_clocks pix_clk] period]

# ------------------------------------------------------------------------------
# Names
# ------------------------------------------------------------------------------
# A flat register name holds its hierarchy, a bit index, the synthesis
# suffix after $ and, in the pixel pipeline, its stage as _eN.
proc split_register {instance} {
    set lane -
    if {[regexp {^g_lane\[(\d+)\]\.(.*)$} $instance -> lane rest]} {
        set instance "g_lane\[*\].$rest"
    }
    regsub {\$.*$} $instance {} base
    regsub {(\[\d+\])+$} $base {} base
    set dot [string last . $base]
    if {$dot < 0} {
        set unit top
        set register $base
    } else {
        set unit [string range $base 0 [expr {$dot - 1}]]
        set register [string range $base [expr {$dot + 1}] end]
    }
    set stage -
    regexp {_(e\d+)$} $register -> stage
    return [list $unit $stage $lane]
}

proc macro_name {instance} {
    set lane -
    if {[regexp {^g_lane\[(\d+)\]\.(.*)$} $instance -> lane rest]} {
        set instance "g_lane\[*\].$rest"
    }
    return [list $instance $lane]
}

proc macro_pin_kind {pin} {
    regsub {\[\d+\]$} $pin {} pin
    switch -glob -- $pin {
        *_ADDR  { return address }
        *_DIN   { return write_data }
        *_BM    { return bit_mask }
        *_MEN - *_WEN - *_REN { return enable }
        default { return $pin }
    }
}

# {kind instance pin}, kind port, cell or macro
proc split_point {name} {
    global macros
    set slash [string last / $name]
    if {$slash < 0} {
        return [list port $name {}]
    }
    set instance [string range $name 0 [expr {$slash - 1}]]
    set pin [string range $name [expr {$slash + 1}] end]
    set kind [expr {[dict exists $macros $instance] ? "macro" : "cell"}]
    return [list $kind $instance $pin]
}

set macros [dict create]
foreach cell [get_cells -quiet -filter "ref_name == $sram" *] {
    dict set macros [get_full_name $cell] $cell
}
if {[dict size $macros] == 0} {
    error "report_edges: no SRAM macro in $::env(FLOW_INPUT)"
}

# ------------------------------------------------------------------------------
# Classes and groups
# ------------------------------------------------------------------------------
# Recovery and scan-data checks get classes of their own, so that the reset
# tree and the chain links stay out of the pipeline edges, and the chain
# links are grouped by unit alone.
set class_titles {
    pipeline    "Pipeline edges"
    sram_read   "SRAM read paths"
    macro_input "SRAM input paths"
    port        "Port paths"
    settings    "Settings paths"
    other       "Other register paths"
    recovery    "Reset recovery paths"
    scan        "Scan data paths"
}
set settings_units {u_sequencer.u_pixel_settings u_sequencer.u_config_port}

proc in_units {unit units} {
    foreach prefix $units {
        if {$unit eq $prefix || [string match $prefix.* $unit]} { return 1 }
    }
    return 0
}

proc group_key {start end} {
    global settings_units
    lassign [split_point $start] start_kind start_instance start_pin
    lassign [split_point $end] end_kind end_instance end_pin

    switch -- $start_kind {
        port  { set launch [list "port [regsub -all {\[\d+\]} $start_instance {}]" - -] }
        macro {
            lassign [macro_name $start_instance] name lane
            set launch [list $name B_CLK $lane]
        }
        cell  { set launch [split_register $start_instance] }
    }
    switch -- $end_kind {
        port  { set capture [list "port [regsub -all {\[\d+\]} $end_instance {}]" - -] }
        macro {
            lassign [macro_name $end_instance] name lane
            set capture [list $name [macro_pin_kind $end_pin] $lane]
        }
        cell  { set capture [split_register $end_instance] }
    }
    lassign $launch launch_unit launch_stage launch_lane
    lassign $capture capture_unit capture_stage capture_lane

    if {$start_kind eq "macro"} {
        set class sram_read
    } elseif {$end_kind eq "macro"} {
        set class macro_input
    } elseif {$end_pin eq "SCD" || $launch_unit eq "port scan_in" || $capture_unit eq "port scan_out"} {
        set class scan
    } elseif {$end_pin in {RESET_B SET_B}} {
        set class recovery
    } elseif {$start_kind eq "port" || $end_kind eq "port"} {
        set class port
    } elseif {[in_units $launch_unit $settings_units] && ![in_units $capture_unit $settings_units]} {
        set class settings
    } elseif {$launch_stage ne "-" && $capture_stage ne "-"} {
        set class pipeline
    } else {
        set class other
    }

    if {$class eq "scan"} {
        set launch_stage -
        set capture_stage -
    }

    if {$launch_lane eq "-" && $capture_lane eq "-"} {
        set lane -
    } elseif {$launch_lane eq $capture_lane || $capture_lane eq "-"} {
        set lane $launch_lane
    } elseif {$launch_lane eq "-"} {
        set lane $capture_lane
    } else {
        set lane $launch_lane>$capture_lane
    }
    return [list [list $class $launch_unit $launch_stage $capture_unit $capture_stage] $lane]
}

# ------------------------------------------------------------------------------
# Every endpoint, worst path each
# ------------------------------------------------------------------------------
# The path ends are freed by the next path search, so everything needed is
# copied out of them before any report is run.
set path_limit 1000000
set path_ends [find_timing_paths -path_delay max -group_path_count $path_limit -endpoint_path_count 1 \
    -sort_by_slack]
if {[llength $path_ends] == 0} {
    error "report_edges: no setup paths in $::env(FLOW_INPUT)"
}
if {[llength $path_ends] >= $path_limit} {
    error "report_edges: $path_limit paths found, endpoints may be missing"
}

set groups [dict create]
set sram_worst [dict create]
set endpoints [dict create]
set failing [dict create]
set worst_slack 1e9
foreach path_end $path_ends {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {![string is double -strict $slack]} {
        error "report_edges: no slack for the path to $end"
    }
    lassign [group_key $start $end] key lane
    if {![dict exists $groups $key]} {
        dict set groups $key [dict create start $start end $end slack $slack lane $lane \
            endpoints [dict create] failing [dict create]]
    }
    dict set groups $key endpoints $end 1
    dict set endpoints $end 1
    if {$slack < 0} {
        dict set groups $key failing $end 1
        dict set failing $end 1
    }
    set worst_slack [expr {min($worst_slack, $slack)}]

    lassign [split_point $start] start_kind start_instance
    if {$start_kind eq "macro" && ![dict exists $sram_worst $start_instance]} {
        dict set sram_worst $start_instance [list $start $end $slack]
    }
}
unset path_ends

# ------------------------------------------------------------------------------
# Worst path reports
# ------------------------------------------------------------------------------
# Each group's worst path is reported again to its endpoint, expanded with
# the clock paths and input pins, and its text is taken apart. A line that
# does not fit, a total that does not add up or a slack that differs from the
# search stops the run.
set report_options {-path_delay max -format full_clock_expanded -fields {input_pins} -digits 6 -no_line_splits
    -group_path_count 1 -endpoint_path_count 1}
set path_texts [dict create]

proc fail_parse {start end message} {
    error "report_edges: cannot parse the path $start -> $end: $message"
}

proc is_repeater {cell} {
    regexp {^sg13g2_(buf|inv|dlygate)} $cell
}

proc report_path {start end slack} {
    global report_options path_texts
    if {[dict exists $path_texts [list $start $end]]} {
        return [dict get $path_texts [list $start $end]]
    }
    set target [expr {[string first / $end] < 0 ? [get_ports $end] : [get_pins $end]}]
    with_output_to_variable text [list report_checks -to $target {*}$report_options]

    lassign [split_point $start] start_kind start_instance
    lassign [split_point $end] end_kind end_instance
    set chosen {}
    foreach block [lrange [split [string map [list "Startpoint: " \x01] $text] \x01] 1 end] {
        if {![regexp {^(\S+)} $block -> name] || $name ni [list $start_instance $start]} continue
        if {![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $block -> text_slack]} continue
        if {abs($text_slack - $slack) < 0.00001} {
            set chosen "Startpoint: $block"
            break
        }
    }
    if {$chosen eq ""} {
        fail_parse $start $end "no path from $start_instance with slack [format %.6f $slack] in its report"
    }
    if {![regexp -line "^Endpoint: (\\S+)" $chosen -> name] || $name ni [list $end_instance $end]} {
        fail_parse $start $end "the report ends at another endpoint"
    }
    dict set path_texts [list $start $end] $chosen
    return $chosen
}

proc parse_path {start end slack} {
    set text [report_path $start $end $slack]
    lassign [split_point $start] start_kind start_instance
    lassign [split_point $end] end_kind end_instance

    # Rows of the arrival and required sections
    set section header
    set arrival_rows {}
    set required_rows {}
    foreach line [split $text \n] {
        if {[regexp {^-{10,}$} $line]} {
            if {$section eq "header"} { set section arrival }
            continue
        }
        if {[string trim $line] eq "" || $section eq "header"} continue
        if {[regexp {^\s+(-?[0-9.]+)\s+data arrival time$} $line -> time]} {
            if {$section eq "arrival"} {
                set arrival $time
                set section required
            }
            continue
        }
        if {[regexp {^\s+(-?[0-9.]+)\s+data required time$} $line]} {
            set section done
            continue
        }
        if {[regexp {^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)$} $line -> text_slack]} continue
        if {$section eq "done"} continue
        if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) ([\^v ]) (.+)$} $line -> delay time edge description]} {
            fail_parse $start $end "line '$line'"
        }
        set row [dict create delay $delay time $time description $description]
        if {[regexp {^(\S+) \((\S+)\)$} $description -> point cell] && $cell ni {"rise edge" "fall edge"}} {
            set slash [string last / $point]
            set instance [expr {$slash < 0 ? $point : [string range $point 0 [expr {$slash - 1}]]}]
            dict set row point $point
            dict set row instance $instance
            dict set row cell $cell
        }
        if {$section eq "arrival"} {
            lappend arrival_rows $row
        } else {
            lappend required_rows $row
        }
    }
    if {![info exists arrival] || ![info exists text_slack] || $section ne "done"} {
        fail_parse $start $end "incomplete report"
    }

    # Launch, a register or SRAM clock pin or an input port's external delay
    set launch_edge {}
    set launch_index -1
    for {set index 0} {$index < [llength $arrival_rows]} {incr index} {
        set row [lindex $arrival_rows $index]
        set description [dict get $row description]
        if {[regexp {^clock \S+ \((rise|fall) edge\)$} $description]} {
            set launch_edge [dict get $row time]
        }
        if {$start_kind eq "port" && $description eq "input external delay"} {
            set launch_index $index
            break
        }
        if {$start_kind ne "port" && [dict exists $row instance] && [dict get $row instance] eq $start_instance} {
            set launch_index $index
            break
        }
    }
    set port_row [lindex $arrival_rows [expr {$launch_index + 1}]]
    if {$launch_index < 0 || ![dict exists $port_row point]} {
        fail_parse $start $end "no launch in the report"
    }
    set launch_row [lindex $arrival_rows $launch_index]
    if {$start_kind eq "port"} {
        if {[dict get $port_row point] ne $start_instance || [dict get $port_row cell] ne "in"} {
            fail_parse $start $end "no input port line after the external delay"
        }
        set launch_time [expr {[dict get $launch_row time] - [dict get $launch_row delay]}]
        set launch_delay [expr {[dict get $launch_row delay] + [dict get $port_row delay]}]
    } else {
        if {[dict get $port_row point] ne $start} {
            fail_parse $start $end "the launch does not reach $start"
        }
        set launch_time [dict get $launch_row time]
        set launch_delay [dict get $port_row delay]
    }
    set launch_latency [expr {$launch_edge eq "" ? "" : $launch_time - $launch_edge}]

    # Data path, an input pin line for each wire and an output pin line for each cell
    set cells {}
    set cell_delay 0.0
    set wire_delay 0.0
    set data_rows [lrange $arrival_rows [expr {$launch_index + 2}] end]
    if {[llength $data_rows] == 0} {
        fail_parse $start $end "no data path"
    }
    set previous {}
    set previous_was_wire 0
    set last_index [expr {[llength $data_rows] - 1}]
    for {set index 0} {$index <= $last_index} {incr index} {
        set row [lindex $data_rows $index]
        if {![dict exists $row instance]} {
            fail_parse $start $end "line '[dict get $row description]' in the data path"
        }
        set instance [dict get $row instance]
        if {$previous_was_wire && $instance eq $previous && $index < $last_index} {
            lappend cells [dict get $row cell]
            set cell_delay [expr {$cell_delay + [dict get $row delay]}]
            set previous_was_wire 0
        } else {
            set wire_delay [expr {$wire_delay + [dict get $row delay]}]
            set previous_was_wire 1
        }
        set previous $instance
    }
    if {[dict get [lindex $data_rows end] point] ne $end} {
        fail_parse $start $end "the data path does not reach $end"
    }
    set counted [expr {$launch_delay + $cell_delay + $wire_delay}]
    set tolerance [expr {0.000001 * ([llength $arrival_rows] + 2)}]
    if {abs($arrival - $launch_time - $counted) > $tolerance} {
        fail_parse $start $end [format "delays add up to %.6f, arrival %.6f after launch %.6f" \
            $counted $arrival $launch_time]
    }

    # Capture
    set capture_edge {}
    set capture_pin {}
    set crpr 0.0
    set setup {}
    foreach row $required_rows {
        set description [dict get $row description]
        if {[regexp {^clock \S+ \((rise|fall) edge\)$} $description]} {
            set capture_edge [dict get $row time]
        } elseif {[dict exists $row point]} {
            set capture_pin [dict get $row time]
        } elseif {$description eq "clock reconvergence pessimism"} {
            set crpr [dict get $row delay]
        } elseif {$description in {"library setup time" "library recovery time" "output external delay"}} {
            set setup [expr {0.0 - [dict get $row delay]}]
        }
    }
    if {$setup eq ""} {
        fail_parse $start $end "no setup, recovery or output delay"
    }
    set capture_latency [expr {$capture_edge eq "" || $capture_pin eq "" ? "" : $capture_pin - $capture_edge}]
    set skew [expr {($capture_latency eq "" ? 0.0 : $capture_latency) - ($launch_latency eq "" ? 0.0 : $launch_latency) + $crpr}]

    if {abs($text_slack - $slack) > 0.00001} {
        fail_parse $start $end "slack $text_slack in the report, [format %.6f $slack] from the search"
    }

    set depth 0
    set drive_one 0
    foreach cell $cells {
        if {![is_repeater $cell]} { incr depth }
        if {[string match *_1 $cell]} { incr drive_one }
    }
    set share [expr {[llength $cells] ? double($drive_one) / [llength $cells] : ""}]
    return [dict create cells [llength $cells] depth $depth cell_delay $cell_delay wire_delay $wire_delay \
        launch_delay $launch_delay setup $setup launch_latency $launch_latency \
        capture_latency $capture_latency crpr $crpr skew $skew share $share]
}

# ------------------------------------------------------------------------------
# Rows
# ------------------------------------------------------------------------------
proc number {value {digits 3}} {
    if {$value eq ""} { return - }
    return [format %.${digits}f $value]
}

set columns {class launch_unit launch_stage capture_unit capture_stage lane slack endpoints failing cells depth
    cell_delay wire_delay launch_delay setup launch_latency capture_latency crpr skew drive1_share
    startpoint endpoint}
set rows {}
dict for {key group} $groups {
    lassign $key class launch_unit launch_stage capture_unit capture_stage
    set start [dict get $group start]
    set end [dict get $group end]
    set slack [dict get $group slack]
    set path [parse_path $start $end $slack]
    lappend rows [list $class $launch_unit $launch_stage $capture_unit $capture_stage [dict get $group lane] \
        [number $slack] [dict size [dict get $group endpoints]] [dict size [dict get $group failing]] \
        [dict get $path cells] [dict get $path depth] [number [dict get $path cell_delay]] \
        [number [dict get $path wire_delay]] [number [dict get $path launch_delay]] [number [dict get $path setup]] \
        [number [dict get $path launch_latency]] [number [dict get $path capture_latency]] \
        [number [dict get $path crpr]] [number [dict get $path skew]] [number [dict get $path share] 2] \
        $start $end]
}
set rows [lsort -real -index 6 $rows]

# ------------------------------------------------------------------------------
# SRAM clock against its read-data registers
# ------------------------------------------------------------------------------
# The read-data registers are those whose D pin is on a B_DOUT net, directly
# or behind buffers, inverters and delay cells. Arrivals are the late rising
# edge, as in the clock report, and the credited lead is the skew of the
# macro's worst read path, with early capture and reconvergence credit.
set register_data [dict create]
foreach pin [all_registers -data_pins] {
    dict set register_data [get_full_name $pin] 1
}

proc lib_pin {cell name} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq $name} { return $pin }
    }
    error "report_edges: [get_full_name $cell] has no pin $name"
}

proc read_registers {pin} {
    global register_data
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { return {} }
    set found {}
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[get_property $load lib_pin_name] eq "D" && [dict exists $register_data [get_full_name $load]]} {
            lappend found $cell
        } elseif {[is_repeater [get_property $cell ref_name]]} {
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                lappend found {*}[read_registers $output]
            }
        }
    }
    return $found
}

proc rise_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "report_edges: no rising clock arrival at [get_full_name $pin]"
    }
    return $arrival
}

set sram_columns {sram b_clk first_register last_register registers lead worst_endpoint slack
    launch_latency capture_latency crpr credited_lead}
set sram_rows {}
foreach instance [lsort -dictionary [dict keys $macros]] {
    set cell [dict get $macros $instance]
    set registers [dict create]
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[string match B_DOUT* [get_property $pin lib_pin_name]]} {
            foreach register [read_registers $pin] {
                dict set registers [get_full_name $register] $register
            }
        }
    }
    if {[dict size $registers] == 0} {
        error "report_edges: no read-data register on the B_DOUT pins of $instance"
    }
    set sram_arrival [rise_arrival [lib_pin $cell B_CLK]]
    set arrivals [lmap register [dict values $registers] { rise_arrival [lib_pin $register CLK] }]
    set first [tcl::mathfunc::min {*}$arrivals]
    set last [tcl::mathfunc::max {*}$arrivals]
    if {![dict exists $sram_worst $instance]} {
        error "report_edges: no read path from $instance"
    }
    lassign [dict get $sram_worst $instance] start end slack
    set path [parse_path $start $end $slack]
    lappend sram_rows [list $instance [number $sram_arrival] [number $first] [number $last] [dict size $registers] \
        [number [expr {$first - $sram_arrival}]] $end [number $slack] [number [dict get $path launch_latency]] \
        [number [dict get $path capture_latency]] [number [dict get $path crpr]] [number [dict get $path skew]]]
}

# ------------------------------------------------------------------------------
# Report and tables
# ------------------------------------------------------------------------------
proc write_table {channel columns rows} {
    set widths [lmap column $columns { string length $column }]
    foreach row $rows {
        set widths [lmap width $widths value $row { expr {max($width, [string length $value])} }]
    }
    set formats [lmap width $widths { string cat %- $width s }]
    puts $channel [string trimright [join [lmap format $formats column $columns { format $format $column }] "  "]]
    puts $channel [string repeat - [expr {[tcl::mathop::+ {*}$widths] + 2 * ([llength $widths] - 1)}]]
    foreach row $rows {
        puts $channel [string trimright [join [lmap format $formats value $row { format $format $value }] "  "]]
    }
}

proc csv_field {value} {
    if {$value eq "-"} { return "" }
    if {[string is double -strict $value] || [string is integer -strict $value]} { return $value }
    return "\"[string map {\" \"\"} $value]\""
}

set report [open $reports/$prefix.rpt w]
puts $report "Setup timing by pipeline edge and path class, $design, stage $stage"
puts $report ""
puts $report "Layout      $::env(FLOW_INPUT)"
puts $report "Parasitics  $parasitics"
puts $report "Mode        func, $corners corner ([lindex [dict get $corner_views $corners] 0]), propagated clocks"
puts $report [format "Clocks      pix_clk %.3f ns, cfg_clk %.3f ns" $pix_period [get_property [get_clocks cfg_clk] period]]
puts $report [format "Endpoints   %d timed, %d failing, worst slack %.3f ns" [dict size $endpoints] \
    [dict size $failing] $worst_slack]
puts $report ""
puts $report "Each endpoint is counted with its worst path in each path group, in the row of"
puts $report "that path. A row is one launch unit and stage against one capture unit and stage,"
puts $report "with the lanes folded (g_lane\[*\]), and its lane column names the lane of the"
puts $report "worst path, which the other columns describe. Scan data rows fold the stages too."
puts $report "Times are in ns."
puts $report ""
puts $report "  cells, depth     cells between launch and capture, and those that are not"
puts $report "                   buffers, inverters or delay cells"
puts $report "  launch_delay     clock to output of the launching register or SRAM, or the"
puts $report "                   external delay and input driver of a port"
puts $report "  setup            library setup or recovery time, or the external delay of an"
puts $report "                   output port"
puts $report "  skew             capture latency less launch latency plus reconvergence credit,"
puts $report "                   as the check counts it (latency ignored under max_delay)"
puts $report "  drive1_share     share of the data path cells of drive strength 1"
dict for {class title} $class_titles {
    set class_rows [lsearch -all -inline -exact -index 0 $rows $class]
    puts $report ""
    puts $report ""
    puts $report "$title, [llength $class_rows] groups"
    puts $report ""
    if {[llength $class_rows] == 0} {
        puts $report "  none"
        continue
    }
    write_table $report [lrange $columns 1 end] [lmap row $class_rows { lrange $row 1 end }]
}
puts $report ""
puts $report ""
puts $report "SRAM read clock lead, late rising arrivals at B_CLK and at the read-data registers,"
puts $report "and the lead that each macro's worst read path is credited with"
puts $report ""
write_table $report $sram_columns $sram_rows
close $report

set csv [open $reports/$prefix.csv w]
puts $csv [join $columns ,]
foreach row $rows {
    puts $csv [join [lmap value $row { csv_field $value }] ,]
}
close $csv

set csv [open $reports/${prefix}_sram.csv w]
puts $csv [join $sram_columns ,]
foreach row $sram_rows {
    puts $csv [join [lmap value $row { csv_field $value }] ,]
}
close $csv

set paths [open $output/${prefix}_paths.rpt w]
dict for {pair text} $path_texts {
    puts $paths $text
}
close $paths

puts [format "report_edges: %d endpoints, %d failing, worst slack %.3f ns, %d groups in %s" \
    [dict size $endpoints] [dict size $failing] $worst_slack [llength $rows] $reports/$prefix.rpt]
