# ==============================================================================
# checks.mk : pin, floorplan and scan checks of the placed layout
# ==============================================================================

OPENROAD       ?= openroad
CHECK_DEF      ?= build/kannur_gtd/place/kannur_gtd.def
CHECK_START    ?= build/kannur_gtd/pdn/kannur_gtd.def
CHECK_ORDER    ?= flow/pin_order.txt
CHECK_SETTINGS ?= $(sort $(wildcard flow/*.tcl))
CHECK_DIR      ?= build/checks
CHECK_SRAM     ?= RM_IHPSG13_2P_256x32_c2_bm_bist
CHECK_LEFS     ?= $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
                  $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                  $(SRAM_DIR)/lef/$(CHECK_SRAM).lef

CHECK_TOOL = LEF_FILES="$(strip $(CHECK_LEFS))" $(OPENROAD) -no_init -no_splash -threads 1 -exit

.PHONY: check-pins check-floorplan check-selftest

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check-pins:
	DEF=$(CHECK_DEF) PIN_ORDER=$(CHECK_ORDER) $(CHECK_TOOL) scripts/check_pins.tcl

check-floorplan:
	DEF=$(CHECK_DEF) START_DEF=$(CHECK_START) FLOW_SETTINGS="$(strip $(CHECK_SETTINGS))" \
	  $(CHECK_TOOL) scripts/check_floorplan.tcl

# ------------------------------------------------------------------------------
# Self-test on planted faults
# ------------------------------------------------------------------------------

# Each case runs one check on a broken copy and passes only when the check
# exits non-zero with the expected message: case, script, DEF, pin order file,
# message and, where they differ, the flow settings.
CHECK_FAULTS = $(CHECK_DIR)/faults

define check_fault
	@DEF=$(3) START_DEF=$(CHECK_START) PIN_ORDER=$(4) FLOW_SETTINGS="$(or $(6),$(strip $(CHECK_SETTINGS)))" \
	  $(CHECK_TOOL) scripts/$(2).tcl > $(CHECK_FAULTS)/$(1).log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ]; then \
	  echo "check-selftest: $(2) passed on $(1), expected a failure"; exit 1; \
	fi; \
	if ! grep -q -- '$(5)' $(CHECK_FAULTS)/$(1).log; then \
	  echo "check-selftest: $(2) failed on $(1) without '$(5)', see $(CHECK_FAULTS)/$(1).log"; exit 1; \
	fi; \
	echo "check-selftest: $(1): $$(grep -m 1 -- '$(5)' $(CHECK_FAULTS)/$(1).log)"

endef

check-selftest:
	rm -rf $(CHECK_FAULTS)
	mkdir -p $(CHECK_FAULTS)
	DEF=$(CHECK_DEF) PIN_ORDER=$(CHECK_ORDER) FLOW_SETTINGS="$(strip $(CHECK_SETTINGS))" \
	  FAULT_DIR=$(CHECK_FAULTS) $(CHECK_TOOL) scripts/plant_faults.tcl > $(CHECK_FAULTS)/plant_faults.log 2>&1 || \
	  { cat $(CHECK_FAULTS)/plant_faults.log; exit 1; }
	$(call check_fault,pins_swapped,check_pins,$(CHECK_FAULTS)/pins_swapped.def,$(CHECK_ORDER),is not east of)
	$(call check_fault,pin_south,check_pins,$(CHECK_FAULTS)/pin_south.def,$(CHECK_ORDER),desc_valid is on the south edge)
	$(call check_fault,pin_unlisted,check_pins,$(CHECK_DEF),$(CHECK_FAULTS)/pin_order_unlisted.txt,port scan_en is not in the pin order file)
	$(call check_fault,macro_rotated,check_floorplan,$(CHECK_FAULTS)/macro_rotated.def,$(CHECK_ORDER),is not upright)
	$(call check_fault,macro_lifted,check_floorplan,$(CHECK_FAULTS)/macro_lifted.def,$(CHECK_ORDER),not flush with the south core edge)
	$(call check_fault,die_stretched,check_floorplan,$(CHECK_FAULTS)/die_stretched.def,$(CHECK_ORDER),has aspect ratio)
	$(call check_fault,register_moved,check_floorplan,$(CHECK_FAULTS)/register_moved.def,$(CHECK_ORDER),um from B_DOUT)
	$(call check_fault,cell_in_macro,check_floorplan,$(CHECK_FAULTS)/cell_in_macro.def,$(CHECK_ORDER),lies in the halo of)
	$(call check_fault,scan_fork,check_floorplan,$(CHECK_FAULTS)/scan_fork.def,$(CHECK_ORDER),on no chain)
	$(call check_fault,pin_south_side,check_floorplan,$(CHECK_FAULTS)/pin_south.def,$(CHECK_ORDER),desc_valid at .* is not on the north edge)
	$(call check_fault,pin_top_metal,check_floorplan,$(CHECK_FAULTS)/pin_top_metal.def,$(CHECK_ORDER),pin desc_valid on TopMetal1)
	$(call check_fault,strap_top_metal2,check_floorplan,$(CHECK_FAULTS)/strap_top_metal2.def,$(CHECK_ORDER),net VDD has a shape on TopMetal2)
	$(call check_fault,settings_top_layer,check_floorplan,$(CHECK_DEF),$(CHECK_ORDER),top routing layer to TopMetal1,$$(cat $(CHECK_FAULTS)/settings_top_layer.txt))
	@echo "check-selftest: PASS, every check failed on its planted fault"
