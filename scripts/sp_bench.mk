# ==============================================================================
# sp_bench.mk : testbenches of the single-port part
# ==============================================================================

SP_BENCH_DIR     := build/sp_bench
SP_BENCH_FILE    ?= tb/kannur_gtd_sp_tb.sv
SP_BENCH_FRESH   := $(SP_BENCH_DIR)/kannur_gtd_sp_tb.sv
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
# Extra testbench in the simulator
# ------------------------------------------------------------------------------
# The sign-off bench's loop, with the extra bench and the part's own set
sp-turns-sim:
	@$(MAKE) -s --no-print-directory -f $(firstword $(MAKEFILE_LIST)) BLOCK=kannur_gtd_sp bench-sim \
	  BENCH_TOP=kannur_gtd_sp_turns_tb BENCH_FILES=tb/kannur_gtd_sp_turns_tb.sv BENCH_DIR=$(SP_BENCH_DIR) \
	  BENCH_RUNS="$(foreach test,$(SP_TURNS_TESTS),+test=$(test),+cases=$(SP_TURNS_CASES))"
