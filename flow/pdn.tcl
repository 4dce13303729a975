# ------------------------------------------------------------------------------
# pdn.tcl : core and SRAM power grid on Metal1, Metal5 and TopMetal1
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]

read_def $::env(FLOW_INPUT)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# The TopMetal1 straps are the block's supply pins. They cross the SRAMs too,
# where the SRAM grid below reaches up to them.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

# Sized for 0.2 W, of which the SRAMs take about 0.11 W at full traffic. The
# rails and their stacks to TopMetal1, at 20 ohm a cut, carry most of the
# drop, so the TopMetal1 straps stand at half the Metal5 pitch: that halves
# each stack's current and quarters the drop along the rails.
set rail_width   0.44
set m5_pitch     75.6
set m5_width     2.0
set tm1_pitch    37.8
set tm1_width    2.2
set tm1_offset   9.45

# The Metal5 straps start above the SRAM band. Lower down they would run into
# the SRAM straps of the other net at the SRAM edges, and the channels
# between SRAMs are fed by the rails' stacks to TopMetal1 alone. Each strap is
# centred on a row: one centred on a rail left that rail's neighbours
# unconnected in the grid builder (PDN-0179).
set core_lly [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set sram_top $core_lly
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set sram_top [expr {max($sram_top, double([[$inst getBBox] yMax]) / $dbu)}]
    }
}
set m5_offset [expr {3.78 * (ceil(($sram_top - $core_lly + 10.0) / 3.78) + 0.5)}]

add_pdn_stripe -grid core -layer Metal1    -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5    -width $m5_width  -pitch $m5_pitch  -offset $m5_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------
# VDD!, VDDARRAY! and VSS! run on Metal4 across each SRAM, along x once it
# stands upright. A Metal5 strap is laid over every stripe, found from the
# placed SRAM's own pin shapes, and joins VDD! to VDDARRAY! where they share a
# track. All SRAMs of one orientation have the same stripes, so one grid
# serves each orientation.
proc supply_stripes {inst} {
    set dbu [[ord::get_db_block] getDefUnits]
    set transform [$inst getTransform]
    set origin_y  [[$inst getBBox] yMin]
    set stripes {}
    foreach mterm [[$inst getMaster] getMTerms] {
        set type [$mterm getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} continue
        set net [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "Metal4"} continue
                set rect [odb::Rect]
                $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                $transform apply $rect
                set low  [expr {double([$rect yMin] - $origin_y) / $dbu}]
                set high [expr {double([$rect yMax] - $origin_y) / $dbu}]
                dict set stripes [format "%.3f %.3f" $low $high] $net
            }
        }
    }
    return $stripes
}

set orientations {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![dict exists $orientations [$inst getOrient]]} {
        dict set orientations [$inst getOrient] $inst
    }
}

# A flat SRAM's stripes run along y instead. Its Metal5 straps then cross
# them: one VDD strap across each band of VDD! and VDDARRAY! stripes, and a
# VSS strap midway between the two.
proc crossing_straps {stripes} {
    set power {}
    dict for {span net} $stripes {
        if {$net eq "VDD"} {
            lassign $span low high
            lappend power [expr {($low + $high) / 2.0}]
        }
    }
    set power [lsort -real -unique $power]
    set straps {}
    foreach centre $power {
        lappend straps $centre VDD
    }
    for {set index 1} {$index < [llength $power]} {incr index} {
        lappend straps [expr {([lindex $power [expr {$index - 1}]] + [lindex $power $index]) / 2.0}] VSS
    }
    return $straps
}

set sram_halo 2.0
set flat_strap_width 6.0
dict for {orient inst} $orientations {
    set grid sram_$orient
    define_pdn_grid -name $grid -macro -cells $sram -orient $orient \
        -halo $sram_halo -grid_over_boundary -voltage_domains CORE
    set count 0
    if {$orient in {R0 R180 MX MY}} {
        foreach {centre net} [crossing_straps [supply_stripes $inst]] {
            add_pdn_stripe -grid $grid -layer Metal5 -nets $net -width $flat_strap_width \
                -offset [expr {round(100 * ($centre - $flat_strap_width / 2.0)) / 100.0}] -pitch 40.0 -number_of_straps 1
            incr count
        }
    } else {
        dict for {span net} [supply_stripes $inst] {
            lassign $span low high
            add_pdn_stripe -grid $grid -layer Metal5 -nets $net \
                -width [expr {$high - $low}] -offset $low -pitch 40.0 -number_of_straps 1
            incr count
        }
    }
    puts "pdn: $grid has $count Metal5 straps over the SRAM supply stripes"
    add_pdn_connect -grid $grid -layers {Metal4 Metal5}
    add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}

# ------------------------------------------------------------------------------
# Build and check
# ------------------------------------------------------------------------------
pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $reports/pdn_$net.rpt
}

# ------------------------------------------------------------------------------
# Checkpoint
# ------------------------------------------------------------------------------
write_checkpoint_files
