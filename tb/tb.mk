# Testbench runs

TB_BUILD = $(BUILD)/tb
TB_TOP = tlb_stage_tb
TB_PERIOD_NS ?= 0.8333
TB_THREADS ?= 2
TB_TESTS = workload squash_pipeline alias_row tag_wrap inv_handoff walk_response owner_store reset_core \
           reset_apb erratum_a0 two_stage apb

# Bench sources in compile order, then the RTL with its package first, then the macro models
TB_FILES = tb/tlb_tb_pkg.sv tb/lookup_driver.sv tb/rob_model.sv tb/l2_cache_model.sv tb/l2tlb_sink.sv \
           tb/inv_driver.sv tb/apb_master.sv tb/tlb_scoreboard.sv tb/tlb_stage_tb.sv
TB_RTL_FILES ?= rtl/tlb_pkg.sv $(filter-out rtl/tlb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TB_MODEL_FILES ?= $(sort $(wildcard tb/models/*.sv)) $(TB_EXTRA_MODELS)
TB_ALL_FILES = $(TB_FILES) $(TB_RTL_FILES) $(TB_MODEL_FILES)

# The simulator's command for a file list stands in the tool include
include tools/sim.mk

# Verilator build, as sign-off builds the bench
TB_VERILATOR_DIR = $(TB_BUILD)/verilator
TB_VERILATOR_BIN = $(TB_VERILATOR_DIR)/V$(TB_TOP)

.PHONY: sim sim-verilator sim-one

$(TB_BUILD)/files.f: $(TB_ALL_FILES) tb/tb.mk
	@mkdir -p $(TB_BUILD)
	@printf '%s\n' $(TB_ALL_FILES) > $@

$(TB_VERILATOR_BIN): $(TB_ALL_FILES) tb/tb.mk
	@mkdir -p $(TB_VERILATOR_DIR)
	@echo "bench: building $(TB_TOP) with Verilator"
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module $(TB_TOP) \
	  -Mdir $(TB_VERILATOR_DIR) -j $(TB_THREADS) $(TB_ALL_FILES) > $(TB_VERILATOR_DIR)/build.log 2>&1 \
	  || (tail -n 30 $(TB_VERILATOR_DIR)/build.log; exit 1)

# Every run in the simulator; a run passes when its last bench verdict is BENCH PASS
sim: $(TB_BUILD)/files.f
	@mkdir -p $(TB_BUILD)/logs
	@failed=0; \
	for t in $(TB_TESTS); do \
	  $(call bench_sim,$(TB_BUILD)/files.f,$(TB_TOP)) +test=$$t +period_ns=$(TB_PERIOD_NS) \
	    > $(TB_BUILD)/logs/sim_$$t.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $(TB_BUILD)/logs/sim_$$t.log | tail -n 1); \
	  echo "test=$$t: $${verdict:-no verdict}"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed

# Every run in Verilator, from the project root, with +period_ns last
sim-verilator: $(TB_VERILATOR_BIN)
	@mkdir -p $(TB_BUILD)/logs
	@failed=0; \
	for t in $(TB_TESTS); do \
	  start=$$(date +%s.%N); \
	  $(TB_VERILATOR_BIN) +test=$$t +period_ns=$(TB_PERIOD_NS) > $(TB_BUILD)/logs/verilator_$$t.log 2>&1; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $(TB_BUILD)/logs/verilator_$$t.log | tail -n 1); \
	  awk -v t=$$t -v v="$${verdict:-no verdict}" -v a=$$start -v b=$$end 'BEGIN { printf "test=%s: %s (%.1f s)\n", t, v, b - a }'; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed

# One run in the simulator, or in Verilator with TB_SIM=verilator
TB_SIM ?= sim
sim-one: $(TB_BUILD)/files.f $(if $(filter verilator,$(TB_SIM)),$(TB_VERILATOR_BIN))
	@test -n "$(TEST)" || (echo "give TEST=name, one of: $(TB_TESTS)"; exit 1)
	@mkdir -p $(TB_BUILD)/logs
ifeq ($(TB_SIM),verilator)
	$(TB_VERILATOR_BIN) +test=$(TEST) +period_ns=$(TB_PERIOD_NS) 2>&1 | tee $(TB_BUILD)/logs/verilator_$(TEST).log
else
	$(call bench_sim,$(TB_BUILD)/files.f,$(TB_TOP)) +test=$(TEST) +period_ns=$(TB_PERIOD_NS) 2>&1 \
	  | tee $(TB_BUILD)/logs/sim_$(TEST).log
endif
	@test "$$(grep -E '^BENCH (PASS|FAIL)$$' $(TB_BUILD)/logs/$(if $(filter verilator,$(TB_SIM)),verilator,sim)_$(TEST).log | tail -n 1)" = "BENCH PASS"
