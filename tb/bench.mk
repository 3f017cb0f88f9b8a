# ============================================================================
# tb/bench.mk
# Testbench build and runs outside sign-off
# ============================================================================

BENCH_DIR     := $(BUILD)/bench
BENCH_PERIOD  := 0.937
BENCH_MODELS  := tb/models/fakeram7_64x256.sv tb/models/fakeregfile_64x64.sv tb/models/asap7_icg.sv
BENCH_QUICK   := +test=workload|+test=collide|+test=random +seed=1

design_list = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))$(1)))')

BENCH_RTL     = $(call design_list,["files"])
BENCH_FILES   = $(call design_list,["bench"]["files"])

# Same switches as the sign-off build, so that warnings stop nothing
BENCH_FLAGS   := --binary --timing --timescale 1ns/1ps -j 4 \
                 --x-initial unique --x-assign unique \
                 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
                 -Wno-TIMESCALEMOD -Wno-ZERODLY \
                 --output-groups 4 --output-split-cfuncs 1000 \
                 --top-module amethyst_vrf_tb -o bench

.PHONY: bench bench-quick bench-build

bench-build: $(BENCH_DIR)/obj/bench

$(BENCH_DIR)/obj/bench: design.json tb/bench.mk $(BENCH_MODELS) $(wildcard rtl/*.sv) $(wildcard tb/*.sv)
	@mkdir -p $(BENCH_DIR)
	nice verilator $(BENCH_FLAGS) --Mdir $(BENCH_DIR)/obj -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1' \
	  $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(BENCH_DIR)/build.log; exit 1; }

# Each run from the project root, with the clock period added last
define bench_runs
	@failed=0; total=0; \
	while IFS= read -r arguments; do \
	  [ -n "$$arguments" ] || continue; \
	  name=$$(echo "$$arguments" | sed 's/+//g; s/ /,/g'); \
	  log=$(BENCH_DIR)/run.$$name.log; \
	  start=$$(date +%s.%N); \
	  nice $(BENCH_DIR)/obj/bench +verilator+seed+1 $$arguments +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  seconds=$$(awk -v end=$$(date +%s.%N) -v start=$$start 'BEGIN { printf "%.3f", end - start }'); \
	  total=$$(awk -v total=$$total -v seconds=$$seconds 'BEGIN { printf "%.3f", total + seconds }'); \
	  verdict=$$(grep -v -E '^(FIGURE |- |INFO |TRACE )' $$log | grep -v '^\s*$$' | tail -1); \
	  if grep -q -E 'BENCH FAIL|%Error|%Fatal' $$log || [ "$$verdict" != "BENCH PASS" ]; then \
	    failed=1; \
	    printf '%-28s %6.2f s  %s\n' "$$name" $$seconds "$$(grep -m 1 -E 'BENCH FAIL|%Error|%Fatal' $$log || echo "$$verdict")"; \
	  else \
	    printf '%-28s %6.2f s  BENCH PASS\n' "$$name" $$seconds; \
	  fi; \
	  grep '^FIGURE ' $$log | sed 's/^/    /'; \
	done < $(1); \
	printf 'all runs %.2f s\n' $$total; \
	exit $$failed
endef

bench: $(BENCH_DIR)/obj/bench
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(BENCH_DIR)/runs.txt
	$(call bench_runs,$(BENCH_DIR)/runs.txt)

bench-quick: $(BENCH_DIR)/obj/bench
	@echo '$(BENCH_QUICK)' | tr '|' '\n' > $(BENCH_DIR)/runs_quick.txt
	$(call bench_runs,$(BENCH_DIR)/runs_quick.txt)
