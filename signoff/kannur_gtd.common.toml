# ============================================================================
# kannur_gtd.common.toml : sign-off settings of both blocks
# ============================================================================
# Read by kannur_gtd.toml (release 1.0), kannur_gtd_rev2.toml (release 1.1),
# kannur_gtd_lp.toml (release 1.2), kannur_gtd_180.toml (release 1.3) and
# kannur_gtd_2l.toml (the two-lane derivative), which add the design
# description, the modes, the layout files, the views and the planted faults.
# The supply feed points follow each outline's grid, so they stand in
# kannur_gtd.power.toml and kannur_gtd_2l.power.toml.

patience = 2

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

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
