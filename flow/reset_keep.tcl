# ------------------------------------------------------------------------------
# reset_keep.tcl : reset trees kept from repair after a DEF read
# ------------------------------------------------------------------------------
# The clock tree stage reads the placed layout from DEF, which keeps no
# dont-touch mark, so from release 1.2 on it sources this file right after
# read_def. The later stages read its database, which keeps the marks. The
# trees are found from the synchronizers, as report_reset.tcl finds them:
# every buffer, inverter and test-mode select between a synchronizer and its
# reset pins, with their output nets.

source [file join [file dirname [info script]] reset_tree.tcl]

proc keep_reset_tree {block port} {
    global reset_muxes
    set last [reset_synchronizer $block $port]
    set cells {}
    set nets {}
    set queue [list [reset_output $last]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {([reset_is_buffer $inst] && [reset_reaches_pins $inst]) ||
                ([[$inst getMaster] getName] in $reset_muxes && [[$iterm getMTerm] getName] eq "A0")} {
                lappend cells [$inst getName]
                lappend nets [[reset_output $inst] getName]
                lappend queue [reset_output $inst]
            }
        }
    }
    set_dont_touch [get_cells $cells]
    set_dont_touch [get_nets $nets]
    return [llength $cells]
}

if {$low_power} {
    set block [ord::get_db_block]
    foreach port {pix_rst_n cfg_rst_n} {
        puts "reset_keep: $port tree of [keep_reset_tree $block $port] cells kept from repair"
    }
}
