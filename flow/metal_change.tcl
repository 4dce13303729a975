# ------------------------------------------------------------------------------
# metal_change.tcl : revision 2 wired from spare cells
# ------------------------------------------------------------------------------
# Only connections change: spare cells take logic nets in place of their tie
# nets, and the changed nets are routed again. No cell is added, moved,
# resized or removed, so the layers below Metal1 stay those of the start.

set corners {slow fast}
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] spare_kit.tcl]

read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
connect_supplies

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Timing of the start
# ------------------------------------------------------------------------------
# The start's own extraction is read, because extracting here would drop the
# router's patches from the database that is written below.
foreach corner $corners {
    read_spef -corner $corner [file rootname $::env(FLOW_INPUT)].spef
}

set channel_names {red green blue}

proc register_pin {pattern pin} {
    set pins [get_pins -quiet "$pattern/$pin"]
    if {[llength $pins] != 1} {
        error "metal_change: [llength $pins] pins match $pattern/$pin"
    }
    return $pins
}

proc endpoint_slacks {} {
    global channel_names
    set result {}
    foreach lane {0 1 2 3} {
        foreach channel {0 1 2} {
            set pin [register_pin "g_lane\\\[$lane\\\].u_lane.u_band_compare.mask_e11\\\[$channel\\\]*" D]
            lappend result "lane $lane [lindex $channel_names $channel] mask" \
                [get_property $pin slack_max] [get_property $pin slack_min]
        }
    }
    foreach bit {0 1} {
        set pin [register_pin "u_sequencer.u_config_port.cfg_rdata\\\[$bit\\\]*" D]
        lappend result "read data bit $bit" [get_property $pin slack_max] [get_property $pin slack_min]
    }
    return $result
}

proc worst_slacks {} {
    global corners
    set result {}
    foreach corner $corners {
        set scene [sta::find_scene $corner]
        lappend result [format %.3f [expr {[sta::worst_slack_scene $scene max] * 1e9}]]
        lappend result [format %.3f [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
    }
    return $result
}

set slacks_before [endpoint_slacks]
set worst_before  [worst_slacks]

# ------------------------------------------------------------------------------
# Spare cells and edits
# ------------------------------------------------------------------------------
# Each gate takes the free spare of its kind nearest to the cells that it
# joins, so the new wires stay short.
set free_spares [dict create]
foreach inst [spare_cells $block] {
    dict lappend free_spares [spare_kind $inst] $inst
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [centre $inst] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc distance {point inst} {
    lassign $point x y
    lassign [centre $inst] inst_x inst_y
    return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

proc take {inst} {
    global free_spares
    set kind [spare_kind $inst]
    dict set free_spares $kind [lsearch -all -inline -not -exact [dict get $free_spares $kind] $inst]
    return $inst
}

proc nearest_spare {kind point} {
    global free_spares
    set best ""
    set best_distance 0
    foreach inst [dict get $free_spares $kind] {
        set distance [distance $point $inst]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "metal_change: no free spare $kind left"
    }
    return $best
}

set touched_nets [dict create]
set used_spares  {}

proc touch {net} {
    global touched_nets
    if {$net ne "NULL"} {
        dict set touched_nets [$net getName] $net
    }
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
}

proc new_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    touch $net
    return $net
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "metal_change: [$inst getName] has no output"
}

# A spare driving a new net, its inputs on the given nets.
proc use_spare {inst net_name inputs function} {
    global used_spares
    take $inst
    set net [new_net $net_name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    foreach {pin input} $inputs {
        connect_pin $inst $pin $input
    }
    lappend used_spares [list $inst $function]
    return [list $inst $net]
}

proc spare_gate {kind point net_name inputs function} {
    return [use_spare [nearest_spare $kind $point] $net_name $inputs $function]
}

proc register {pattern} {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] != 1} {
        error "metal_change: [llength $cells] registers match $pattern"
    }
    return [sta::sta_to_db_inst $cells]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "metal_change: net [$net getName] has no driver"
}

# ------------------------------------------------------------------------------
# Clock leaves
# ------------------------------------------------------------------------------
# A spare flop joins a leaf net of its lane's gated clock that has room under
# the library's fanout limit, the mask register's own leaf if it can.
set fanout_limit 8

proc flop_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
            incr count
        }
    }
    return $count
}

proc clock_leaves {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            if {![string match {sg13g2_buf_*} [[$inst getMaster] getName]] &&
                ![string match {sg13g2_inv_*} [[$inst getMaster] getName]]} continue
            set next [output_net $inst]
            if {$next ne "NULL"} {
                lappend nets $next
            }
        }
        if {[flop_loads $net] > 0} {
            lappend leaves [list $net $loads]
        }
    }
    return $leaves
}

