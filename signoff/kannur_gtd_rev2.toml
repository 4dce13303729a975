# ============================================================================
# kannur_gtd_rev2.toml : sign-off configuration of release 1.1
# ============================================================================
# Revision 2 is release 1.0's routed layout changed in the metal and via
# layers alone, so this variant judges that layout against its start.

include = ["signoff/kannur_gtd.limits.toml", "signoff/kannur_gtd.common.toml",
           "signoff/kannur_gtd.power.toml"]
name    = "kannur_gtd-rev2"
design  = "releases/1.1/design.json"

# The build folders of the changed layout and of its start, so that copies
# can be judged with -D build=FOLDER -D start=FOLDER.
[vars]
build = "build/kannur_gtd_rev2"
start = "build/kannur_gtd"

# ============================================================================
# Modes
# ============================================================================

# One SDC serves both modes and switches on SIGNOFF_MODE, which carries the
# mode's name. Release 1.1 runs the pixel clock at 6.25 ns.
[[mode]]
name = "func"
sdc  = ["constraints/kannur_gtd.sdc"]
vars = { PIX_PERIOD_NS = "6.25" }

[[mode]]
name = "shift"
sdc  = ["constraints/kannur_gtd.sdc"]
vars = { PIX_PERIOD_NS = "6.25" }

# ============================================================================
# Views
# ============================================================================

# The synthesized netlist is that of the revision 2 RTL, so the equivalence
# checks compare the changed layout with the changed function.
[files]
synth = "$build/synth/kannur_gtd.v"
def   = "$build/eco/kannur_gtd.def"
gds   = "$build/final/kannur_gtd.gds"

# ============================================================================
# Planted faults
# ============================================================================

# A lane clock that never stops leaves every output correct, so only the lane
# gate assertions can fail the testbench on it. The patch names release 1.1's
# own copy of the lane.
[[fault]]
patch = "releases/1.1/faults/lane1_gate_held_open.patch"
fails = "bench"

# ============================================================================
# Frozen layout
# ============================================================================

# The start is release 1.0's final layout, rebuilt from this repository.
# The change draws on Metal1 to Metal5 and their vias, and the supply layers
# above them stay as they were. Netlist and logic are left out of keep,
# because the change of function rewires spare cells into the logic. The
# clock tree is left out, because the change clocks spare flops from the
# lane clocks' leaf nets, which adds sinks to the tree.
[frozen]
start  = "$start/eco/kannur_gtd.def"
keep   = ["ports", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "metal-only functional change with spare cells: clipped channels always set their mask bit, and the ID register reads function revision 2"

# ============================================================================
# Hand-off views
# ============================================================================

# make handoff writes the views from the final layout, and releases/1.1/views
# holds the committed abstract and the two timing models of release 1.1.
[[rebuilt]]
committed = "releases/1.1/views/kannur_gtd.lef"
built     = "$build/handoff/kannur_gtd.lef"

[[rebuilt]]
committed = "releases/1.1/views/kannur_gtd_slow.lib"
built     = "$build/handoff/kannur_gtd_slow.lib"

[[rebuilt]]
committed = "releases/1.1/views/kannur_gtd_fast.lib"
built     = "$build/handoff/kannur_gtd_fast.lib"
