# ============================================================================
# kannur_gtd.toml : sign-off configuration of release 1.0
# ============================================================================

include = "signoff/kannur_gtd.limits.toml"
design  = "releases/1.0/design.json"

# The build folder, so that a copy of the layout can be judged with
# -D build=FOLDER.
[vars]
build = "build/kannur_gtd"

# A whole run on this die takes about an hour, beyond the default time-outs.
patience = 2

# ============================================================================
# Views
# ============================================================================

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[files]
synth = "$build/synth/kannur_gtd.v"
def   = "$build/eco/kannur_gtd.def"
gds   = "$build/final/kannur_gtd.gds"

# ============================================================================
# Hand-off views
# ============================================================================

# make handoff writes the views from the final layout, and views/ holds the
# committed copies of the abstract and the two timing models.
[[rebuilt]]
committed = "views/kannur_gtd.lef"
built     = "$build/handoff/kannur_gtd.lef"

[[rebuilt]]
committed = "views/kannur_gtd_slow.lib"
built     = "$build/handoff/kannur_gtd_slow.lib"

[[rebuilt]]
committed = "views/kannur_gtd_fast.lib"
built     = "$build/handoff/kannur_gtd_fast.lib"

# ============================================================================
# Port budgets of the scan ports in mode func
# ============================================================================

# The specification gives the scan ports a budget only in mode shift. In mode
# func they still reach the first flop of each chain and the held output
# gates, so the SDC gives them the stream budgets, and this entry states them.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.8]

# ============================================================================
# Scan
# ============================================================================

# The layout flow swaps every flop for its scan twin after the floorplan and
# stitches the eight chains after global placement, so the synthesized
# netlist has neither.
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted by the layout flow; functional mode holds scan_en and test_mode low"

# ============================================================================
# Structure
# ============================================================================

# The widest register field is 24 bits (TOL_x, slope in 23:16 and base in
# 9:0), so bits 15:12 and 31:24 of the write data reach no register.
[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]",
          "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]",
          "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no register field uses write-data bits 15:12 or 31:24"

# ============================================================================
# Planted faults
# ============================================================================

# A lane clock that never stops leaves every output correct, so only the lane
# gate assertions can fail the testbench on it.
[[fault]]
patch = "tests/faults/lane1_gate_held_open.patch"
fails = "bench"

# ============================================================================
# Modes
# ============================================================================

# One SDC serves both modes and switches on SIGNOFF_MODE, which carries the
# mode's name.
[[mode]]
name = "func"
sdc  = ["constraints/kannur_gtd.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kannur_gtd.sdc"]

# ============================================================================
# Clock-domain crossings
# ============================================================================

