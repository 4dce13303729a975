# ------------------------------------------------------------------------------
# scan_stitch.tcl : eight scan chains stitched by location
# ------------------------------------------------------------------------------
# Sourced by place.tcl between global placement and legalization.

set block       [ord::get_db_block]
set dbu         [$block getDefUnits]
set chain_count 8
set cfg_chain   0
set band_height 25.0

# ------------------------------------------------------------------------------
# Tracing
# ------------------------------------------------------------------------------
proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list inst [$iterm getInst]]
        }
    }
    return [list none]
}

proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

proc is_scan_flop {inst} {
    string match sg13g2_sdfrbp* [[$inst getMaster] getName]
}

# Clock port behind a clock pin, through buffers and the lane clock gates.
array set clock_of_net {}
proc clock_port {net} {
    global clock_of_net
    if {$net eq "NULL"} { return none }
    set key [$net getName]
    if {[info exists clock_of_net($key)]} { return $clock_of_net($key) }
    set driver [driver_of $net]
    set port none
    if {[lindex $driver 0] eq "port"} {
        set port [lindex $driver 1]
    } elseif {[lindex $driver 0] eq "inst"} {
        set inst [lindex $driver 1]
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin ne "NULL" && [string match *lgcp* [[$inst getMaster] getName]]} {
            set port [clock_port [$clock_pin getNet]]
        } elseif {[llength [signal_inputs $inst]] == 1} {
            set port [clock_port [[lindex [signal_inputs $inst] 0] getNet]]
        }
    }
    set clock_of_net($key) $port
    return $port
}

# A first synchronizer stage takes its data straight from a flop of the
# other clock or from a constant, as the reset synchronizers do.
proc first_stage {flop} {
    set net [[$flop findITerm D] getNet]
    set domain [clock_port [[$flop findITerm CLK] getNet]]
    for {set depth 0} {$depth < 16} {incr depth} {
        if {$net eq "NULL"} { return 1 }
        set driver [driver_of $net]
        if {[lindex $driver 0] ne "inst"} { return 0 }
        set inst [lindex $driver 1]
        if {[is_scan_flop $inst]} {
            return [expr {[clock_port [[$inst findITerm CLK] getNet]] ne $domain}]
        }
        set inputs [signal_inputs $inst]
        if {[llength $inputs] == 0} { return 1 }
        if {[llength $inputs] > 1} { return 0 }
        set net [[lindex $inputs 0] getNet]
    }
    return 0
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops of one chain in bands of band_height, north to south, each band run
# west to east and east to west in turn.
proc serpentine {flops} {
    global dbu band_height
    set band_size [expr {round($band_height * $dbu)}]
    set keyed {}
    foreach flop $flops {
        lassign [centre $flop] x y
        set band [expr {-($y / $band_size)}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $flop]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# ------------------------------------------------------------------------------
# Flops by domain
# ------------------------------------------------------------------------------
set pix_flops {}
set cfg_flops {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    switch -- [clock_port [[$inst findITerm CLK] getNet]] {
        pix_clk { lappend pix_flops $inst }
        cfg_clk { lappend cfg_flops $inst }
        default { error "scan_stitch: [$inst getName] is clocked from no clock port" }
    }
}
puts "scan_stitch: [llength $pix_flops] pix_clk flops, [llength $cfg_flops] cfg_clk flops"

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------
# The cfg_clk flops form one chain. The pix_clk flops are cut into vertical
# strips of equal count, west to east, one chain each.
set chains [dict create $cfg_chain [serpentine $cfg_flops]]
set pix_sorted [lmap item [lsort -integer -index 0 [lmap flop $pix_flops {
    list [lindex [centre $flop] 0] $flop
}]] { lindex $item 1 }]
set pix_chains [expr {$chain_count - 1}]
set pix_total  [llength $pix_sorted]
set start 0
set chain 0
for {set strip 0} {$strip < $pix_chains} {incr strip} {
    if {$chain == $cfg_chain} { incr chain }
    set end [expr {($strip + 1) * $pix_total / $pix_chains}]
    dict set chains $chain [serpentine [lrange $pix_sorted $start [expr {$end - 1}]]]
    set start $end
    incr chain
}

# ------------------------------------------------------------------------------
# Chain tails
# ------------------------------------------------------------------------------
# A metastable capture must not reach scan_out directly, so a synchronizer's
# first stage at the end of a chain swaps places with the nearest flop before
# it that is not one.
dict for {chain flops} $chains {
    set last [expr {[llength $flops] - 1}]
    if {![first_stage [lindex $flops $last]]} continue
    for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
        if {![first_stage [lindex $flops $index]]} break
    }
    if {$index < 0} {
        error "scan_stitch: chain $chain holds only synchronizer first stages"
    }
    set tail [lindex $flops $index]
    set flops [lreplace $flops $index $index]
    lappend flops $tail
    dict set chains $chain $flops
    puts "scan_stitch: chain $chain ends on [$tail getName], not on a first stage"
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------
proc output_net {flop} {
    set q [$flop findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set block [ord::get_db_block]
        set net [odb::dbNet_create $block "[$flop getName]__scan_q"]
        $q connect $net
    }
    return $net
}

set scan_enable [[$block findBTerm scan_en] getNet]
dict for {chain flops} $chains {
    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan_stitch: no port scan_in or scan_out for chain $chain"
    }
    set head_net [$scan_in getNet]

    # The RTL gates scan_out with test_mode. The gate's input from scan_in
    # moves to the chain's last flop.
    set gate [lindex [driver_of [$scan_out getNet]] 1]
    if {$gate eq ""} {
        error "scan_stitch: scan_out\[$chain\] has no driving gate"
    }
    set gate_input NULL
    foreach iterm [signal_inputs $gate] {
        if {[$iterm getNet] eq $head_net} { set gate_input $iterm }
    }
    if {$gate_input eq "NULL"} {
        error "scan_stitch: [$gate getName] takes no input from scan_in\[$chain\]"
    }

    set previous $head_net
    foreach flop $flops {
        set scan_data [$flop findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        [$flop findITerm SCE] connect $scan_enable
        set previous [output_net $flop]
    }
    $gate_input disconnect
    $gate_input connect $previous

    puts [format "scan_stitch: chain %d  %5d flops  %s  ends on %s" $chain [llength $flops] \
        [clock_port [[[lindex $flops 0] findITerm CLK] getNet]] [[lindex $flops end] getName]]
}
