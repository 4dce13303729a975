# ==============================================================================
# sp_bench.mk : testbenches of the single-port part
# ==============================================================================

SP_BENCH_DIR     := build/sp_bench
SP_BENCH_FILE    ?= tb/kannur_gtd_sp_tb.sv
SP_BENCH_FRESH   := $(SP_BENCH_DIR)/kannur_gtd_sp_tb.sv
SP_BENCH_SOURCES  = $(shell sed -e 's,//.*,,' rtl/kannur_gtd_sp.f)
SP_BENCH_MODELS   = $(CELL_DIR)/verilog/sg13g2_udp.v $(CELL_DIR)/verilog/sg13g2_stdcell.v \
                    $(SRAM_DIR)/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                    $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SP_TURNS_TESTS   ?= row_turns row_errors
SP_TURNS_CASES   ?= tests/cases_sp

.PHONY: check-sp-bench sp-turns-sim

# ------------------------------------------------------------------------------
# Generated testbench
# ------------------------------------------------------------------------------
# The part's testbench is the four-lane one with the module names changed.
check-sp-bench:
	@mkdir -p $(SP_BENCH_DIR)
	python3 scripts/gen_sp_bench.py --out $(SP_BENCH_FRESH)
	@cmp $(SP_BENCH_FRESH) $(SP_BENCH_FILE) || { \
	  echo "check-sp-bench: $(SP_BENCH_FILE) differs from a fresh generation by scripts/gen_sp_bench.py"; \
	  exit 1; }
	@echo "check-sp-bench: $(SP_BENCH_FILE) matches a fresh generation"

# ------------------------------------------------------------------------------
# Extra testbench in the simulator, one run after the other
# ------------------------------------------------------------------------------
sp-turns-sim:
	@mkdir -p $(SP_BENCH_DIR)
	@status=0; \
	for test in $(SP_TURNS_TESTS); do \
	  log=$(SP_BENCH_DIR)/$$test.log; \
	  timeout 600 $(SIMULATE) --top kannur_gtd_sp_turns_tb tb/kannur_gtd_sp_turns_tb.sv \
	    $(SP_BENCH_SOURCES) $(SP_BENCH_MODELS) +test=$$test +cases=$(SP_TURNS_CASES) \
	    > $$log 2>&1; code=$$?; \
	  last=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	    echo "sp-turns-sim: $$test PASS"; \
	  else \
	    echo "sp-turns-sim: $$test FAIL (exit $$code, $${last:-no BENCH line}), see $$log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
