# ============================================================================
# kannur_gtd_sp.toml : sign-off configuration of the single-port derivative
# ============================================================================

include = ["signoff/kannur_gtd_sp.limits.toml", "signoff/kannur_gtd.common.toml",
           "signoff/kannur_gtd_sp.power.toml"]
name    = "kannur_gtd_sp"
design  = "blocks/kannur_gtd_sp/design.json"

# The build folder, so that a copy of the layout can be judged with
# -D build=FOLDER.
[vars]
build = "build/kannur_gtd_sp"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ============================================================================
# Modes
# ============================================================================

# One SDC serves every block and both modes, and switches on SIGNOFF_MODE.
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
synth = "$build/synth/kannur_gtd_sp.v"
def   = "$build/eco/kannur_gtd_sp.def"
gds   = "$build/final/kannur_gtd_sp.gds"

# ============================================================================
# Extra bench
# ============================================================================

# The single-port set against the reference model. row_turns has random
# texture up to both row ends, with 0, 1 and 2 idle cycles before every kind
# of slot turn: the words of a row turn, which the locked row-gap run forces
# to full scale. row_errors brings column-0 beats into a live row by stream
# errors, which the row store takes as slot starts.
[[extra_bench]]
top      = "kannur_gtd_sp_turns_tb"
files    = ["tb/kannur_gtd_sp_turns_tb.sv"]
plusargs = ["+test=row_turns", "+test=row_errors"]

# ============================================================================
# Planted faults
# ============================================================================

# A lane clock that never stops leaves every output correct, so only the lane
# gate assertions can fail the testbench on it.
[[fault]]
patch = "tests/faults/sp_lane1_gate_held_open.patch"
fails = "bench"

# The red channel's gain gate takes its enable one stage early, so the gate is
# closed at the edge where the gain copy must load the tile's gain.
[[fault]]
patch = "tests/faults/gain_gate_closed_early.patch"
fails = "bench"

# A channel at full scale sets its mask bit inside its band, as revision 2
# did: full_scale_band and the clipped directed cases see it.
[[fault]]
patch = "tests/faults/full_scale_sets_mask.patch"
fails = "bench"

# The previous-golden banks are read at every lane clock edge: only the row
# store's access assertions see it.
[[fault]]
patch = "tests/faults/sp_golden_read_follows_beat.patch"
fails = "bench"

# A row-turn fault that the locked row-gap run passes, since it forces the
# words of a turn to full scale: the extra bench fails on it.
[[fault]]
name    = "row_turn_word"
build   = "patch -p1 < tests/faults/sp_row_turn.patch"
command = "make sp-turns-sim SP_TURNS_TESTS=row_turns"
says    = "row_turns FAIL"

# A second column-0 beat in the next cycle turns the aligned rotation again:
# the stream errors of row_errors make its above-bank read meet a write.
[[fault]]
name    = "second_start_rotates"
build   = "patch -p1 < tests/faults/sp_second_start_rotates.patch"
command = "make sp-turns-sim SP_TURNS_TESTS=row_errors"
says    = "row_errors FAIL"

# The generated bench edited by hand: its check finds the difference.
[[fault]]
name    = "bench_edited"
build   = "sed -i 's/localparam int  LATENCY     = 16;/localparam int  LATENCY     = 17;/' tb/kannur_gtd_sp_tb.sv"
command = "make check-sp-bench"
says    = "differs from a fresh generation"

# ============================================================================
# Outline
# ============================================================================

# The outline follows from the arrangement of the banks (specification,
# section "Derivative kannur_gtd_sp"): 2,226.4 x 1,391.5 um, 3,098,036 um2.
[[goal]]
figure = "die_area_um2"
min    = 3097536.0
max    = 3098536.0

# ============================================================================
# Hand-off views
# ============================================================================

# make handoff writes the views from the final layout, and
# blocks/kannur_gtd_sp/views holds the committed abstract and the two timing
# models.
[[rebuilt]]
committed = "blocks/kannur_gtd_sp/views/kannur_gtd_sp.lef"
built     = "$build/handoff/kannur_gtd_sp.lef"

[[rebuilt]]
committed = "blocks/kannur_gtd_sp/views/kannur_gtd_sp_slow.lib"
built     = "$build/handoff/kannur_gtd_sp_slow.lib"

[[rebuilt]]
committed = "blocks/kannur_gtd_sp/views/kannur_gtd_sp_fast.lib"
built     = "$build/handoff/kannur_gtd_sp_fast.lib"
