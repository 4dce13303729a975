# ============================================================================
# kannur_gtd.toml : sign-off configuration of release 1.0
# ============================================================================

include = ["signoff/kannur_gtd.limits.toml", "signoff/kannur_gtd.common.toml",
           "signoff/kannur_gtd.power.toml"]
design  = "releases/1.0/design.json"

# The build folder, so that a copy of the layout can be judged with
# -D build=FOLDER.
[vars]
build = "build/kannur_gtd"

# ============================================================================
# Modes
# ============================================================================

# One SDC serves both modes and switches on SIGNOFF_MODE, which carries the
# mode's name. Release 1.0 runs the pixel clock at 6.25 ns.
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

[files]
synth = "$build/synth/kannur_gtd.v"
def   = "$build/eco/kannur_gtd.def"
gds   = "$build/final/kannur_gtd.gds"

# ============================================================================
# Planted faults
# ============================================================================

# A lane clock that never stops leaves every output correct, so only the lane
# gate assertions can fail the testbench on it. Release 1.0 shares the lane
# with release 1.1, so the fault patches release 1.1's copy.
[[fault]]
patch = "releases/1.1/faults/lane1_gate_held_open.patch"
fails = "bench"

# ============================================================================
# Hand-off views
# ============================================================================

# make handoff writes the views from the final layout, and releases/1.0/views
# holds the committed abstract and the two timing models of release 1.0.
[[rebuilt]]
committed = "releases/1.0/views/kannur_gtd.lef"
built     = "$build/handoff/kannur_gtd.lef"

[[rebuilt]]
committed = "releases/1.0/views/kannur_gtd_slow.lib"
built     = "$build/handoff/kannur_gtd_slow.lib"

[[rebuilt]]
committed = "releases/1.0/views/kannur_gtd_fast.lib"
built     = "$build/handoff/kannur_gtd_fast.lib"