# The lane's gate output lies above the leaf: the first net up the tree whose
# driver is a clock gate.
proc gated_root {net} {
    while {1} {
        set inst [driver $net]
        if {[string match *lgcp* [[$inst getMaster] getName]]} {
            return $net
        }
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        if {$input eq "" || $input eq "NULL"} {
            error "metal_change: no clock gate above [$net getName]"
        }
        set net $input
    }
}

# The flop and its leaf are chosen together: the clock wire counts three
# times, because its load delays the leaf's other registers and eats their
# hold margin, while the data wires have most of a period to spare.
proc register_and_leaf {mask bits} {
    global free_spares fanout_limit
    set leaves {}
    foreach leaf [clock_leaves [gated_root [[$mask findITerm CLK] getNet]]] {
        lassign $leaf net loads
        if {$loads < $fanout_limit} {
            lappend leaves $net
        }
    }
    set source [centroid $bits]
    set best ""
    foreach flop [dict get $free_spares flop] {
        set data_cost [expr {[distance $source $flop] + [distance [centre $mask] $flop]}]
        foreach net $leaves {
            set clock_cost ""
            foreach iterm [$net getITerms] {
                set length [distance [centre $flop] [$iterm getInst]]
                if {$clock_cost eq "" || $length < $clock_cost} {
                    set clock_cost $length
                }
            }
            set cost [expr {3 * $clock_cost + $data_cost}]
            if {$best eq "" || $cost < $best_cost} {
                set best [list $flop $net]
                set best_cost $cost
            }
        }
    }
    if {$best eq ""} {
        error "metal_change: no spare flop and clock leaf with room for [$mask getName]"
    }
    return $best
}

# ------------------------------------------------------------------------------
# Full-scale channels
# ------------------------------------------------------------------------------
# full_scale = AND of the ten bits of the gained value, as two-input NAND and
# NOR levels, registered in a spare flop beside the stage-10 distances and
# ORed into the mask register's input by a spare mux (S and A1 on the flag).
global_route -start_incremental

foreach lane {0 1 2 3} {
    foreach channel {0 1 2} {
        set name  "revision2_lane${lane}_[lindex $channel_names $channel]"
        set label "lane $lane [lindex $channel_names $channel]"
        set mask  [register "g_lane\\\[$lane\\\].u_lane.u_band_compare.mask_e11\\\[$channel\\\]*"]

        set bits {}
        for {set bit 0} {$bit < 10} {incr bit} {
            set index [expr {$channel * 10 + $bit}]
            lappend bits [register "g_lane\\\[$lane\\\].u_lane.gained_e9\\\[$index\\\]*"]
        }

        lassign [register_and_leaf $mask $bits] flop leaf

        set pairs {}
        for {set pair 0} {$pair < 5} {incr pair} {
            set low  [lindex $bits [expr {2 * $pair}]]
            set high [lindex $bits [expr {2 * $pair + 1}]]
            lappend pairs [spare_gate nand2 [centroid [list $low $high]] \
                ${name}_bits[expr {2 * $pair}][expr {2 * $pair + 1}]_n \
                [list A [output_net $low] B [output_net $high]] \
                "$label, NAND of gained bits [expr {2 * $pair}] and [expr {2 * $pair + 1}]"]
        }
        lassign [lindex $pairs 0] pair0 net0
        lassign [lindex $pairs 1] pair1 net1
        lassign [lindex $pairs 2] pair2 net2
        lassign [lindex $pairs 3] pair3 net3
        lassign [lindex $pairs 4] pair4 net4

        lassign [spare_gate nor2 [centroid [list $pair0 $pair1]] ${name}_bits0to3 \
            [list A $net0 B $net1] "$label, AND of gained bits 0 to 3"] low4 low4_net
        lassign [spare_gate nor2 [centroid [list $pair2 $pair3]] ${name}_bits4to7 \
            [list A $net2 B $net3] "$label, AND of gained bits 4 to 7"] high4 high4_net
        lassign [spare_gate nand2 [centroid [list $low4 $high4]] ${name}_bits0to7_n \
            [list A $low4_net B $high4_net] "$label, NAND of gained bits 0 to 7"] eight eight_net
        lassign [spare_gate nor2 [centroid [list $eight $pair4 $flop]] ${name}_full_scale_d \
            [list A $eight_net B $net4] "$label, AND of gained bits 0 to 9 (value 1023)"] all all_net

        # The flop's reset input is held high by a spare inverter on its tie.
        lassign [use_spare $flop ${name}_full_scale \
            [list D $all_net] "$label, full-scale register (stage 10)"] flop flop_net
        lassign [spare_gate inv [centre $flop] ${name}_full_scale_reset_n {} \
            "$label, logic 1 on the full-scale register's reset"] high high_net
        connect_pin $flop RESET_B $high_net
        connect_pin $flop CLK $leaf

        set mask_input [[$mask findITerm D] getNet]
        lassign [spare_gate mux2 [centroid [list $flop $mask [driver $mask_input]]] ${name}_mask_d \
            [list A0 $mask_input A1 $flop_net S $flop_net] "$label, mask bit ORed with full scale"] mux mux_net
        connect_pin $mask D $mux_net
    }
}

