# ============================================================================
# checks.mk
# Own checks of the placed design and their bad cases
# ============================================================================

CHECK_DB      ?= $(STAGE_DIR)/9_detail.odb
CHECK_NETLIST ?= $(STAGE_DIR)/9_detail.v

.PHONY: check-floorplan check-slvt check-cases

# Floorplan and scan targets on the placed database
check-floorplan: $(CHECK_DB) $(TECH_SETUP)
	@mkdir -p $(REPORT_DIR)
	CHECK_INPUT=$(CHECK_DB) TECH_DIR=$(TECH_DIR) nice openroad -no_init -exit scripts/check_floorplan.tcl \
	    > $(REPORT_DIR)/check_floorplan.txt 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL|CHECK)' $(REPORT_DIR)/check_floorplan.txt; \
	    tail -1 $(REPORT_DIR)/check_floorplan.txt | grep -q '^CHECK PASS$$' && test $$status -eq 0

# SLVT cap on the placed netlist
check-slvt: $(CHECK_NETLIST)
	tclsh scripts/slvt_share.tcl $(CHECK_NETLIST) 0.25

# Each check must fail on its bad case, with the expected reason.
check-cases: $(TECH_SETUP) $(CHECK_DB)
	@if tclsh scripts/slvt_share.tcl tests/cases/slvt_share_over.v > $(BUILD)/case_slvt.txt 2>&1; then \
	    echo "check-cases: slvt_share passed a netlist over the cap"; exit 1; fi
	@grep -q 'FAIL SLVT share 37.50% is over 25%' $(BUILD)/case_slvt.txt \
	    || { cat $(BUILD)/case_slvt.txt; echo "check-cases: slvt_share failed for another reason"; exit 1; }
	@if CHECK_INPUT=tests/cases/floorplan_macro_r0.def TECH_DIR=$(TECH_DIR) openroad -no_init -exit \
	    scripts/check_floorplan.tcl > $(BUILD)/case_floorplan.txt 2>&1; then \
	    echo "check-cases: check_floorplan passed a macro in R0"; exit 1; fi
	@grep -q 'FAIL  macros       bank 0 main macro is R0' $(BUILD)/case_floorplan.txt \
	    || { cat $(BUILD)/case_floorplan.txt; echo "check-cases: check_floorplan failed for another reason"; exit 1; }
	@CASE_INPUT=$(CHECK_DB) CASE_OUTPUT=$(BUILD)/case_chain_break.odb openroad -no_init -exit \
	    tests/cases/floorplan_chain_break.tcl > $(BUILD)/case_chain_break.txt 2>&1 \
	    && test -f $(BUILD)/case_chain_break.odb \
	    || { cat $(BUILD)/case_chain_break.txt; echo "check-cases: cannot cut a chain"; exit 1; }
	@if CHECK_INPUT=$(BUILD)/case_chain_break.odb TECH_DIR=$(TECH_DIR) openroad -no_init -exit \
	    scripts/check_floorplan.tcl > $(BUILD)/case_floorplan_chains.txt 2>&1; then \
	    echo "check-cases: check_floorplan passed a cut scan chain"; exit 1; fi
	@grep -Eq '^FAIL  chains +chain [0-7] does not end on scan_out' $(BUILD)/case_floorplan_chains.txt \
	    || { cat $(BUILD)/case_floorplan_chains.txt; echo "check-cases: check_floorplan failed for another reason"; exit 1; }
	@echo "check-cases: each check fails on its bad cases"
