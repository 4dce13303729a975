# ==============================================================================
# power.mk : workload power of one stage and its breakdown
# ==============================================================================

.PHONY: power-selftest

# ------------------------------------------------------------------------------
# Self-test of the breakdown on broken tables and layouts
# ------------------------------------------------------------------------------
# Each case runs the breakdown on one planted input, from a small table and
# DEF written here, and passes only when it exits non-zero with the expected
# line: case, table, DEF, message.
POWER_FAULTS := $(CHECK_DIR)/power_faults

define power_fault
	@python3 scripts/power_breakdown.py $(2) $(3) $(POWER_FAULTS)/$(1) > $(POWER_FAULTS)/$(1).log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ]; then echo "power-selftest: $(1) passed, expected a failure"; exit 1; fi; \
	if [ $$(wc -l < $(POWER_FAULTS)/$(1).log) -ne 1 ]; then \
	  echo "power-selftest: $(1) failed with more than one line, see $(POWER_FAULTS)/$(1).log"; exit 1; fi; \
	if ! grep -q -F -- "$(4)" $(POWER_FAULTS)/$(1).log; then \
	  echo "power-selftest: $(1) failed without '$(4)', see $(POWER_FAULTS)/$(1).log"; exit 1; fi; \
	echo "power-selftest: $(1): $$(cat $(POWER_FAULTS)/$(1).log)"

endef

power-selftest:
	rm -rf $(POWER_FAULTS)
	mkdir -p $(POWER_FAULTS)
	python3 scripts/plant_power_faults.py $(POWER_FAULTS)
	@python3 scripts/power_breakdown.py $(POWER_FAULTS)/good.tsv $(POWER_FAULTS)/good.def \
	  $(POWER_FAULTS)/good > $(POWER_FAULTS)/good.log 2>&1 || \
	  { echo "power-selftest: the good case failed, see $(POWER_FAULTS)/good.log"; exit 1; }
	@echo "power-selftest: good: $$(tail -n 1 $(POWER_FAULTS)/good.log)"
	$(call power_fault,missing,$(POWER_FAULTS)/none.tsv,$(POWER_FAULTS)/good.def,no power table at)
	$(call power_fault,empty,$(POWER_FAULTS)/empty.tsv,$(POWER_FAULTS)/good.def,is empty)
	$(call power_fault,header_only,$(POWER_FAULTS)/header_only.tsv,$(POWER_FAULTS)/good.def,has a header and no rows)
	$(call power_fault,wrong_header,$(POWER_FAULTS)/wrong_header.tsv,$(POWER_FAULTS)/good.def,has the header)
	$(call power_fault,truncated_row,$(POWER_FAULTS)/truncated_row.tsv,$(POWER_FAULTS)/good.def,has 4 fields)
	$(call power_fault,word_value,$(POWER_FAULTS)/word_value.tsv,$(POWER_FAULTS)/good.def,is not a number)
	$(call power_fault,nan_value,$(POWER_FAULTS)/nan_value.tsv,$(POWER_FAULTS)/good.def,is not finite)
	$(call power_fault,repeated_row,$(POWER_FAULTS)/repeated_row.tsv,$(POWER_FAULTS)/good.def,repeats instance)
	$(call power_fault,extra_instance,$(POWER_FAULTS)/extra_instance.tsv,$(POWER_FAULTS)/good.def,instances of the table are not in the DEF)
	$(call power_fault,missing_instance,$(POWER_FAULTS)/missing_instance.tsv,$(POWER_FAULTS)/good.def,components of the DEF are not in the table)
	$(call power_fault,other_cell,$(POWER_FAULTS)/other_cell.tsv,$(POWER_FAULTS)/good.def,have another cell in the DEF)
	$(call power_fault,sums_open,$(POWER_FAULTS)/sums_open.tsv,$(POWER_FAULTS)/good.def,groups add up to)
	$(call power_fault,def_missing,$(POWER_FAULTS)/good.tsv,$(POWER_FAULTS)/none.def,no DEF at)
	$(call power_fault,def_truncated,$(POWER_FAULTS)/good.tsv,$(POWER_FAULTS)/def_truncated.def,ends inside its NETS section)
	$(call power_fault,def_count,$(POWER_FAULTS)/good.tsv,$(POWER_FAULTS)/def_count.def,declares 13 components and holds 12)
	$(call power_fault,def_connection,$(POWER_FAULTS)/good.tsv,$(POWER_FAULTS)/def_connection.def,does not parse)
	$(call power_fault,def_no_clock,$(POWER_FAULTS)/good.tsv,$(POWER_FAULTS)/def_no_clock.def,no net on clock port)
	@echo "power-selftest: PASS, the breakdown failed on every planted fault"
