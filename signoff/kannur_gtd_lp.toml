# ============================================================================
# kannur_gtd_lp.toml : sign-off configuration of release 1.2
# ============================================================================

include = ["signoff/kannur_gtd.limits.toml", "signoff/kannur_gtd.common.toml",
           "signoff/kannur_gtd.power.toml"]
name    = "kannur_gtd-lp"
design  = "releases/1.2/design.json"

# The build folder, so that a copy of the layout can be judged with
# -D build=FOLDER.
[vars]
build = "build/kannur_gtd_lp"

# ============================================================================
# Modes
# ============================================================================

# One SDC serves both modes and switches on SIGNOFF_MODE, which carries the
# mode's name. Release 1.2 runs the pixel clock at 6.25 ns.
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
# gate assertions can fail the testbench on it.
[[fault]]
patch = "tests/faults/lane1_gate_held_open.patch"
fails = "bench"

# The red channel's gain gate takes its enable one stage early, so the gate is
# closed at the edge where the gain copy must load the tile's gain.
[[fault]]
patch = "tests/faults/gain_gate_closed_early.patch"
fails = "bench"

# ============================================================================
# Power
# ============================================================================

# Release 1.1 drew 206.9 mW in the same workload run, so 196 mW is 5% below it.
[[goal]]
figure = "power_mw"
max    = 196.0

# ============================================================================
# Hand-off views
# ============================================================================

# make handoff writes the views from the final layout, and views/ holds the
# committed abstract and the two timing models of release 1.2.
[[rebuilt]]
committed = "releases/1.2/views/kannur_gtd.lef"
built     = "$build/handoff/kannur_gtd.lef"

[[rebuilt]]
committed = "releases/1.2/views/kannur_gtd_slow.lib"
built     = "$build/handoff/kannur_gtd_slow.lib"

[[rebuilt]]
committed = "releases/1.2/views/kannur_gtd_fast.lib"
built     = "$build/handoff/kannur_gtd_fast.lib"
