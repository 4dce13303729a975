# ============================================================================
# kannur_gtd_180.toml : sign-off configuration of release 1.3
# ============================================================================

include = ["signoff/kannur_gtd.limits.toml", "signoff/kannur_gtd.common.toml",
           "signoff/kannur_gtd.power.toml"]
name    = "kannur_gtd-180"
design  = "releases/1.3/design.json"

# The build folder, so that a copy of the layout can be judged with
# -D build=FOLDER.
[vars]
build = "build/kannur_gtd_180"

# ============================================================================
# Modes
# ============================================================================

# One SDC serves both modes and switches on SIGNOFF_MODE, which carries the
# mode's name. Release 1.3 times the pixel clock at 5.556 ns (180 MHz), while
# the bench keeps its 6.25 ns clock.
[[mode]]
name = "func"
sdc  = ["constraints/kannur_gtd.sdc"]
vars = { PIX_PERIOD_NS = "5.556" }

[[mode]]
name = "shift"
sdc  = ["constraints/kannur_gtd.sdc"]
vars = { PIX_PERIOD_NS = "5.556" }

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
# Period and power
# ============================================================================

[[goal]]
figure = "period_ns"
max    = 5.556

# Release 1.2 drew 194.2 mW at 160 MHz. Scaled to 180 MHz that is 218.5 mW,
# and 5% more allows for the sizing of the faster grade.
[[goal]]
figure = "power_mw"
max    = 229.0

# The workload run's pixel clock is given at 5.556 ns ahead of the bench's
# own period, which the command appends, and the bench takes the first.
[power]
workload = "test=workload +period_ns=5.556"

# ============================================================================
# Hand-off views
# ============================================================================

# make handoff writes the views from the final layout, and releases/1.3/views
# holds the committed abstract and the two timing models of release 1.3.
[[rebuilt]]
committed = "releases/1.3/views/kannur_gtd.lef"
built     = "$build/handoff/kannur_gtd.lef"

[[rebuilt]]
committed = "releases/1.3/views/kannur_gtd_slow.lib"
built     = "$build/handoff/kannur_gtd_slow.lib"

[[rebuilt]]
committed = "releases/1.3/views/kannur_gtd_fast.lib"
built     = "$build/handoff/kannur_gtd_fast.lib"
