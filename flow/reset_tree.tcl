# ------------------------------------------------------------------------------
# reset_tree.tcl : reset buffer trees from the synchronizers
# ------------------------------------------------------------------------------
# Sourced by place.tcl from release 1.2 on, after global placement and the
# spare cells and before stitching, and by the reset report and keep scripts
# for its tracing. Synthesis copies the test-mode select of each reset
# synchronizer into many muxes behind chains of buffers, and repair buffers
# them again, so the reset reached its flops through long uneven chains.
# Here the select is taken back to one mux, and the reset goes from it to
# every pin through a tree of buffers built by location.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# Loads per buffer, the library's fanout limit. The pins of a leaf buffer
# lie in a box of at most reset_leaf_span in width plus height, and no load
# is farther than reset_reach from its driver along x plus along y, in um.
set reset_fanout    8
set reset_leaf_span 200.0
set reset_reach     600.0
set reset_buffers  {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set reset_muxes    {sg13g2_mux2_1 sg13g2_mux2_2}

# Each driver takes the smallest size whose drive resistance times its load
# stays within this time at the slow corner. With 0.25 ns placement still
# flagged long tree nets that switching neighbours could flip.
set reset_drive_time 0.1

# ------------------------------------------------------------------------------
# Tracing
# ------------------------------------------------------------------------------
# Placement buffers nets with buffers and with pairs of inverters.
proc reset_is_buffer {inst} {
    regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]
}

proc reset_inverts {inst} {
    string match sg13g2_inv_* [[$inst getMaster] getName]
}

proc reset_input {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { return NULL }
    return [$iterm getNet]
}

proc reset_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# Port or instance behind a net, through buffers, as {kind object inverted}
# with inverted 1 after an odd number of inverters.
proc reset_source {net} {
    set inverted 0
    while {1} {
        if {$net eq "NULL"} { return [list none NULL 0] }
        set driver NULL
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { set driver [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [list inst [$iterm getInst]] }
        }
        if {$driver eq "NULL"} { return [list none NULL 0] }
        if {[lindex $driver 0] eq "port" || ![reset_is_buffer [lindex $driver 1]]} break
        set inverted [expr {$inverted ^ [reset_inverts [lindex $driver 1]]}]
        set net [reset_input [lindex $driver 1] A]
    }
    return [list {*}$driver $inverted]
}

proc reset_name {source} {
    lassign $source kind object inverted
    set polarity [expr {$inverted ? ", inverted" : ""}]
    switch -- $kind {
        port    { return "port $object$polarity" }
        inst    { return "[$object getName] ([[$object getMaster] getName])$polarity" }
        default { return nothing }
    }
}

# A buffer or inverter that leads to at least one reset pin
proc reset_reaches_pins {inst} {
    set net [reset_output $inst]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} { return 1 }
        if {[reset_is_buffer $load] && [reset_reaches_pins $load]} { return 1 }
    }
    return 0
}

# Buffers and other loads ahead of a net, as {buffers loads}. With pins_only,
# a buffer or inverter that leads to logic alone stays as it is and counts as
# a load: the clock gates in front of reset registers take the reset inverted
# into their enables, so that they open in reset.
proc reset_cone {net {pins_only 0}} {
    set buffers {}
    set loads {}
    set nets [list $net 0]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net inverted]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[reset_is_buffer $inst] && $pins_only && ![reset_reaches_pins $inst]} {
                if {$inverted} {
                    error "reset_tree: [$inst getName] leads to logic and takes [$net getName] inverted"
                }
                lappend loads $iterm
            } elseif {[reset_is_buffer $inst]} {
                lappend buffers $inst
                lappend nets [reset_output $inst] [expr {$inverted ^ [reset_inverts $inst]}]
            } elseif {$inverted} {
                error "reset_tree: [$inst getName]/[[$iterm getMTerm] getName] takes [$net getName] inverted"
            } else {
                lappend loads $iterm
            }
        }
    }
    list $buffers $loads
}

