# ==============================================================================
# settings.mk : build settings of the two-lane derivative
# ==============================================================================

RELEASE        := 2L-1.0
BUILD          := build/kannur_gtd_2l
RTL_FILES      ?= rtl/kannur_gtd_2l.f
SIGNOFF_CONFIG  = signoff/kannur_gtd_2l.toml
SIGNOFF_OUT    ?= build/signoff/kannur_gtd_2l
VIEWS_DIR      := blocks/kannur_gtd_2l/views
ECO_INPUT      := $(BUILD)/route/$(DESIGN)
ECO_ENV        :=
EARLY_DEF      := $(BUILD)/place/$(DESIGN).def
CHECK_BUILD    ?= $(BUILD)
CHECK_REVISION  = 2
CHECK_DIR      ?= build/checks_2l
BENCH_DESIGN   ?= blocks/kannur_gtd_2l/design.json
PIN_ORDER      := blocks/kannur_gtd_2l/pin_order.txt
BLOCK_SETTINGS := blocks/kannur_gtd_2l/settings.tcl
FULL_SCAN      := 1

# Timed at 160 MHz, with synthesis aiming at the period itself, as in
# release 1.2
PIX_PERIOD_NS  := 6.25
SYNTH_AIM      :=
