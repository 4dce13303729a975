# ============================================================================
# kannur_gtd_extra_rules.toml : the kit's extra DRC rules on the block
# ============================================================================
# The release configuration (kannur_gtd.toml) leaves the kit's extra DRC
# rules out, as a release of over 10,000 cells does, because they run for
# over an hour on this die. This configuration reads the same limits and the
# same layout with the extra rules and the density rules on. Run only its
# drc check, with its own output folder:
#
#   signoff run signoff/kannur_gtd_extra_rules.toml --only drc \
#     --out build/signoff_extra_rules
#
# The deck reads the layout for over an hour, so a run on a copy of the build
# (-D build=FOLDER) leaves the working build free to change meanwhile.
#
# runs/index.rst records each run and its markers.

include = "signoff/kannur_gtd.limits.toml"
name    = "kannur_gtd"
design  = "releases/1.0/design.json"
patience = 3

[vars]
build = "build/kannur_gtd"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[files]
synth = "$build/synth/kannur_gtd.v"
def   = "$build/eco/kannur_gtd.def"
gds   = "$build/final/kannur_gtd.gds"

# The block carries no metal fill, so the density rules show what the chip's
# fill must bring into the outline.
[decks]
extra_rules = true
density     = true