# The synchronizer of a reset port: the flops that the port resets directly,
# the last of them being the one whose data comes from another.
proc reset_stages {block port} {
    set stages {}
    foreach inst [$block getInsts] {
        set net [reset_input $inst RESET_B]
        if {$net eq "NULL"} continue
        if {[reset_source $net] eq [list port $port 0]} {
            lappend stages $inst
        }
    }
    return $stages
}

proc reset_synchronizer {block port} {
    set stages [reset_stages $block $port]
    set last {}
    foreach stage $stages {
        set source [reset_source [reset_input $stage D]]
        if {[lindex $source 0] eq "inst" && [lindex $source 1] in $stages && ![lindex $source 2]} {
            lappend last $stage
        }
    }
    if {[llength $last] != 1} {
        error "reset_tree: $port resets [llength $stages] flops directly, and [llength $last] of them take data from another"
    }
    return [lindex $last 0]
}

# The distribution of a reset: the synchronizer's last stage, the test-mode
# muxes behind it, the buffers on both sides of them, the other loads of the
# last stage (its scan successor or scan output) and the reset pins.
proc reset_distribution {block port} {
    global reset_muxes
    set last [reset_synchronizer $block $port]
    lassign [reset_cone [reset_output $last]] front loads
    set muxes {}
    set others {}
    foreach iterm $loads {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[[$inst getMaster] getName] in $reset_muxes && $pin eq "A0"} {
            set bypass [reset_source [reset_input $inst A1]]
            set choice [reset_source [reset_input $inst S]]
            if {$bypass ne [list port $port 0] || $choice ne [list port test_mode 0]} {
                error "reset_tree: [$inst getName] takes [$last getName] but is no test-mode select of $port\
(A1 from [reset_name $bypass], S from [reset_name $choice])"
            }
            lappend muxes $inst
        } else {
            lappend others $iterm
        }
    }
    if {[llength $muxes] == 0} {
        error "reset_tree: [$last getName] of $port reaches no test-mode select"
    }
    set back {}
    set sinks {}
    foreach mux $muxes {
        lassign [reset_cone [reset_output $mux] 1] buffers pins
        lappend back {*}$buffers
        lappend sinks {*}$pins
    }
    dict create last $last muxes [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $muxes] \
        buffers [concat $front $back] others $others sinks $sinks
}

# ------------------------------------------------------------------------------
# Clean-up
# ------------------------------------------------------------------------------
proc reset_destroy_net {net} {
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# Buffers left with no load are removed, back to the first net still in use.
proc reset_prune {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { return }
            set driver [$iterm getInst]
        }
        if {$driver eq "NULL" || ![reset_is_buffer $driver]} { return }
        set input [reset_input $driver A]
        odb::dbInst_destroy $driver
        reset_destroy_net $net
        set net $input
    }
}

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------
proc reset_point {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm
}

