# ------------------------------------------------------------------------------
# readback.tcl : port slack of the block against its hand-off views
# ------------------------------------------------------------------------------
set corners [list $::env(FLOW_CORNER)]
source [file join [file dirname [info script]] common.tcl]

set corner $::env(FLOW_CORNER)
set views  $::env(FLOW_VIEWS)
set side   $::env(FLOW_READBACK)

# Clock ports and ports held by case analysis have no budget.
set source [open $views/${design}_func.sdc]
set held [regexp -all -inline -line {^(?:create_clock|set_case_analysis) .*\[get_ports \{(\S+)\}\]$} [read $source]]
close $source
set held [lmap {line port} $held { set port }]

# Worst setup and hold slack of every other port, in ns. An input that
# reaches no pin reads INF, where the timer gives its bare input delay.
proc port_slacks {held} {
    set block [ord::get_db_block]
    set slacks {}
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {$name in $held} continue
        set net [[$block findBTerm $name] getNet]
        if {$net eq "NULL" || ![llength [$net getITerms]]} {
            dict set slacks $name [list [get_property $port direction] INF INF]
            continue
        }
        dict set slacks $name [list [get_property $port direction] \
            [get_property $port slack_max] [get_property $port slack_min]]
    }
    return $slacks
}

# ------------------------------------------------------------------------------
# Block, routed layout
# ------------------------------------------------------------------------------
# Timed as sign-off times it, from the DEF with the committed constraints.
if {$side eq "block"} {
    read_def $::env(FLOW_INPUT)
    read_spef $::env(FLOW_SPEF)
    set ::clock_tree_built 1
    set ::env(SIGNOFF_MODE) func
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]

    set table [open $output/block_$corner.txt w]
    dict for {name values} [port_slacks $held] {
        puts $table [list $name {*}$values]
    }
    close $table
    exit
}

# ------------------------------------------------------------------------------
# Stand-in top from the abstract
# ------------------------------------------------------------------------------
read_lef $views/$design.lef
read_liberty $views/${design}_$corner.lib

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    error "readback: $views/$design.lef has no macro $design"
}

# Ports and buses of the top, one for each signal pin of the abstract
set widths {}
set directions {}
foreach pin [$master getMTerms] {
    if {[$pin getSigType] in {POWER GROUND}} continue
    set name [$pin getName]
    if {![regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
        set base $name
        set bit -1
    }
    if {[get_lib_pins -quiet ${design}_$corner/$design/$name] eq ""} {
        error "readback: pin $name of the abstract has no pin in the timing model"
    }
    dict set directions $base [string tolower [$pin getIoType]]
    if {![dict exists $widths $base] || $bit > [dict get $widths $base]} {
        dict set widths $base $bit
    }
}

set top ${design}_standin
set netlist $output/$top.v
set verilog [open $netlist w]
puts $verilog "module $top ([join [dict keys $widths] {, }]);"
dict for {base high} $widths {
    set range [expr {$high >= 0 ? "\[$high:0\] " : ""}]
    puts $verilog "  [dict get $directions $base] $range$base;"
}
set connections [lmap base [dict keys $widths] { string cat ".$base" "($base)" }]
puts $verilog "  $design u_block ([join $connections {, }]);"
puts $verilog "endmodule"
close $verilog

read_verilog $netlist
link_design $top

# ------------------------------------------------------------------------------
# Constraints of the top
# ------------------------------------------------------------------------------
# The flat constraints of mode func, first without the port delays, whose
# reference pins lie inside the block.
set source [open $views/${design}_func.sdc]
set sdc_text [read $source]
close $source

set port_delays {}
set standin_text {}
foreach line [split $sdc_text "\n"] {
    if {[regexp {^set_(input|output)_delay } $line]} {
        lappend port_delays $line
    } elseif {![string match "current_design *" $line]} {
        lappend standin_text $line
    }
}
set standin_sdc $output/${top}_$corner.sdc
set target [open $standin_sdc w]
puts $target [join $standin_text "\n"]
close $target
read_sdc $standin_sdc

set derates {}
foreach side_name {early late} {
    if {![regexp -line "^set_timing_derate -$side_name (\\S+)\$" $sdc_text -> factor]} {
        error "readback: no $side_name derate in $views/${design}_func.sdc"
    }
    dict set derates $side_name $factor
}

# ------------------------------------------------------------------------------
# Registers outside
# ------------------------------------------------------------------------------
# The chip balances its registers against the model's insertion delay, so
# they see the clock when the block pin does plus that delay, derated like
# the chip's own tree. As at sign-off, a port delay with -max counts from the
# late arrival and one with -min from the early arrival.
set outside {}
foreach clock [all_clocks] {
    set clock [get_name $clock]
    with_output_to_variable text [list report_clock_latency -clocks $clock -include_internal_latency -digits 6]
    set network {}
    set internal ""
    foreach row [split [string range $text [string first "rise -> rise" $text] [string first "fall -> fall" $text]] "\n"] {
        if {[regexp {^(\s*)([-0-9.]+)\s+network latency} $row -> indent value]} {
            dict set network [expr {[string length $indent] < 4 ? "early" : "late"}] $value
        } elseif {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+) internal clock latency} $row -> low high]} {
            set internal $high
        }
    }
    if {[dict size $network] != 2 || $internal eq ""} {
        error "readback: no latency of $clock at the block's pin in\n$text"
    }
    dict set outside $clock [dict create pin_early [dict get $network early] pin_late [dict get $network late] \
        insertion $internal \
        -min [expr {[dict get $network early] + [dict get $derates early] * $internal}] \
        -max [expr {[dict get $network late] + [dict get $derates late] * $internal}]]
}

