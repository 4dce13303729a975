# ------------------------------------------------------------------------------
# spare_kit.tcl : spare cluster contents and their recognition
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Cluster contents
# ------------------------------------------------------------------------------
# Each tie cell drives at most seven inputs, within the library's fanout
# limit of eight.
set spare_kit {
    inv2_0  sg13g2_inv_2     {0 A}
    inv2_1  sg13g2_inv_2     {0 A}
    nand2_0 sg13g2_nand2_2   {0 A 0 B}
    nand2_1 sg13g2_nand2_2   {0 A 0 B}
    nor2_0  sg13g2_nor2_2    {1 A 1 B}
    nor2_1  sg13g2_nor2_2    {1 A 1 B}
    mux2_0  sg13g2_mux2_2    {1 A0 1 A1 1 S}
    flop_0  sg13g2_sdfrbpq_1 {2 D 2 SCD 2 SCE 2 CLK 2 RESET_B}
}
set spare_tie_count  3
set spare_tie_master sg13g2_tielo

# From release 1.2 on, each spare flop is on a scan chain. Its data input
# alone stays on the tie, and it is clocked through a gate of its own whose
# enable is the flop's own output. Reset holds that output low, so the gate
# stays shut in operation and scan_en alone opens it. An enable on the tie
# would do the same, but the timer models the gate as CLK and GATE only, so
# the flop would be unclocked in both modes and the next flop's scan input
# untimed.
set spare_scan_flop_ties {2 D}
set spare_gate_master    sg13g2_slgcp_1

# ------------------------------------------------------------------------------
# Recognition
# ------------------------------------------------------------------------------
# Spares are found by their wiring, so a metal-only change may rename or
# reuse them freely. An unused spare drives nothing, and every input, the
# flop's clock among them, sits on a net driven by a tie cell. The spare
# flops of release 1.2 are the exception, told apart by their data input and
# their clock gate below.

# Signal pins of each master, as {outputs inputs}, read once
proc spare_master_pins {master} {
    global spare_pin_cache
    set name [$master getName]
    if {![info exists spare_pin_cache($name)]} {
        set outputs {}
        set inputs {}
        if {![$master isBlock]} {
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {POWER GROUND}} continue
                if {[$mterm getIoType] eq "OUTPUT"} {
                    lappend outputs [$mterm getName]
                } else {
                    lappend inputs [$mterm getName]
                }
            }
        }
        set spare_pin_cache($name) [list $outputs $inputs]
    }
    return $spare_pin_cache($name)
}

# A tie cell has signal outputs and no signal input.
proc spare_is_tie {master} {
    lassign [spare_master_pins $master] outputs inputs
    return [expr {[llength $outputs] > 0 && [llength $inputs] == 0}]
}

proc spare_tie_driver {net} {
    if {$net eq "NULL" || $net eq ""} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [spare_is_tie [[$iterm getInst] getMaster]]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# A spare clock gate takes its enable from the output of the one flop that
# it clocks.
proc spare_gate {inst} {
    set master [$inst getMaster]
    if {[$master findMTerm GCLK] eq "NULL" || [$master findMTerm GATE] eq "NULL"} {
        return 0
    }
    set enable [[$inst findITerm GATE] getNet]
    set clock [[$inst findITerm GCLK] getNet]
    if {$enable eq "NULL" || $clock eq "NULL"} {
        return 0
    }
    foreach iterm [$enable getITerms] {
        if {[$iterm isOutputSignal]} {
            set flop [$iterm getInst]
            set flop_clock [$flop findITerm CLK]
            return [expr {$flop_clock ne "NULL" && [$flop_clock getNet] eq $clock}]
        }
    }
    return 0
}

proc spare_gates {block} {
    set gates {}
    foreach inst [$block getInsts] {
        if {[spare_gate $inst]} {
            lappend gates $inst
        }
    }
    return $gates
}

# A spare flop on a scan chain (release 1.2) is a scan flop whose D sits on
# a tie and whose clock comes straight from a spare clock gate. Its other
# pins belong to the chain, the gate and the pixel reset, so they are not
# looked at. A metal-only change that uses it gives it data and a lane
# clock, after which it is a functional register on its chain like any
# other.
proc spare_scan_flop_unused {inst} {
    set inputs [lindex [spare_master_pins [$inst getMaster]] 1]
    if {"D" ni $inputs || "SCD" ni $inputs || "CLK" ni $inputs} {
        return 0
    }
    if {[spare_tie_driver [[$inst findITerm D] getNet]] eq "NULL"} {
        return 0
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} {
        return 0
    }
    foreach iterm [$clock getITerms] {
        if {[$iterm isOutputSignal]} {
            return [spare_gate [$iterm getInst]]
        }
    }
    return 0
}

proc spare_drives_nothing {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
        return 1
    }
    if {[llength [$net getBTerms]] > 0} {
        return 0
    }
    foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
            return 0
        }
    }
    return 1
}

