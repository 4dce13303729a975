# ------------------------------------------------------------------------------
# scan.tcl : every flip-flop swapped for its mux-D scan twin
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]

read_def $::env(FLOW_INPUT)

set db    [ord::get_db]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------
set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL" || [$scan_port getNet] eq "NULL"} {
    error "scan: port scan_en has no net"
}
set scan_enable [$scan_port getNet]

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------
# The scan twin has two more pins, so odb cannot swap the master in place: a
# twin takes over the flop's name and nets. Until the chains are stitched,
# each scan input holds the flop's own output, which keeps it defined and
# costs no wire.
set swapped {}
foreach flop [$block getInsts] {
    set master [[$flop getMaster] getName]
    if {![regexp {^sg13g2_dfrbp(q?)_([0-9]+)$} $master -> q_only size]} continue
    set twin_master [$db findMaster sg13g2_sdfrbp${q_only}_$size]
    if {$twin_master eq "NULL"} {
        error "scan: $master has no scan twin"
    }

    set name [$flop getName]
    set twin [odb::dbInst_create $block $twin_master "${name}__scan"]
    foreach iterm [$flop getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$twin findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    set held [[$twin findITerm Q] getNet]
    if {$held eq "NULL" && $q_only eq ""} {
        set held [[$twin findITerm Q_N] getNet]
    }
    if {$held eq "NULL"} {
        error "scan: $name drives no net"
    }
    [$twin findITerm SCD] connect $held
    [$twin findITerm SCE] connect $scan_enable

    odb::dbInst_destroy $flop
    $twin rename $name
    $twin setSourceType NETLIST
    dict incr swapped "$master -> [$twin_master getName]"
}

set count 0
dict for {pair number} $swapped {
    puts [format "scan: %6d  %s" $number $pair]
    incr count $number
}
puts "scan: $count flip-flops swapped"

# ------------------------------------------------------------------------------
# Left-over plain flops
# ------------------------------------------------------------------------------
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm CLK] eq "NULL"} continue
    if {![regexp {^sg13g2_(sdf|s?lgcp)} [$master getName]]} {
        error "scan: [$inst getName] ([$master getName]) is clocked and has no scan twin"
    }
}

# ------------------------------------------------------------------------------
# Checkpoint
# ------------------------------------------------------------------------------
connect_supplies
write_checkpoint_files