set standin_ports $output/${top}_ports_$corner.sdc
set target [open $standin_ports w]
foreach line $port_delays {
    if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (.*)$} $line -> kind delay clock rest]
        || ![regexp -- {(-min|-max)} $rest -> side]} {
        error "readback: can't read the port delay $line"
    }
    regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $rest {} rest
    set shift [dict get $outside $clock $side]
    set delay [expr {$kind eq "input" ? $delay + $shift : $delay - $shift}]
    puts $target [format "set_%s_delay %.6f -clock \[get_clocks {%s}\] %s" $kind $delay $clock $rest]
}
close $target
read_sdc $standin_ports

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------
set model_slacks [port_slacks $held]
set block_slacks {}
set source [open $output/block_$corner.txt]
foreach row [split [string trim [read $source]] "\n"] {
    dict set block_slacks [lindex $row 0] [lrange $row 1 end]
}
close $source

# A port that no path reaches reads INF.
proc timed {value} {
    expr {[string is double -strict $value] && abs($value) < 1e30}
}

proc difference {model block} {
    if {![timed $model] || ![timed $block]} {
        return [expr {$model eq $block ? "0" : "one-sided"}]
    }
    return [format %.1f [expr {($model - $block) * 1000.0}]]
}

set rows {}
set groups {}
dict for {name values} $model_slacks {
    if {![dict exists $block_slacks $name]} {
        error "readback: port $name of the stand-in top is not a port of the block"
    }
    lassign $values direction model_setup model_hold
    lassign [dict get $block_slacks $name] block_direction block_setup block_hold
    lappend rows [list $name $direction $block_setup $model_setup [difference $model_setup $block_setup] \
        $block_hold $model_hold [difference $model_hold $block_hold]]
    regsub {\[\d+\]$} $name {} base
    dict lappend groups $base [lindex $rows end]
}
if {[dict size $model_slacks] != [dict size $block_slacks]} {
    error "readback: [dict size $block_slacks] ports in the block, [dict size $model_slacks] in the stand-in top"
}

proc worst {values} {
    set numbers [lmap value $values { if {![timed $value]} continue; set value }]
    if {![llength $numbers]} { return INF }
    return [tcl::mathfunc::min {*}$numbers]
}

# The difference of largest size among ports, in ps, or the words of one.
proc widest {differences} {
    set widest 0
    foreach difference $differences {
        if {![string is double -strict $difference]} { return $difference }
        if {abs($difference) > abs($widest)} { set widest $difference }
    }
    return $widest
}

set report [open $output/readback_$corner.rpt w]
puts $report "Port slack, mode func, [string totitle $corner] corner, ns; differences model - block, ps"
puts $report "Block: $::env(FLOW_INPUT) with $::env(FLOW_SPEF); views: $views"
puts $report "Clock arrival at the registers outside, ns"
dict for {clock values} $outside {
    puts $report [format "  %-8s pin %.4f/%.4f  model insertion %.4f  outside registers %.4f/%.4f (early/late)" \
        $clock [dict get $values pin_early] [dict get $values pin_late] [dict get $values insertion] \
        [dict get $values -min] [dict get $values -max]]
}
puts $report ""
puts $report "Worst slack of each bus, and the largest difference of any of its ports"
puts $report [format "%-12s %-6s %5s %9s %9s %8s %8s %9s %9s %8s %8s" \
    group dir ports setup_blk setup_mdl diff widest hold_blk hold_mdl diff widest]
dict for {base members} $groups {
    set block_setup [worst [lmap row $members { lindex $row 2 }]]
    set model_setup [worst [lmap row $members { lindex $row 3 }]]
    set block_hold  [worst [lmap row $members { lindex $row 5 }]]
    set model_hold  [worst [lmap row $members { lindex $row 6 }]]
    puts $report [format "%-12s %-6s %5d %9s %9s %8s %8s %9s %9s %8s %8s" $base [lindex $members 0 1] [llength $members] \
        $block_setup $model_setup [difference $model_setup $block_setup] [widest [lmap row $members { lindex $row 4 }]] \
        $block_hold $model_hold [difference $model_hold $block_hold] [widest [lmap row $members { lindex $row 7 }]]]
}
puts $report ""
puts $report [format "%-20s %-6s %9s %9s %8s %9s %9s %8s" port dir setup_blk setup_mdl diff hold_blk hold_mdl diff]
foreach row [lsort -index 0 -dictionary $rows] {
    puts $report [format "%-20s %-6s %9s %9s %8s %9s %9s %8s" {*}$row]
}
close $report
