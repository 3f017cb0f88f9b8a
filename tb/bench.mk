# ============================================================================
# tb/bench.mk
# Testbench build and runs outside sign-off
# ============================================================================

BENCH_DIR     := $(BUILD)/tb
BENCH_PERIOD  := 0.937
BENCH_MODELS  := tb/models/fakeram7_64x256.sv tb/models/fakeregfile_64x64.sv tb/models/asap7_icg.sv
BENCH_QUICK   := +test=workload|+test=collide|+test=random +seed=1|+test=review

design_list = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))$(1)))')

BENCH_RTL     = $(call design_list,["files"])
BENCH_FILES   = $(call design_list,["bench"]["files"])

# Checks inside the design, which the sign-off bench must not hold
BENCH_CHECKS  := tb/vrf_capture_gate_check.sv tb/vrf_merge_address_check.sv

BENCH_JOBS    ?= 4

# Same switches as the sign-off build, so that warnings stop nothing
BENCH_FLAGS   := --binary --timing --timescale 1ns/1ps -j $(BENCH_JOBS) \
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
	  $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) $(BENCH_CHECKS) > $(BENCH_DIR)/build.log 2>&1 \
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

# ----------------------------------------------------------------------------
# Bench checks on their bad inputs
# ----------------------------------------------------------------------------

.PHONY: bench-faults bench-fault-late-ready bench-fault-commit-not-held bench-fault-update-ignored \
        bench-fault-commit-tail-stamp bench-fault-side-capture-test-pin bench-fault-side-capture-enable \
        bench-fault-merge-address

bench-faults: bench-fault-late-ready bench-fault-commit-not-held bench-fault-update-ignored \
              bench-fault-commit-tail-stamp bench-fault-side-capture-test-pin bench-fault-side-capture-enable \
              bench-fault-merge-address

# The bench rebuilt on a patched copy of rtl/, then one run
define bench_fault_run
	@rm -rf $(BENCH_DIR)/fault_$(1) && mkdir -p $(BENCH_DIR)/fault_$(1)
	@cp -r rtl $(BENCH_DIR)/fault_$(1)/rtl
	@patch -s -p1 -d $(BENCH_DIR)/fault_$(1) < tests/cases/bench_$(1).patch
	@nice verilator $(BENCH_FLAGS) --Mdir $(BENCH_DIR)/fault_$(1)/obj -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1' \
	  $(addprefix $(BENCH_DIR)/fault_$(1)/,$(BENCH_RTL)) $(BENCH_MODELS) $(BENCH_FILES) $(BENCH_CHECKS) \
	  > $(BENCH_DIR)/fault_$(1)/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(BENCH_DIR)/fault_$(1)/build.log; exit 1; }
	@if nice $(BENCH_DIR)/fault_$(1)/obj/bench +verilator+seed+1 $(2) +period_ns=$(BENCH_PERIOD) \
	    > $(BENCH_DIR)/fault_$(1)/run.log 2>&1 && grep -qx 'BENCH PASS' $(BENCH_DIR)/fault_$(1)/run.log; then \
	    echo "bench-faults: $(2) passed with tests/cases/bench_$(1).patch applied"; exit 1; fi
endef

# wbN_ready falling one edge after the internal reset
bench-fault-late-ready:
	$(call bench_fault_run,late_ready,+test=review +item=R16)
	@grep -Eq '^BENCH FAIL test=review .*: wb[01]_valid and wb[01]_ready both high at edge [0-9]+, with rst_n sampled low' \
	    $(BENCH_DIR)/fault_late_ready/run.log \
	    || { tail -5 $(BENCH_DIR)/fault_late_ready/run.log; echo "bench-faults: R16 failed for another reason"; exit 1; }
	@echo "bench-faults: the reset handshake assertion fails when wbN_ready falls one edge late"