# In test mode the reset pins bypass the synchronizers, so the tester owns
# the release of every reset.
[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["pix_rst_n", "cfg_rst_n"]
reason = "test mode drives the flop resets straight from the pins"

[[crossing]]
scheme = "reset"
from   = ["pix_rst_n", "cfg_rst_n"]
reason = "asserted asynchronously, released through a two-flop reset synchronizer in each domain"

# Settings transfer, register port to pixel domain
[[crossing]]
scheme = "qualified"
from   = ["*transfer_data*"]
reason = "transfer register, held stable from before the commit request rises until the next commit"

# Status transfer, pixel domain to register port
[[crossing]]
scheme = "qualified"
from   = ["*status_errors*", "*status_tiles*", "*status_tag*"]
reason = "send register, held stable while the status request is high"

# Handshake levels and the pixel reset flag
[[crossing]]
scheme = "synchroniser"
from   = ["*commit_req", "*commit_ack", "*status_req", "*status_ack", "*pixel_running"]
reason = "four-phase handshake levels and the pixel domain's reset state, each through two flops"

# ============================================================================
# Layout
# ============================================================================

# The kit's extra DRC rules run for over an hour on a die of this size, so
# they are left out as at a release.
[decks]
extra_rules = false

# ============================================================================
# Power
# ============================================================================

# The chip feeds the block where its TopMetal2 straps cross the block's
# TopMetal1 straps, not along their whole length.
[power]
# Generated by flow/power_sources.py from the routed DEF: TopMetal2 straps of
# each net every 200 um, the nets 100 um apart.
sources.VDD = [
    ["TopMetal1", 48.51, 72.68], ["TopMetal1", 48.51, 272.68], ["TopMetal1", 48.51, 472.68], ["TopMetal1", 48.51, 672.68],
    ["TopMetal1", 48.51, 872.68], ["TopMetal1", 48.51, 1072.68], ["TopMetal1", 48.51, 1272.68], ["TopMetal1", 86.31, 72.68],
    ["TopMetal1", 86.31, 272.68], ["TopMetal1", 86.31, 472.68], ["TopMetal1", 86.31, 672.68], ["TopMetal1", 86.31, 872.68],
    ["TopMetal1", 86.31, 1072.68], ["TopMetal1", 86.31, 1272.68], ["TopMetal1", 124.11, 72.68], ["TopMetal1", 124.11, 272.68],
    ["TopMetal1", 124.11, 472.68], ["TopMetal1", 124.11, 672.68], ["TopMetal1", 124.11, 872.68], ["TopMetal1", 124.11, 1072.68],
    ["TopMetal1", 124.11, 1272.68], ["TopMetal1", 161.91, 72.68], ["TopMetal1", 161.91, 272.68], ["TopMetal1", 161.91, 472.68],
    ["TopMetal1", 161.91, 672.68], ["TopMetal1", 161.91, 872.68], ["TopMetal1", 161.91, 1072.68], ["TopMetal1", 161.91, 1272.68],
    ["TopMetal1", 199.71, 72.68], ["TopMetal1", 199.71, 272.68], ["TopMetal1", 199.71, 472.68], ["TopMetal1", 199.71, 672.68],
    ["TopMetal1", 199.71, 872.68], ["TopMetal1", 199.71, 1072.68], ["TopMetal1", 199.71, 1272.68], ["TopMetal1", 237.51, 72.68],
    ["TopMetal1", 237.51, 272.68], ["TopMetal1", 237.51, 472.68], ["TopMetal1", 237.51, 672.68], ["TopMetal1", 237.51, 872.68],
    ["TopMetal1", 237.51, 1072.68], ["TopMetal1", 237.51, 1272.68], ["TopMetal1", 275.31, 72.68], ["TopMetal1", 275.31, 272.68],
    ["TopMetal1", 275.31, 472.68], ["TopMetal1", 275.31, 672.68], ["TopMetal1", 275.31, 872.68], ["TopMetal1", 275.31, 1072.68],
    ["TopMetal1", 275.31, 1272.68], ["TopMetal1", 313.11, 72.68], ["TopMetal1", 313.11, 272.68], ["TopMetal1", 313.11, 472.68],
    ["TopMetal1", 313.11, 672.68], ["TopMetal1", 313.11, 872.68], ["TopMetal1", 313.11, 1072.68], ["TopMetal1", 313.11, 1272.68],
    ["TopMetal1", 350.91, 72.68], ["TopMetal1", 350.91, 272.68], ["TopMetal1", 350.91, 472.68], ["TopMetal1", 350.91, 672.68],
    ["TopMetal1", 350.91, 872.68], ["TopMetal1", 350.91, 1072.68], ["TopMetal1", 350.91, 1272.68], ["TopMetal1", 388.71, 72.68],
    ["TopMetal1", 388.71, 272.68], ["TopMetal1", 388.71, 472.68], ["TopMetal1", 388.71, 672.68], ["TopMetal1", 388.71, 872.68],
    ["TopMetal1", 388.71, 1072.68], ["TopMetal1", 388.71, 1272.68], ["TopMetal1", 426.51, 72.68], ["TopMetal1", 426.51, 272.68],
    ["TopMetal1", 426.51, 472.68], ["TopMetal1", 426.51, 672.68], ["TopMetal1", 426.51, 872.68], ["TopMetal1", 426.51, 1072.68],
    ["TopMetal1", 426.51, 1272.68], ["TopMetal1", 464.31, 72.68], ["TopMetal1", 464.31, 272.68], ["TopMetal1", 464.31, 472.68],
    ["TopMetal1", 464.31, 672.68], ["TopMetal1", 464.31, 872.68], ["TopMetal1", 464.31, 1072.68], ["TopMetal1", 464.31, 1272.68],
    ["TopMetal1", 502.11, 72.68], ["TopMetal1", 502.11, 272.68], ["TopMetal1", 502.11, 472.68], ["TopMetal1", 502.11, 672.68],
    ["TopMetal1", 502.11, 872.68], ["TopMetal1", 502.11, 1072.68], ["TopMetal1", 502.11, 1272.68], ["TopMetal1", 539.91, 72.68],
    ["TopMetal1", 539.91, 272.68], ["TopMetal1", 539.91, 472.68], ["TopMetal1", 539.91, 672.68], ["TopMetal1", 539.91, 872.68],
    ["TopMetal1", 539.91, 1072.68], ["TopMetal1", 539.91, 1272.68], ["TopMetal1", 577.71, 72.68], ["TopMetal1", 577.71, 272.68],
    ["TopMetal1", 577.71, 472.68], ["TopMetal1", 577.71, 672.68], ["TopMetal1", 577.71, 872.68], ["TopMetal1", 577.71, 1072.68],
    ["TopMetal1", 577.71, 1272.68], ["TopMetal1", 587.60, 72.68], ["TopMetal1", 587.60, 272.68], ["TopMetal1", 587.60, 472.68],
    ["TopMetal1", 587.60, 672.68], ["TopMetal1", 615.51, 72.68], ["TopMetal1", 615.51, 272.68], ["TopMetal1", 615.51, 472.68],
    ["TopMetal1", 615.51, 672.68], ["TopMetal1", 615.51, 872.68], ["TopMetal1", 615.51, 1072.68], ["TopMetal1", 615.51, 1272.68],
    ["TopMetal1", 653.31, 72.68], ["TopMetal1", 653.31, 272.68], ["TopMetal1", 653.31, 472.68], ["TopMetal1", 653.31, 672.68],
    ["TopMetal1", 653.31, 872.68], ["TopMetal1", 653.31, 1072.68], ["TopMetal1", 653.31, 1272.68], ["TopMetal1", 691.11, 72.68],
    ["TopMetal1", 691.11, 272.68], ["TopMetal1", 691.11, 472.68], ["TopMetal1", 691.11, 672.68], ["TopMetal1", 691.11, 872.68],
    ["TopMetal1", 691.11, 1072.68], ["TopMetal1", 691.11, 1272.68], ["TopMetal1", 728.91, 72.68], ["TopMetal1", 728.91, 272.68],
    ["TopMetal1", 728.91, 472.68], ["TopMetal1", 728.91, 672.68], ["TopMetal1", 728.91, 872.68], ["TopMetal1", 728.91, 1072.68],
    ["TopMetal1", 728.91, 1272.68], ["TopMetal1", 766.71, 72.68], ["TopMetal1", 766.71, 272.68], ["TopMetal1", 766.71, 472.68],
    ["TopMetal1", 766.71, 672.68], ["TopMetal1", 766.71, 872.68], ["TopMetal1", 766.71, 1072.68], ["TopMetal1", 766.71, 1272.68],
    ["TopMetal1", 804.51, 72.68], ["TopMetal1", 804.51, 272.68], ["TopMetal1", 804.51, 472.68], ["TopMetal1", 804.51, 672.68],
    ["TopMetal1", 804.51, 872.68], ["TopMetal1", 804.51, 1072.68], ["TopMetal1", 804.51, 1272.68], ["TopMetal1", 842.31, 72.68],
    ["TopMetal1", 842.31, 272.68], ["TopMetal1", 842.31, 472.68], ["TopMetal1", 842.31, 672.68], ["TopMetal1", 842.31, 872.68],
    ["TopMetal1", 842.31, 1072.68], ["TopMetal1", 842.31, 1272.68], ["TopMetal1", 880.11, 72.68], ["TopMetal1", 880.11, 272.68],
    ["TopMetal1", 880.11, 472.68], ["TopMetal1", 880.11, 672.68], ["TopMetal1", 880.11, 872.68], ["TopMetal1", 880.11, 1072.68],
    ["TopMetal1", 880.11, 1272.68], ["TopMetal1", 917.91, 72.68], ["TopMetal1", 917.91, 272.68], ["TopMetal1", 917.91, 472.68],
    ["TopMetal1", 917.91, 672.68], ["TopMetal1", 917.91, 872.68], ["TopMetal1", 917.91, 1072.68], ["TopMetal1", 917.91, 1272.68],
    ["TopMetal1", 955.71, 72.68], ["TopMetal1", 955.71, 272.68], ["TopMetal1", 955.71, 472.68], ["TopMetal1", 955.71, 672.68],
    ["TopMetal1", 955.71, 872.68], ["TopMetal1", 955.71, 1072.68], ["TopMetal1", 955.71, 1272.68], ["TopMetal1", 993.51, 72.68],
    ["TopMetal1", 993.51, 272.68], ["TopMetal1", 993.51, 472.68], ["TopMetal1", 993.51, 672.68], ["TopMetal1", 993.51, 872.68],
    ["TopMetal1", 993.51, 1072.68], ["TopMetal1", 993.51, 1272.68], ["TopMetal1", 1031.31, 72.68], ["TopMetal1", 1031.31, 272.68],
    ["TopMetal1", 1031.31, 472.68], ["TopMetal1", 1031.31, 672.68], ["TopMetal1", 1031.31, 872.68], ["TopMetal1", 1031.31, 1072.68],
    ["TopMetal1", 1031.31, 1272.68], ["TopMetal1", 1069.11, 72.68], ["TopMetal1", 1069.11, 272.68], ["TopMetal1", 1069.11, 472.68],
    ["TopMetal1", 1069.11, 672.68], ["TopMetal1", 1069.11, 872.68], ["TopMetal1", 1069.11, 1072.68], ["TopMetal1", 1069.11, 1272.68],
    ["TopMetal1", 1106.91, 72.68], ["TopMetal1", 1106.91, 272.68], ["TopMetal1", 1106.91, 472.68], ["TopMetal1", 1106.91, 672.68],
    ["TopMetal1", 1106.91, 872.68], ["TopMetal1", 1106.91, 1072.68], ["TopMetal1", 1106.91, 1272.68], ["TopMetal1", 1144.71, 72.68],
    ["TopMetal1", 1144.71, 272.68], ["TopMetal1", 1144.71, 472.68], ["TopMetal1", 1144.71, 672.68], ["TopMetal1", 1144.71, 872.68],
    ["TopMetal1", 1144.71, 1072.68], ["TopMetal1", 1144.71, 1272.68], ["TopMetal1", 1182.51, 72.68], ["TopMetal1", 1182.51, 272.68],
    ["TopMetal1", 1182.51, 472.68], ["TopMetal1", 1182.51, 672.68], ["TopMetal1", 1182.51, 872.68], ["TopMetal1", 1182.51, 1072.68],
    ["TopMetal1", 1182.51, 1272.68], ["TopMetal1", 1220.31, 72.68], ["TopMetal1", 1220.31, 272.68], ["TopMetal1", 1220.31, 472.68],
    ["TopMetal1", 1220.31, 672.68], ["TopMetal1", 1220.31, 872.68], ["TopMetal1", 1220.31, 1072.68], ["TopMetal1", 1220.31, 1272.68],
    ["TopMetal1", 1258.11, 72.68], ["TopMetal1", 1258.11, 272.68], ["TopMetal1", 1258.11, 472.68], ["TopMetal1", 1258.11, 672.68],
    ["TopMetal1", 1258.11, 872.68], ["TopMetal1", 1258.11, 1072.68], ["TopMetal1", 1258.11, 1272.68], ["TopMetal1", 1295.91, 72.68],
    ["TopMetal1", 1295.91, 272.68], ["TopMetal1", 1295.91, 472.68], ["TopMetal1", 1295.91, 672.68], ["TopMetal1", 1295.91, 872.68],
    ["TopMetal1", 1295.91, 1072.68], ["TopMetal1", 1295.91, 1272.68], ["TopMetal1", 1333.71, 72.68], ["TopMetal1", 1333.71, 272.68],
    ["TopMetal1", 1333.71, 472.68], ["TopMetal1", 1333.71, 672.68], ["TopMetal1", 1333.71, 872.68], ["TopMetal1", 1333.71, 1072.68],
    ["TopMetal1", 1333.71, 1272.68], ["TopMetal1", 1371.51, 72.68], ["TopMetal1", 1371.51, 272.68], ["TopMetal1", 1371.51, 472.68],
    ["TopMetal1", 1371.51, 672.68], ["TopMetal1", 1371.51, 872.68], ["TopMetal1", 1371.51, 1072.68], ["TopMetal1", 1371.51, 1272.68],
    ["TopMetal1", 1409.31, 72.68], ["TopMetal1", 1409.31, 272.68], ["TopMetal1", 1409.31, 472.68], ["TopMetal1", 1409.31, 672.68],
    ["TopMetal1", 1409.31, 872.68], ["TopMetal1", 1409.31, 1072.68], ["TopMetal1", 1409.31, 1272.68], ["TopMetal1", 1447.11, 72.68],
    ["TopMetal1", 1447.11, 272.68], ["TopMetal1", 1447.11, 472.68], ["TopMetal1", 1447.11, 672.68], ["TopMetal1", 1447.11, 872.68],
    ["TopMetal1", 1447.11, 1072.68], ["TopMetal1", 1447.11, 1272.68], ["TopMetal1", 1484.91, 72.68], ["TopMetal1", 1484.91, 272.68],
    ["TopMetal1", 1484.91, 472.68], ["TopMetal1", 1484.91, 672.68], ["TopMetal1", 1484.91, 872.68], ["TopMetal1", 1484.91, 1072.68],
    ["TopMetal1", 1484.91, 1272.68], ["TopMetal1", 1522.71, 72.68], ["TopMetal1", 1522.71, 272.68], ["TopMetal1", 1522.71, 472.68],
    ["TopMetal1", 1522.71, 672.68], ["TopMetal1", 1522.71, 872.68], ["TopMetal1", 1522.71, 1072.68], ["TopMetal1", 1522.71, 1272.68],
    ["TopMetal1", 1560.51, 72.68], ["TopMetal1", 1560.51, 272.68], ["TopMetal1", 1560.51, 472.68], ["TopMetal1", 1560.51, 672.68],
    ["TopMetal1", 1560.51, 872.68], ["TopMetal1", 1560.51, 1072.68], ["TopMetal1", 1560.51, 1272.68], ["TopMetal1", 1598.31, 72.68],
    ["TopMetal1", 1598.31, 272.68], ["TopMetal1", 1598.31, 472.68], ["TopMetal1", 1598.31, 672.68], ["TopMetal1", 1598.31, 872.68],
    ["TopMetal1", 1598.31, 1072.68], ["TopMetal1", 1598.31, 1272.68], ["TopMetal1", 1636.11, 72.68], ["TopMetal1", 1636.11, 272.68],
    ["TopMetal1", 1636.11, 472.68], ["TopMetal1", 1636.11, 672.68], ["TopMetal1", 1636.11, 872.68], ["TopMetal1", 1636.11, 1072.68],
    ["TopMetal1", 1636.11, 1272.68], ["TopMetal1", 1673.91, 72.68], ["TopMetal1", 1673.91, 272.68], ["TopMetal1", 1673.91, 472.68],
    ["TopMetal1", 1673.91, 672.68], ["TopMetal1", 1673.91, 872.68], ["TopMetal1", 1673.91, 1072.68], ["TopMetal1", 1673.91, 1272.68],
    ["TopMetal1", 1711.71, 72.68], ["TopMetal1", 1711.71, 272.68], ["TopMetal1", 1711.71, 472.68], ["TopMetal1", 1711.71, 672.68],
    ["TopMetal1", 1711.71, 872.68], ["TopMetal1", 1711.71, 1072.68], ["TopMetal1", 1711.71, 1272.68], ["TopMetal1", 1749.51, 72.68],
    ["TopMetal1", 1749.51, 272.68], ["TopMetal1", 1749.51, 472.68], ["TopMetal1", 1749.51, 672.68], ["TopMetal1", 1749.51, 872.68],
    ["TopMetal1", 1749.51, 1072.68], ["TopMetal1", 1749.51, 1272.68], ["TopMetal1", 1787.31, 72.68], ["TopMetal1", 1787.31, 272.68],
    ["TopMetal1", 1787.31, 472.68], ["TopMetal1", 1787.31, 672.68], ["TopMetal1", 1787.31, 872.68], ["TopMetal1", 1787.31, 1072.68],
    ["TopMetal1", 1787.31, 1272.68], ["TopMetal1", 1825.11, 72.68], ["TopMetal1", 1825.11, 272.68], ["TopMetal1", 1825.11, 472.68],
    ["TopMetal1", 1825.11, 672.68], ["TopMetal1", 1825.11, 872.68], ["TopMetal1", 1825.11, 1072.68], ["TopMetal1", 1825.11, 1272.68],
    ["TopMetal1", 1862.91, 72.68], ["TopMetal1", 1862.91, 272.68], ["TopMetal1", 1862.91, 472.68], ["TopMetal1", 1862.91, 672.68],
    ["TopMetal1", 1862.91, 872.68], ["TopMetal1", 1862.91, 1072.68], ["TopMetal1", 1862.91, 1272.68], ["TopMetal1", 1900.71, 72.68],
    ["TopMetal1", 1900.71, 272.68], ["TopMetal1", 1900.71, 472.68], ["TopMetal1", 1900.71, 672.68], ["TopMetal1", 1900.71, 872.68],
    ["TopMetal1", 1900.71, 1072.68], ["TopMetal1", 1900.71, 1272.68], ["TopMetal1", 1938.51, 72.68], ["TopMetal1", 1938.51, 272.68],
    ["TopMetal1", 1938.51, 472.68], ["TopMetal1", 1938.51, 672.68], ["TopMetal1", 1938.51, 872.68], ["TopMetal1", 1938.51, 1072.68],
    ["TopMetal1", 1938.51, 1272.68], ["TopMetal1", 1976.31, 72.68], ["TopMetal1", 1976.31, 272.68], ["TopMetal1", 1976.31, 472.68],
    ["TopMetal1", 1976.31, 672.68], ["TopMetal1", 1976.31, 872.68], ["TopMetal1", 1976.31, 1072.68], ["TopMetal1", 1976.31, 1272.68],
    ["TopMetal1", 2014.11, 72.68], ["TopMetal1", 2014.11, 272.68], ["TopMetal1", 2014.11, 472.68], ["TopMetal1", 2014.11, 672.68],
    ["TopMetal1", 2014.11, 872.68], ["TopMetal1", 2014.11, 1072.68], ["TopMetal1", 2014.11, 1272.68], ["TopMetal1", 2051.91, 72.68],
    ["TopMetal1", 2051.91, 272.68], ["TopMetal1", 2051.91, 472.68], ["TopMetal1", 2051.91, 672.68], ["TopMetal1", 2051.91, 872.68],
    ["TopMetal1", 2051.91, 1072.68], ["TopMetal1", 2051.91, 1272.68], ["TopMetal1", 2089.71, 72.68], ["TopMetal1", 2089.71, 272.68],
    ["TopMetal1", 2089.71, 472.68], ["TopMetal1", 2089.71, 672.68], ["TopMetal1", 2089.71, 872.68], ["TopMetal1", 2089.71, 1072.68],
    ["TopMetal1", 2089.71, 1272.68], ["TopMetal1", 2127.51, 72.68], ["TopMetal1", 2127.51, 272.68], ["TopMetal1", 2127.51, 472.68],
    ["TopMetal1", 2127.51, 672.68], ["TopMetal1", 2127.51, 872.68], ["TopMetal1", 2127.51, 1072.68], ["TopMetal1", 2127.51, 1272.68],
    ["TopMetal1", 2165.31, 72.68], ["TopMetal1", 2165.31, 272.68], ["TopMetal1", 2165.31, 472.68], ["TopMetal1", 2165.31, 672.68],
    ["TopMetal1", 2165.31, 872.68], ["TopMetal1", 2165.31, 1072.68], ["TopMetal1", 2165.31, 1272.68], ["TopMetal1", 2203.11, 72.68],
    ["TopMetal1", 2203.11, 272.68], ["TopMetal1", 2203.11, 472.68], ["TopMetal1", 2203.11, 672.68], ["TopMetal1", 2203.11, 872.68],
    ["TopMetal1", 2203.11, 1072.68], ["TopMetal1", 2203.11, 1272.68], ["TopMetal1", 2240.91, 72.68], ["TopMetal1", 2240.91, 272.68],
    ["TopMetal1", 2240.91, 472.68], ["TopMetal1", 2240.91, 672.68], ["TopMetal1", 2240.91, 872.68], ["TopMetal1", 2240.91, 1072.68],
    ["TopMetal1", 2240.91, 1272.68], ["TopMetal1", 2278.71, 72.68], ["TopMetal1", 2278.71, 272.68], ["TopMetal1", 2278.71, 472.68],
    ["TopMetal1", 2278.71, 672.68], ["TopMetal1", 2278.71, 872.68], ["TopMetal1", 2278.71, 1072.68], ["TopMetal1", 2278.71, 1272.68],
    ["TopMetal1", 2316.51, 72.68], ["TopMetal1", 2316.51, 272.68], ["TopMetal1", 2316.51, 472.68], ["TopMetal1", 2316.51, 672.68],
    ["TopMetal1", 2316.51, 872.68], ["TopMetal1", 2316.51, 1072.68], ["TopMetal1", 2316.51, 1272.68], ["TopMetal1", 2354.31, 72.68],
    ["TopMetal1", 2354.31, 272.68], ["TopMetal1", 2354.31, 472.68], ["TopMetal1", 2354.31, 672.68], ["TopMetal1", 2354.31, 872.68],
    ["TopMetal1", 2354.31, 1072.68], ["TopMetal1", 2354.31, 1272.68],
]
sources.VSS = [
    ["TopMetal1", 29.61, 172.68], ["TopMetal1", 29.61, 372.68], ["TopMetal1", 29.61, 572.68], ["TopMetal1", 29.61, 772.68],
    ["TopMetal1", 29.61, 972.68], ["TopMetal1", 29.61, 1172.68], ["TopMetal1", 29.61, 1372.68], ["TopMetal1", 67.41, 172.68],
    ["TopMetal1", 67.41, 372.68], ["TopMetal1", 67.41, 572.68], ["TopMetal1", 67.41, 772.68], ["TopMetal1", 67.41, 972.68],
    ["TopMetal1", 67.41, 1172.68], ["TopMetal1", 67.41, 1372.68], ["TopMetal1", 105.21, 172.68], ["TopMetal1", 105.21, 372.68],
    ["TopMetal1", 105.21, 572.68], ["TopMetal1", 105.21, 772.68], ["TopMetal1", 105.21, 972.68], ["TopMetal1", 105.21, 1172.68],
    ["TopMetal1", 105.21, 1372.68], ["TopMetal1", 143.01, 172.68], ["TopMetal1", 143.01, 372.68], ["TopMetal1", 143.01, 572.68],
    ["TopMetal1", 143.01, 772.68], ["TopMetal1", 143.01, 972.68], ["TopMetal1", 143.01, 1172.68], ["TopMetal1", 143.01, 1372.68],
    ["TopMetal1", 180.81, 172.68], ["TopMetal1", 180.81, 372.68], ["TopMetal1", 180.81, 572.68], ["TopMetal1", 180.81, 772.68],
    ["TopMetal1", 180.81, 972.68], ["TopMetal1", 180.81, 1172.68], ["TopMetal1", 180.81, 1372.68], ["TopMetal1", 218.61, 172.68],
    ["TopMetal1", 218.61, 372.68], ["TopMetal1", 218.61, 572.68], ["TopMetal1", 218.61, 772.68], ["TopMetal1", 218.61, 972.68],
    ["TopMetal1", 218.61, 1172.68], ["TopMetal1", 218.61, 1372.68], ["TopMetal1", 256.41, 172.68], ["TopMetal1", 256.41, 372.68],
    ["TopMetal1", 256.41, 572.68], ["TopMetal1", 256.41, 772.68], ["TopMetal1", 256.41, 972.68], ["TopMetal1", 256.41, 1172.68],
    ["TopMetal1", 256.41, 1372.68], ["TopMetal1", 294.21, 172.68], ["TopMetal1", 294.21, 372.68], ["TopMetal1", 294.21, 572.68],
    ["TopMetal1", 294.21, 772.68], ["TopMetal1", 294.21, 972.68], ["TopMetal1", 294.21, 1172.68], ["TopMetal1", 294.21, 1372.68],
    ["TopMetal1", 332.01, 172.68], ["TopMetal1", 332.01, 372.68], ["TopMetal1", 332.01, 572.68], ["TopMetal1", 332.01, 772.68],
    ["TopMetal1", 332.01, 972.68], ["TopMetal1", 332.01, 1172.68], ["TopMetal1", 332.01, 1372.68], ["TopMetal1", 369.81, 172.68],
    ["TopMetal1", 369.81, 372.68], ["TopMetal1", 369.81, 572.68], ["TopMetal1", 369.81, 772.68], ["TopMetal1", 369.81, 972.68],
    ["TopMetal1", 369.81, 1172.68], ["TopMetal1", 369.81, 1372.68], ["TopMetal1", 407.61, 172.68], ["TopMetal1", 407.61, 372.68],
    ["TopMetal1", 407.61, 572.68], ["TopMetal1", 407.61, 772.68], ["TopMetal1", 407.61, 972.68], ["TopMetal1", 407.61, 1172.68],
    ["TopMetal1", 407.61, 1372.68], ["TopMetal1", 445.41, 172.68], ["TopMetal1", 445.41, 372.68], ["TopMetal1", 445.41, 572.68],
    ["TopMetal1", 445.41, 772.68], ["TopMetal1", 445.41, 972.68], ["TopMetal1", 445.41, 1172.68], ["TopMetal1", 445.41, 1372.68],
    ["TopMetal1", 483.21, 172.68], ["TopMetal1", 483.21, 372.68], ["TopMetal1", 483.21, 572.68], ["TopMetal1", 483.21, 772.68],
    ["TopMetal1", 483.21, 972.68], ["TopMetal1", 483.21, 1172.68], ["TopMetal1", 483.21, 1372.68], ["TopMetal1", 521.01, 172.68],
    ["TopMetal1", 521.01, 372.68], ["TopMetal1", 521.01, 572.68], ["TopMetal1", 521.01, 772.68], ["TopMetal1", 521.01, 972.68],
    ["TopMetal1", 521.01, 1172.68], ["TopMetal1", 521.01, 1372.68], ["TopMetal1", 558.81, 172.68], ["TopMetal1", 558.81, 372.68],
    ["TopMetal1", 558.81, 572.68], ["TopMetal1", 558.81, 772.68], ["TopMetal1", 558.81, 972.68], ["TopMetal1", 558.81, 1172.68],
    ["TopMetal1", 558.81, 1372.68], ["TopMetal1", 596.61, 172.68], ["TopMetal1", 596.61, 372.68], ["TopMetal1", 596.61, 572.68],
    ["TopMetal1", 596.61, 772.68], ["TopMetal1", 596.61, 972.68], ["TopMetal1", 596.61, 1172.68], ["TopMetal1", 596.61, 1372.68],
    ["TopMetal1", 634.41, 172.68], ["TopMetal1", 634.41, 372.68], ["TopMetal1", 634.41, 572.68], ["TopMetal1", 634.41, 772.68],
    ["TopMetal1", 634.41, 972.68], ["TopMetal1", 634.41, 1172.68], ["TopMetal1", 634.41, 1372.68], ["TopMetal1", 672.21, 172.68],
    ["TopMetal1", 672.21, 372.68], ["TopMetal1", 672.21, 572.68], ["TopMetal1", 672.21, 772.68], ["TopMetal1", 672.21, 972.68],
    ["TopMetal1", 672.21, 1172.68], ["TopMetal1", 672.21, 1372.68], ["TopMetal1", 710.01, 172.68], ["TopMetal1", 710.01, 372.68],
    ["TopMetal1", 710.01, 572.68], ["TopMetal1", 710.01, 772.68], ["TopMetal1", 710.01, 972.68], ["TopMetal1", 710.01, 1172.68],
    ["TopMetal1", 710.01, 1372.68], ["TopMetal1", 747.81, 172.68], ["TopMetal1", 747.81, 372.68], ["TopMetal1", 747.81, 572.68],
    ["TopMetal1", 747.81, 772.68], ["TopMetal1", 747.81, 972.68], ["TopMetal1", 747.81, 1172.68], ["TopMetal1", 747.81, 1372.68],
    ["TopMetal1", 785.61, 172.68], ["TopMetal1", 785.61, 372.68], ["TopMetal1", 785.61, 572.68], ["TopMetal1", 785.61, 772.68],
    ["TopMetal1", 785.61, 972.68], ["TopMetal1", 785.61, 1172.68], ["TopMetal1", 785.61, 1372.68], ["TopMetal1", 823.41, 172.68],
    ["TopMetal1", 823.41, 372.68], ["TopMetal1", 823.41, 572.68], ["TopMetal1", 823.41, 772.68], ["TopMetal1", 823.41, 972.68],
    ["TopMetal1", 823.41, 1172.68], ["TopMetal1", 823.41, 1372.68], ["TopMetal1", 861.21, 172.68], ["TopMetal1", 861.21, 372.68],
    ["TopMetal1", 861.21, 572.68], ["TopMetal1", 861.21, 772.68], ["TopMetal1", 861.21, 972.68], ["TopMetal1", 861.21, 1172.68],
    ["TopMetal1", 861.21, 1372.68], ["TopMetal1", 899.01, 172.68], ["TopMetal1", 899.01, 372.68], ["TopMetal1", 899.01, 572.68],
    ["TopMetal1", 899.01, 772.68], ["TopMetal1", 899.01, 972.68], ["TopMetal1", 899.01, 1172.68], ["TopMetal1", 899.01, 1372.68],
    ["TopMetal1", 936.81, 172.68], ["TopMetal1", 936.81, 372.68], ["TopMetal1", 936.81, 572.68], ["TopMetal1", 936.81, 772.68],
    ["TopMetal1", 936.81, 972.68], ["TopMetal1", 936.81, 1172.68], ["TopMetal1", 936.81, 1372.68], ["TopMetal1", 974.61, 172.68],
    ["TopMetal1", 974.61, 372.68], ["TopMetal1", 974.61, 572.68], ["TopMetal1", 974.61, 772.68], ["TopMetal1", 974.61, 972.68],
    ["TopMetal1", 974.61, 1172.68], ["TopMetal1", 974.61, 1372.68], ["TopMetal1", 1012.41, 172.68], ["TopMetal1", 1012.41, 372.68],
    ["TopMetal1", 1012.41, 572.68], ["TopMetal1", 1012.41, 772.68], ["TopMetal1", 1012.41, 972.68], ["TopMetal1", 1012.41, 1172.68],
    ["TopMetal1", 1012.41, 1372.68], ["TopMetal1", 1050.21, 172.68], ["TopMetal1", 1050.21, 372.68], ["TopMetal1", 1050.21, 572.68],
    ["TopMetal1", 1050.21, 772.68], ["TopMetal1", 1050.21, 972.68], ["TopMetal1", 1050.21, 1172.68], ["TopMetal1", 1050.21, 1372.68],
    ["TopMetal1", 1088.01, 172.68], ["TopMetal1", 1088.01, 372.68], ["TopMetal1", 1088.01, 572.68], ["TopMetal1", 1088.01, 772.68],
    ["TopMetal1", 1088.01, 972.68], ["TopMetal1", 1088.01, 1172.68], ["TopMetal1", 1088.01, 1372.68], ["TopMetal1", 1125.81, 172.68],
    ["TopMetal1", 1125.81, 372.68], ["TopMetal1", 1125.81, 572.68], ["TopMetal1", 1125.81, 772.68], ["TopMetal1", 1125.81, 972.68],
    ["TopMetal1", 1125.81, 1172.68], ["TopMetal1", 1125.81, 1372.68], ["TopMetal1", 1163.61, 172.68], ["TopMetal1", 1163.61, 372.68],
    ["TopMetal1", 1163.61, 572.68], ["TopMetal1", 1163.61, 772.68], ["TopMetal1", 1163.61, 972.68], ["TopMetal1", 1163.61, 1172.68],
    ["TopMetal1", 1163.61, 1372.68], ["TopMetal1", 1201.41, 172.68], ["TopMetal1", 1201.41, 372.68], ["TopMetal1", 1201.41, 572.68],
    ["TopMetal1", 1201.41, 772.68], ["TopMetal1", 1201.41, 972.68], ["TopMetal1", 1201.41, 1172.68], ["TopMetal1", 1201.41, 1372.68],
    ["TopMetal1", 1239.21, 172.68], ["TopMetal1", 1239.21, 372.68], ["TopMetal1", 1239.21, 572.68], ["TopMetal1", 1239.21, 772.68],
    ["TopMetal1", 1239.21, 972.68], ["TopMetal1", 1239.21, 1172.68], ["TopMetal1", 1239.21, 1372.68], ["TopMetal1", 1277.01, 172.68],
    ["TopMetal1", 1277.01, 372.68], ["TopMetal1", 1277.01, 572.68], ["TopMetal1", 1277.01, 772.68], ["TopMetal1", 1277.01, 972.68],
    ["TopMetal1", 1277.01, 1172.68], ["TopMetal1", 1277.01, 1372.68], ["TopMetal1", 1314.81, 172.68], ["TopMetal1", 1314.81, 372.68],
    ["TopMetal1", 1314.81, 572.68], ["TopMetal1", 1314.81, 772.68], ["TopMetal1", 1314.81, 972.68], ["TopMetal1", 1314.81, 1172.68],
    ["TopMetal1", 1314.81, 1372.68], ["TopMetal1", 1352.61, 172.68], ["TopMetal1", 1352.61, 372.68], ["TopMetal1", 1352.61, 572.68],
    ["TopMetal1", 1352.61, 772.68], ["TopMetal1", 1352.61, 972.68], ["TopMetal1", 1352.61, 1172.68], ["TopMetal1", 1352.61, 1372.68],
    ["TopMetal1", 1390.41, 172.68], ["TopMetal1", 1390.41, 372.68], ["TopMetal1", 1390.41, 572.68], ["TopMetal1", 1390.41, 772.68],
    ["TopMetal1", 1390.41, 972.68], ["TopMetal1", 1390.41, 1172.68], ["TopMetal1", 1390.41, 1372.68], ["TopMetal1", 1428.21, 172.68],
    ["TopMetal1", 1428.21, 372.68], ["TopMetal1", 1428.21, 572.68], ["TopMetal1", 1428.21, 772.68], ["TopMetal1", 1428.21, 972.68],
    ["TopMetal1", 1428.21, 1172.68], ["TopMetal1", 1428.21, 1372.68], ["TopMetal1", 1466.01, 172.68], ["TopMetal1", 1466.01, 372.68],
    ["TopMetal1", 1466.01, 572.68], ["TopMetal1", 1466.01, 772.68], ["TopMetal1", 1466.01, 972.68], ["TopMetal1", 1466.01, 1172.68],
    ["TopMetal1", 1466.01, 1372.68], ["TopMetal1", 1503.81, 172.68], ["TopMetal1", 1503.81, 372.68], ["TopMetal1", 1503.81, 572.68],
    ["TopMetal1", 1503.81, 772.68], ["TopMetal1", 1503.81, 972.68], ["TopMetal1", 1503.81, 1172.68], ["TopMetal1", 1503.81, 1372.68],
    ["TopMetal1", 1541.61, 172.68], ["TopMetal1", 1541.61, 372.68], ["TopMetal1", 1541.61, 572.68], ["TopMetal1", 1541.61, 772.68],
    ["TopMetal1", 1541.61, 972.68], ["TopMetal1", 1541.61, 1172.68], ["TopMetal1", 1541.61, 1372.68], ["TopMetal1", 1579.41, 172.68],
    ["TopMetal1", 1579.41, 372.68], ["TopMetal1", 1579.41, 572.68], ["TopMetal1", 1579.41, 772.68], ["TopMetal1", 1579.41, 972.68],
    ["TopMetal1", 1579.41, 1172.68], ["TopMetal1", 1579.41, 1372.68], ["TopMetal1", 1617.21, 172.68], ["TopMetal1", 1617.21, 372.68],
    ["TopMetal1", 1617.21, 572.68], ["TopMetal1", 1617.21, 772.68], ["TopMetal1", 1617.21, 972.68], ["TopMetal1", 1617.21, 1172.68],
    ["TopMetal1", 1617.21, 1372.68], ["TopMetal1", 1655.01, 172.68], ["TopMetal1", 1655.01, 372.68], ["TopMetal1", 1655.01, 572.68],
    ["TopMetal1", 1655.01, 772.68], ["TopMetal1", 1655.01, 972.68], ["TopMetal1", 1655.01, 1172.68], ["TopMetal1", 1655.01, 1372.68],
    ["TopMetal1", 1692.81, 172.68], ["TopMetal1", 1692.81, 372.68], ["TopMetal1", 1692.81, 572.68], ["TopMetal1", 1692.81, 772.68],
    ["TopMetal1", 1692.81, 972.68], ["TopMetal1", 1692.81, 1172.68], ["TopMetal1", 1692.81, 1372.68], ["TopMetal1", 1730.61, 172.68],
    ["TopMetal1", 1730.61, 372.68], ["TopMetal1", 1730.61, 572.68], ["TopMetal1", 1730.61, 772.68], ["TopMetal1", 1730.61, 972.68],
    ["TopMetal1", 1730.61, 1172.68], ["TopMetal1", 1730.61, 1372.68], ["TopMetal1", 1768.41, 172.68], ["TopMetal1", 1768.41, 372.68],
    ["TopMetal1", 1768.41, 572.68], ["TopMetal1", 1768.41, 772.68], ["TopMetal1", 1768.41, 972.68], ["TopMetal1", 1768.41, 1172.68],
    ["TopMetal1", 1768.41, 1372.68], ["TopMetal1", 1806.21, 172.68], ["TopMetal1", 1806.21, 372.68], ["TopMetal1", 1806.21, 572.68],
    ["TopMetal1", 1806.21, 772.68], ["TopMetal1", 1806.21, 972.68], ["TopMetal1", 1806.21, 1172.68], ["TopMetal1", 1806.21, 1372.68],
    ["TopMetal1", 1844.01, 172.68], ["TopMetal1", 1844.01, 372.68], ["TopMetal1", 1844.01, 572.68], ["TopMetal1", 1844.01, 772.68],
    ["TopMetal1", 1844.01, 972.68], ["TopMetal1", 1844.01, 1172.68], ["TopMetal1", 1844.01, 1372.68], ["TopMetal1", 1881.81, 172.68],
    ["TopMetal1", 1881.81, 372.68], ["TopMetal1", 1881.81, 572.68], ["TopMetal1", 1881.81, 772.68], ["TopMetal1", 1881.81, 972.68],
    ["TopMetal1", 1881.81, 1172.68], ["TopMetal1", 1881.81, 1372.68], ["TopMetal1", 1919.61, 172.68], ["TopMetal1", 1919.61, 372.68],
    ["TopMetal1", 1919.61, 572.68], ["TopMetal1", 1919.61, 772.68], ["TopMetal1", 1919.61, 972.68], ["TopMetal1", 1919.61, 1172.68],
    ["TopMetal1", 1919.61, 1372.68], ["TopMetal1", 1957.41, 172.68], ["TopMetal1", 1957.41, 372.68], ["TopMetal1", 1957.41, 572.68],
    ["TopMetal1", 1957.41, 772.68], ["TopMetal1", 1957.41, 972.68], ["TopMetal1", 1957.41, 1172.68], ["TopMetal1", 1957.41, 1372.68],
    ["TopMetal1", 1995.21, 172.68], ["TopMetal1", 1995.21, 372.68], ["TopMetal1", 1995.21, 572.68], ["TopMetal1", 1995.21, 772.68],
    ["TopMetal1", 1995.21, 972.68], ["TopMetal1", 1995.21, 1172.68], ["TopMetal1", 1995.21, 1372.68], ["TopMetal1", 2033.01, 172.68],
    ["TopMetal1", 2033.01, 372.68], ["TopMetal1", 2033.01, 572.68], ["TopMetal1", 2033.01, 772.68], ["TopMetal1", 2033.01, 972.68],
    ["TopMetal1", 2033.01, 1172.68], ["TopMetal1", 2033.01, 1372.68], ["TopMetal1", 2070.81, 172.68], ["TopMetal1", 2070.81, 372.68],
    ["TopMetal1", 2070.81, 572.68], ["TopMetal1", 2070.81, 772.68], ["TopMetal1", 2070.81, 972.68], ["TopMetal1", 2070.81, 1172.68],
    ["TopMetal1", 2070.81, 1372.68], ["TopMetal1", 2108.61, 172.68], ["TopMetal1", 2108.61, 372.68], ["TopMetal1", 2108.61, 572.68],
    ["TopMetal1", 2108.61, 772.68], ["TopMetal1", 2108.61, 972.68], ["TopMetal1", 2108.61, 1172.68], ["TopMetal1", 2108.61, 1372.68],
    ["TopMetal1", 2146.41, 172.68], ["TopMetal1", 2146.41, 372.68], ["TopMetal1", 2146.41, 572.68], ["TopMetal1", 2146.41, 772.68],
    ["TopMetal1", 2146.41, 972.68], ["TopMetal1", 2146.41, 1172.68], ["TopMetal1", 2146.41, 1372.68], ["TopMetal1", 2184.21, 172.68],
    ["TopMetal1", 2184.21, 372.68], ["TopMetal1", 2184.21, 572.68], ["TopMetal1", 2184.21, 772.68], ["TopMetal1", 2184.21, 972.68],
    ["TopMetal1", 2184.21, 1172.68], ["TopMetal1", 2184.21, 1372.68], ["TopMetal1", 2222.01, 172.68], ["TopMetal1", 2222.01, 372.68],
    ["TopMetal1", 2222.01, 572.68], ["TopMetal1", 2222.01, 772.68], ["TopMetal1", 2222.01, 972.68], ["TopMetal1", 2222.01, 1172.68],
    ["TopMetal1", 2222.01, 1372.68], ["TopMetal1", 2259.81, 172.68], ["TopMetal1", 2259.81, 372.68], ["TopMetal1", 2259.81, 572.68],
    ["TopMetal1", 2259.81, 772.68], ["TopMetal1", 2259.81, 972.68], ["TopMetal1", 2259.81, 1172.68], ["TopMetal1", 2259.81, 1372.68],
    ["TopMetal1", 2297.61, 172.68], ["TopMetal1", 2297.61, 372.68], ["TopMetal1", 2297.61, 572.68], ["TopMetal1", 2297.61, 772.68],
    ["TopMetal1", 2297.61, 972.68], ["TopMetal1", 2297.61, 1172.68], ["TopMetal1", 2297.61, 1372.68], ["TopMetal1", 2335.41, 172.68],
    ["TopMetal1", 2335.41, 372.68], ["TopMetal1", 2335.41, 572.68], ["TopMetal1", 2335.41, 772.68], ["TopMetal1", 2335.41, 972.68],
    ["TopMetal1", 2335.41, 1172.68], ["TopMetal1", 2335.41, 1372.68],
]