proc reset_span {points} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Points split across the wider side of their box into count groups of
# nearly equal size, none larger than the fanout. A group whose box is wider
# and taller than span in sum is split further.
proc reset_groups {points count span} {
    lassign [reset_span $points] width height
    if {$count <= 1} {
        if {$span == 0 || [llength $points] == 1 || $width + $height <= $span} {
            return [list $points]
        }
        set count 2
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
    set first_count [expr {$count / 2}]
    set first_size  [expr {round(double([llength $points]) * $first_count / $count)}]
    concat [reset_groups [lrange $sorted 0 [expr {$first_size - 1}]] $first_count $span] \
        [reset_groups [lrange $sorted $first_size end] [expr {$count - $first_count}] $span]
}

proc reset_size {inst cells} {
    global db reset_drive_time
    set load [get_property [get_nets [[reset_output $inst] getName]] capacitance]
    foreach cell $cells {
        set resistance [get_property [get_lib_pins $cell/X] drive_resistance]
        if {$resistance * $load <= $reset_drive_time} break
    }
    if {[[$inst getMaster] getName] ne $cell} {
        $inst swapMaster [$db findMaster $cell]
    }
}

# The tree of one reset port, as a dict of its select, levels and repeaters
proc build_reset_tree {block port extra_sinks} {
    global db dbu reset_fanout reset_leaf_span reset_reach reset_buffers reset_muxes
    set found [reset_distribution $block $port]
    set last [dict get $found last]
    set muxes [dict get $found muxes]
    set sinks [concat [dict get $found sinks] $extra_sinks]
    set name [string map {_rst_n _reset} $port]

    # Old distribution out: every sink and scan load off its net, the
    # buffers and all muxes but the first removed.
    set loose {}
    foreach iterm [concat [dict get $found sinks] [dict get $found others]] {
        lappend loose [[$iterm getNet] getName]
        $iterm disconnect
    }
    foreach buffer [dict get $found buffers] {
        lappend loose [[reset_output $buffer] getName]
        odb::dbInst_destroy $buffer
    }
    set select [lindex $muxes 0]
    set dropped {}
    foreach mux [lrange $muxes 1 end] {
        lappend dropped [[reset_input $mux A1] getName] [[reset_input $mux S] getName]
        lappend loose [[reset_output $mux] getName]
        odb::dbInst_destroy $mux
    }
    # Nets go by name, since pruning one chain of buffers can remove a net
    # that another dropped input was on.
    foreach net_name [lsort -unique $loose] {
        reset_destroy_net [$block findNet $net_name]
    }
    foreach net_name [lsort -unique $dropped] {
        reset_prune [$block findNet $net_name]
    }

    # The synchronizer drives the select and its scan successor directly.
    set synced [reset_output $last]
    set front [reset_input $select A0]
    [$select findITerm A0] disconnect
    reset_destroy_net $front
    [$select findITerm A0] connect $synced
    foreach iterm [dict get $found others] {
        $iterm connect $synced
    }
    set select_net [reset_output $select]
    if {$select_net eq "NULL"} {
        set select_net [odb::dbNet_create $block ${name}_select]
        [$select findITerm X] connect $select_net
    }

    # Levels from the reset pins up: each group of loads gets a buffer at
    # its centre, until one buffer takes them all. The leaf groups are also
    # kept small, so that no reset pin hangs far from its buffer.
    set master [$db findMaster [lindex $reset_buffers 1]]
    set points [lmap iterm $sinks { reset_point $iterm }]
    set span [expr {round($reset_leaf_span * $dbu)}]
    set reach [expr {round($reset_reach * $dbu)}]
    set levels {}
    while {[llength $levels] == 0 || [llength [lindex $levels 0]] > 1} {
        set count [expr {([llength $points] + $reset_fanout - 1) / $reset_fanout}]
        set level {}
        foreach group [reset_groups $points $count [expr {[llength $levels] == 0 ? $span : 0}]] {
            if {[llength $group] > $reset_fanout} {
                error "reset_tree: a group of [llength $group] loads for $port"
            }
            set buffer [odb::dbInst_create $block $master ${name}_new_[llength $levels]_[llength $level]]
            set net [odb::dbNet_create $block ${name}_new_[llength $levels]_[llength $level]]
            [$buffer findITerm X] connect $net
            set x_sum 0
            set y_sum 0
            foreach point $group {
                lassign $point x y iterm
                $iterm connect $net
                incr x_sum $x
                incr y_sum $y
            }
            set x [expr {$x_sum / [llength $group]}]
            set y [expr {$y_sum / [llength $group]}]
            $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $buffer setPlacementStatus PLACED
            lappend level $buffer
        }
        set levels [linsert $levels 0 $level]
        set points [lmap buffer $level { reset_point [$buffer findITerm A] }]
    }
    [[lindex $levels 0 0] findITerm A] connect $select_net

    # The synchronizer and the select move beside the root, so that the
    # released reset starts from the middle of its pins. Only the port's own
    # wire and the test-mode inputs of the select grow for it.
    lassign [reset_point [[lindex $levels 0 0] findITerm A]] x y
    foreach inst [concat [reset_stages $block $port] [list $select]] {
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
        $inst setPlacementStatus PLACED
    }

    # Names count the levels from the root.
    set depth 1
    foreach level $levels {
        set index 0
        foreach buffer $level {
            $buffer rename ${name}_buffer_${depth}_$index
            [reset_output $buffer] rename ${name}_${depth}_$index
            incr index
        }
        incr depth
    }

    # A load beyond the reach of its driver is fed through a chain of
    # repeaters on the straight line between them, each hop within the reach.
    # Placement flags long reset wires that switching neighbours could
    # disturb, and repair may not mend them here.
    set repeaters {}
    set tree_buffers [lmap buffer [concat {*}$levels] { $buffer getName }]
    set queue [list $select]
    while {[llength $queue] > 0} {
        set queue [lassign $queue driver]
        set net [reset_output $driver]
        lassign [reset_point [$driver findITerm X]] x0 y0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getInst] getName] in $tree_buffers} {
                lappend queue [$iterm getInst]
            }
            lassign [reset_point $iterm] x1 y1
            set hops [expr {int(ceil(double(abs($x1 - $x0) + abs($y1 - $y0)) / $reach))}]
            if {$hops <= 1} continue
            $iterm disconnect
            set feed $net
            for {set hop 1} {$hop < $hops} {incr hop} {
                set index [llength $repeaters]
                set repeater [odb::dbInst_create $block $master ${name}_repeater_$index]
                [$repeater findITerm A] connect $feed
                set feed [odb::dbNet_create $block ${name}_repeated_$index]
                [$repeater findITerm X] connect $feed
                set x [expr {$x0 + ($x1 - $x0) * $hop / $hops}]
                set y [expr {$y0 + ($y1 - $y0) * $hop / $hops}]
                $repeater setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
                $repeater setPlacementStatus PLACED
                lappend repeaters $repeater
            }
            $iterm connect $feed
        }
    }
    return [dict create port $port last $last select $select levels $levels repeaters $repeaters \
        removed_muxes [expr {[llength $muxes] - 1}] removed_buffers [llength [dict get $found buffers]] \
        sinks [llength $sinks]]
}