proc spare_unused {inst} {
    if {[spare_scan_flop_unused $inst]} {
        return 1
    }
    lassign [spare_master_pins [$inst getMaster]] outputs inputs
    if {[llength $outputs] == 0 || [llength $inputs] == 0} {
        return 0
    }
    foreach pin $outputs {
        if {![spare_drives_nothing [$inst findITerm $pin]]} {
            return 0
        }
    }
    foreach pin $inputs {
        if {[spare_tie_driver [[$inst findITerm $pin] getNet]] eq "NULL"} {
            return 0
        }
    }
    return 1
}

proc spare_cells {block} {
    set spares {}
    foreach inst [$block getInsts] {
        if {[spare_unused $inst]} {
            lappend spares $inst
        }
    }
    return $spares
}

# Tie cells whose loads are all among the given spares
proc spare_ties {block spares} {
    array set spare {}
    foreach inst $spares {
        set spare([$inst getName]) 1
    }
    set ties {}
    foreach inst [$block getInsts] {
        if {![spare_is_tie [$inst getMaster]]} continue
        set loads 0
        set only_spares 1
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            if {[llength [$net getBTerms]] > 0} {
                set only_spares 0
            }
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                incr loads
                if {![info exists spare([[$load getInst] getName])]} {
                    set only_spares 0
                }
            }
        }
        if {$loads > 0 && $only_spares} {
            lappend ties $inst
        }
    }
    return $ties
}

proc spare_kind {inst} {
    global spare_kit
    set master [$inst getMaster]
    foreach {suffix master_name inputs} $spare_kit {
        if {$master_name ne [$master getName]} continue
        if {[$master findMTerm CLK] ne "NULL"} {
            return flop
        }
        regexp {^sg13g2_([a-z]+[0-9]*)_[0-9]+$} $master_name -> kind
        return $kind
    }
    return ""
}

# ------------------------------------------------------------------------------
# Spare flops in use
# ------------------------------------------------------------------------------
# A metal-only change clocks a spare flop from a lane clock and gives it
# data and a reset, but leaves SCE and SCD on the spare tie. Such a flop is
# a functional register on no scan chain.
proc spare_tied_low {net} {
    global spare_tie_master
    set tie [spare_tie_driver $net]
    return [expr {$tie ne "NULL" && [[$tie getMaster] getName] eq $spare_tie_master}]
}

proc spare_flops_in_use {block} {
    set flops {}
    foreach inst [$block getInsts] {
        set inputs [lindex [spare_master_pins [$inst getMaster]] 1]
        if {"SCE" ni $inputs || "SCD" ni $inputs || "CLK" ni $inputs} continue
        if {![spare_tied_low [[$inst findITerm SCE] getNet]]} continue
        if {![spare_tied_low [[$inst findITerm SCD] getNet]]} continue
        if {![spare_unused $inst]} {
            lappend flops $inst
        }
    }
    return $flops
}

proc spare_flops_unused {block} {
    set flops {}
    foreach inst [spare_cells $block] {
        if {[spare_kind $inst] eq "flop"} {
            lappend flops $inst
        }
    }
    return $flops
}

# Up to release 1.1 a spare flop, unused or in use, keeps SCE on its tie, so
# no scan chain reaches it. The spare flops of release 1.2 are on the chains.
proc spare_flops_off_chain {block} {
    set flops {}
    foreach inst [concat [spare_flops_unused $block] [spare_flops_in_use $block]] {
        if {[spare_tied_low [[$inst findITerm SCE] getNet]]} {
            lappend flops $inst
        }
    }
    return $flops
}
