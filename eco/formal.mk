# ============================================================================
# formal.mk
# Counter proof on the release 1.1 copy and its bad inputs
# ============================================================================
# Included by the top Makefile after eco/eco.mk, which sets ECO_DIR and
# ECO_SRC.

FORMAL_DIR     := $(ECO_DIR)/formal
FORMAL_SBY     := eco/formal/vrf_counters.sby
FORMAL_FILES   := $(FORMAL_SBY) eco/formal/vrf_counters_formal.sv eco/formal/asap7_buffer.sv
FORMAL_TIMEOUT := 600

.PHONY: eco-formal eco-formal-faults eco-formal-fault-wrapping eco-formal-fault-hold-at-carry \
        eco-formal-fault-saturate-after-reset eco-formal-fault-gate-shut-at-capture

# One sby task: run name, task, counters source, folder holding the gate
# wrapper and the cell model. The old run folder is removed first, so a
# status left from an earlier run is never read. The shell timeout backs up
# the one in the .sby file in case sby itself hangs.
formal_sby = rm -rf $(FORMAL_DIR)/$(1) && COUNTERS_RTL=$(3) CLOCK_GATE_RTL=$(4)/rtl/vrf_clock_gate.sv ICG_MODEL=$(4)/tb/models/asap7_icg.sv \
    timeout $(FORMAL_TIMEOUT) nice sby -f -d $(FORMAL_DIR)/$(1) $(FORMAL_SBY) $(2) > $(FORMAL_DIR)/$(1).log 2>&1

formal_status = $$(cut -d' ' -f1 $(FORMAL_DIR)/$(1)/status 2>/dev/null || echo MISSING)

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# Only a k-induction proof with every cover reached counts as a pass.
eco-formal: $(ECO_SRC)/.applied $(FORMAL_FILES)
	@mkdir -p $(FORMAL_DIR)
	@start=$$(date +%s); \
	$(call formal_sby,prove,prove,$(ECO_SRC)/rtl/vrf_counters.sv,$(ECO_SRC)); prove=$$?; \
	$(call formal_sby,reach,reach,$(ECO_SRC)/rtl/vrf_counters.sv,$(ECO_SRC)); reach=$$?; \
	took=$$(( $$(date +%s) - start )); \
	if [ $$prove -eq 0 ] && [ "$(call formal_status,prove)" = PASS ] \
	    && grep -q 'summary: successful proof by k-induction' $(FORMAL_DIR)/prove.log \
	    && [ $$reach -eq 0 ] && [ "$(call formal_status,reach)" = PASS ]; then \
	    echo "FORMAL PASS vrf_counters: proved by k-induction, every cover reached, $$took s"; \
	else \
	    grep -h -E 'Assert failed|ERROR|Error|summary: engine|DONE' $(FORMAL_DIR)/prove.log $(FORMAL_DIR)/reach.log; \
	    echo "FORMAL FAIL vrf_counters: proof $(call formal_status,prove) rc $$prove, covers $(call formal_status,reach) rc $$reach, $$took s"; \
	    exit 1; \
	fi

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# The runs go one after the other to keep to two solver processes.
.NOTPARALLEL: eco-formal-faults

eco-formal-faults: eco-formal-fault-wrapping eco-formal-fault-hold-at-carry \
                   eco-formal-fault-saturate-after-reset eco-formal-fault-gate-shut-at-capture
	@echo "eco-formal-faults: every bad input fails on its planted assertion"

# A bad input must end in FAIL, and every assertion the base case reports
# must be the expected one, in any of the seven counters.
# $(1) case, $(2) expected assertion, $(3) what was planted
define formal_fault_check
	@status=$(call formal_status,fault_$(1)); \
	failed=$$(sed -n 's/.*engine_0\.basecase: .*Assert failed in vrf_counters_formal: //p' $(FORMAL_DIR)/fault_$(1).log | sort -u); \
	if [ "$$status" != FAIL ]; then \
	    grep -h -E 'ERROR|Error|summary: engine|DONE' $(FORMAL_DIR)/fault_$(1).log; \
	    echo "eco-formal-faults: the proof gave $$status with $(3)"; exit 1; fi; \
	if [ -z "$$failed" ] || echo "$$failed" | grep -vqx 'g_check\[[0-6]\]\.$(2)'; then \
	    echo "eco-formal-faults: expected $(2) to fail with $(3), failed: $$(echo $$failed)"; exit 1; fi; \
	echo "eco-formal-faults: FAIL on $$(echo $$failed) with $(3)"
endef

# A patched copy of the release 1.1 counters
define formal_fault_copy
	@rm -rf $(FORMAL_DIR)/fault_$(1) $(FORMAL_DIR)/fault_$(1)_src && mkdir -p $(FORMAL_DIR)/fault_$(1)_src/rtl
	@cp $(ECO_SRC)/rtl/vrf_counters.sv $(FORMAL_DIR)/fault_$(1)_src/rtl/
	@patch -s -p1 -d $(FORMAL_DIR)/fault_$(1)_src < tests/cases/counters_$(1).patch
endef

eco-formal-fault-wrapping: $(FORMAL_FILES)
	@mkdir -p $(FORMAL_DIR)
	@start=$$(date +%s); $(call formal_sby,fault_wrapping,wrapping,rtl/vrf_counters.sv,.); \
	echo "eco-formal-faults: wrapping run took $$(( $$(date +%s) - start )) s"
	$(call formal_fault_check,wrapping,count_saturate,the release 1.0 wrapping counters)

eco-formal-fault-hold-at-carry: $(ECO_SRC)/.applied $(FORMAL_FILES)
	$(call formal_fault_copy,hold_at_carry)
	@start=$$(date +%s); $(call formal_sby,fault_hold_at_carry,prove,$(FORMAL_DIR)/fault_hold_at_carry_src/rtl/vrf_counters.sv,$(ECO_SRC)); \
	echo "eco-formal-faults: hold_at_carry run took $$(( $$(date +%s) - start )) s"
	$(call formal_fault_check,hold_at_carry,count_saturate,counters that hold their value at a carry)

eco-formal-fault-saturate-after-reset: $(ECO_SRC)/.applied $(FORMAL_FILES)
	$(call formal_fault_copy,saturate_after_reset)
	@start=$$(date +%s); $(call formal_sby,fault_saturate_after_reset,prove,$(FORMAL_DIR)/fault_saturate_after_reset_src/rtl/vrf_counters.sv,$(ECO_SRC)); \
	echo "eco-formal-faults: saturate_after_reset run took $$(( $$(date +%s) - start )) s"
	$(call formal_fault_check,saturate_after_reset,reset_clear,the saturation select after the reset select)

eco-formal-fault-gate-shut-at-capture: $(ECO_SRC)/.applied $(FORMAL_FILES)
	$(call formal_fault_copy,gate_shut_at_capture)
	@start=$$(date +%s); $(call formal_sby,fault_gate_shut_at_capture,prove,$(FORMAL_DIR)/fault_gate_shut_at_capture_src/rtl/vrf_counters.sv,$(ECO_SRC)); \
	echo "eco-formal-faults: gate_shut_at_capture run took $$(( $$(date +%s) - start )) s"
	$(call formal_fault_check,gate_shut_at_capture,register_next,a clock gate that stays shut at a capture edge)
