# ============================================================================
# kannur_gtd.toml : sign-off configuration of the Kannur-GTD block
# ============================================================================

include = "signoff/kannur_gtd.limits.toml"
design  = "design.json"

# ============================================================================
# Views
# ============================================================================

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[files]
synth = "build/kannur_gtd/synth/kannur_gtd.v"
def   = "build/kannur_gtd/route/kannur_gtd.def"
gds   = "build/kannur_gtd/final/kannur_gtd.gds"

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