# ------------------------------------------------------------------------------
# Revision in the ID register
# ------------------------------------------------------------------------------
# Bits 31:24 of the read data come from the ID register alone, so the input
# of each register set in the ID (24, 25, 26, 30) is the ID read select. Bit 0
# is cleared and bit 1 set under that select.
set select [[[register "u_sequencer.u_config_port.cfg_rdata\\\[24\\\]*"] findITerm D] getNet]
foreach bit {25 26 30} {
    set other [[[register "u_sequencer.u_config_port.cfg_rdata\\\[$bit\\\]*"] findITerm D] getNet]
    if {$other ne $select} {
        error "metal_change: read data bits 24 and $bit have different inputs, so no net is the ID select"
    }
}

set bit0       [register "u_sequencer.u_config_port.cfg_rdata\\\[0\\\]*"]
set bit0_input [[$bit0 findITerm D] getNet]
lassign [spare_gate mux2 [centroid [list $bit0 [driver $select]]] revision2_id_bit0_d \
    [list A0 $bit0_input S $select] "ID read data bit 0 cleared (A1 stays tied low)"] mux0 mux0_net
connect_pin $bit0 D $mux0_net

set bit1       [register "u_sequencer.u_config_port.cfg_rdata\\\[1\\\]*"]
set bit1_input [[$bit1 findITerm D] getNet]
lassign [spare_gate mux2 [centroid [list $bit1 [driver $select]]] revision2_id_bit1_d \
    [list A0 $bit1_input A1 $select S $select] "ID read data bit 1 set"] mux1 mux1_net
connect_pin $bit1 D $mux1_net

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------
# Every net that gained or lost a pin loses its wires, tie nets included, and
# is routed again. Other nets keep theirs.
dict for {net_name net} $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $reports/change_congestion.rpt
detailed_route -output_drc $reports/change_drc.rpt -verbose 1
check_antennas -report_file $reports/change_antennas.rpt
connect_supplies
check_placement
write_checkpoint_files

# An antenna violation on a new wire is mended by moving the wire to a higher
# layer, never by a diode, which would add a cell.
if {[file size $reports/change_drc.rpt] > 0} {
    error "metal_change: the router left violations, see $reports/change_drc.rpt"
}
if {[file size $reports/change_antennas.rpt] > 0} {
    error "metal_change: antenna violations on the changed nets, see $reports/change_antennas.rpt"
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $output/$design.spef
foreach corner $corners {
    read_spef -corner $corner $output/$design.spef
}
set slacks_after [endpoint_slacks]
set worst_after  [worst_slacks]

set report [open $reports/metal_change.rpt w]
puts $report "Metal-only change to revision 2, [llength $used_spares] spare cells used, [dict size $touched_nets] nets with a pin added or removed"
puts $report ""
# Clusters and lanes are read from the spares' names, for the report only.
proc cluster_of {inst} {
    regsub {_[a-z0-9]+_[0-9]+$} [$inst getName] {} cluster
    return $cluster
}

puts $report "spare cells used"
puts $report [format "%-16s %-24s %-6s %s" cluster cell kind function]
foreach use $used_spares {
    lassign $use inst function
    puts $report [format "%-16s %-24s %-6s %s" [cluster_of $inst] [$inst getName] [spare_kind $inst] $function]
}
puts $report ""
puts $report "spare cells still free, by lane"
set kinds [lsort [dict keys $free_spares]]
puts $report [format "%-8s %s" lane [join [lmap kind $kinds {format %6s $kind}] ""]]
foreach lane {0 1 2 3} {
    set counts {}
    foreach kind $kinds {
        set count 0
        foreach inst [dict get $free_spares $kind] {
            if {[string match "spare_lane${lane}_*" [$inst getName]]} {
                incr count
            }
        }
        lappend counts [format %6d $count]
    }
    puts $report [format "%-8s %s" $lane [join $counts ""]]
}
puts $report [format "%-8s %s" all [join [lmap kind $kinds {format %6d [llength [dict get $free_spares $kind]]}] ""]]
puts $report ""
puts $report "endpoint slack (ns, flow extraction), setup and hold"
puts $report [format "%-26s %8s %8s %8s %8s" endpoint "setup" "hold" "setup" "hold"]
puts $report [format "%-26s %17s %17s" "" before after]
foreach {label setup hold} $slacks_before {label_after setup_after hold_after} $slacks_after {
    puts $report [format "%-26s %8.3f %8.3f %8.3f %8.3f" $label \
        $setup $hold $setup_after $hold_after]
}
puts $report ""
puts $report "worst slack (ns): setup slow, hold slow, setup fast, hold fast"
puts $report "before $worst_before"
puts $report "after  $worst_after"
close $report
puts "metal_change: [llength $used_spares] spare cells used, [dict size $touched_nets] nets routed again"