# Drivers from the select down, each before its loads
proc reset_drivers {tree} {
    set members [lmap cell [concat {*}[dict get $tree levels] [dict get $tree repeaters]] { $cell getName }]
    set order {}
    set queue [list [dict get $tree select]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue driver]
        lappend order $driver
        foreach iterm [[reset_output $driver] getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getInst] getName] in $members} {
                lappend queue [$iterm getInst]
            }
        }
    }
    return $order
}

# Sizes from the pins back to the select, on wires estimated from placement
proc size_reset_tree {tree} {
    global reset_buffers reset_muxes
    estimate_parasitics -placement
    foreach driver [lreverse [reset_drivers $tree]] {
        reset_size $driver [expr {$driver eq [dict get $tree select] ? $reset_muxes : $reset_buffers}]
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
proc reset_row {stream label drivers} {
    global dbu
    set sizes {}
    set least 1000000
    set most 0
    set longest 0.0
    foreach driver $drivers {
        dict incr sizes [regsub {^sg13g2_} [[$driver getMaster] getName] {}]
        set net [reset_output $driver]
        set loads [expr {[llength [$net getITerms]] - 1}]
        set least [expr {min($least, $loads)}]
        set most [expr {max($most, $loads)}]
        set box [$net getTermBBox]
        set longest [expr {max($longest, double([$box dx] + [$box dy]) / $dbu)}]
    }
    if {[llength $drivers] == 0} {
        set least 0
    }
    puts $stream [format "%-10s %7d  %-36s %5d %5d %11.1f" $label [llength $drivers] \
        [join [lmap {size count} $sizes {format %s:%d $size $count}] " "] $least $most $longest]
}

# Levels, sizes, loads and the box of each net as placed
proc report_reset_tree {tree stream} {
    set port [dict get $tree port]
    set select [dict get $tree select]
    puts $stream "Reset $port from [[dict get $tree last] getName] through [$select getName]"
    puts $stream "removed: [dict get $tree removed_muxes] select copies, [dict get $tree removed_buffers] buffers"
    puts $stream [format "%-10s %7s  %-36s %5s %5s %11s" level cells sizes loads loads box_um]
    puts $stream [format "%-10s %7s  %-36s %5s %5s %11s" "" "" "" min max "x+y max"]
    reset_row $stream select [list $select]
    set depth 1
    foreach level [dict get $tree levels] {
        reset_row $stream $depth $level
        incr depth
    }
    reset_row $stream repeaters [dict get $tree repeaters]
    puts $stream "reset pins: [dict get $tree sinks]"
}