# A full commit granted while the winner reads its register
bench-fault-commit-not-held:
	$(call bench_fault_run,commit_not_held,+test=review +item=R12)
	@grep -Eq '^BENCH FAIL test=review .*: read conflicts of edge [0-9]+ break rules 4 and 5 .*bank 0: rd0 r4 ' \
	    $(BENCH_DIR)/fault_commit_not_held/run.log \
	    || { tail -5 $(BENCH_DIR)/fault_commit_not_held/run.log; echo "bench-faults: R12 failed for another reason"; exit 1; }
	@echo "bench-faults: R12 fails when a full commit is granted while the winner reads its register"

# ring_update ignored while the update handshake is busy
bench-fault-update-ignored:
	$(call bench_fault_run,update_ignored,+test=ring_cases +item=R17)
	@grep -Eq '^BENCH FAIL test=ring_cases .*: rd3 read of r[0-9]+ sampled at edge [0-9]+ returned op_uniform 0 for a uniform register' \
	    $(BENCH_DIR)/fault_update_ignored/run.log \
	    || { tail -5 $(BENCH_DIR)/fault_update_ignored/run.log; echo "bench-faults: R17 failed for another reason"; exit 1; }
	@echo "bench-faults: R17 fails when a ring_update on a busy update handshake is ignored"

# Port 1's commit from the tail slot with bit 0 of its age stamp set
bench-fault-commit-tail-stamp:
	$(call bench_fault_run,commit_tail_stamp,+test=review +item=age_order)
	@grep -Eq '^BENCH FAIL test=review .*: wb0.s full commit to r12 accepted at edge [0-9]+ committed at edge [0-9]+, ahead of wb1.s older full commit to r8 ' \
	    $(BENCH_DIR)/fault_commit_tail_stamp/run.log \
	    || { tail -5 $(BENCH_DIR)/fault_commit_tail_stamp/run.log; echo "bench-faults: age_order failed for another reason"; exit 1; }
	@echo "bench-faults: age_order fails when port 1's commit leaves the tail slot with bit 0 of its age stamp set"

# Bank 3's side capture gate with its test pin inverted
bench-fault-side-capture-test-pin:
	$(call bench_fault_run,side_capture_test_pin,+test=workload)
	@grep -Eq '^BENCH FAIL test=workload .*: bank 3 side capture clock pulsed at edge [0-9]+ in functional mode, with no side macro read at edge [0-9]+$$' \
	    $(BENCH_DIR)/fault_side_capture_test_pin/run.log \
	    || { tail -5 $(BENCH_DIR)/fault_side_capture_test_pin/run.log; echo "bench-faults: the capture gating check failed for another reason"; exit 1; }
	@echo "bench-faults: the capture gating check fails when bank 3's side capture gate has its test pin inverted"

# Bank 0's side capture enable stuck at 1
bench-fault-side-capture-enable:
	$(call bench_fault_run,side_capture_enable,+test=workload)
	@grep -Eq '^BENCH FAIL test=workload .*: bank 0 side capture clock pulsed at edge [0-9]+ in functional mode, with no side macro read at edge [0-9]+$$' \
	    $(BENCH_DIR)/fault_side_capture_enable/run.log \
	    || { tail -5 $(BENCH_DIR)/fault_side_capture_enable/run.log; echo "bench-faults: the capture gating check failed for another reason"; exit 1; }
	@echo "bench-faults: the capture gating check fails when bank 0's side capture enable is stuck at 1"

# Stage address loaded again one edge before a main-macro merge
bench-fault-merge-address:
	$(call bench_fault_run,merge_address,+test=random +seed=1)
	@grep -Eq '^BENCH FAIL test=random .*u_port[01].*: stage address changed from [0-9]+ to [0-9]+ at edge [0-9]+, one edge before a merge or product load$$' \
	    $(BENCH_DIR)/fault_merge_address/run.log \
	    || { tail -5 $(BENCH_DIR)/fault_merge_address/run.log; echo "bench-faults: the merge address check failed for another reason"; exit 1; }
	@echo "bench-faults: the merge address check fails when the stage address loads one edge before a merge"
