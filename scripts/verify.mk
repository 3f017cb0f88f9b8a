# ============================================================================
# verify.mk
# Four-state and scan shift checks with their bad inputs
# ============================================================================

VERIFY_DIR  := $(BUILD)/verify
XCHECK_BAD  := $(VERIFY_DIR)/xcheck_fault
SCAN_BAD    := $(VERIFY_DIR)/scan_fault

.PHONY: xcheck scan-flush verify-faults verify-fault-xcheck verify-fault-scan

# Control outputs known from reset on
xcheck:
	@mkdir -p $(VERIFY_DIR)
	nice tclsh scripts/xcheck.tcl . $(VERIFY_DIR)/xcheck

# Every chain flushed in shift mode
scan-flush: $(STAGE_DIR)/7_chains.odb $(TECH_SETUP)
	@mkdir -p $(VERIFY_DIR)
	TECH_DIR=$(TECH_DIR) nice tclsh scripts/scan_flush.tcl $(STAGE_DIR) $(VERIFY_DIR)/scan_flush

# Each check must fail on its bad input, with the expected reason.
verify-faults: verify-fault-xcheck verify-fault-scan

verify-fault-xcheck:
	@rm -rf $(XCHECK_BAD) && mkdir -p $(XCHECK_BAD)
	@cp -r rtl $(XCHECK_BAD)/rtl && mkdir -p $(XCHECK_BAD)/tb && cp -r tb/models $(XCHECK_BAD)/tb/
	@patch -s -p1 -d $(XCHECK_BAD) < tests/cases/xcheck_no_valid_reset.patch
	@if nice tclsh scripts/xcheck.tcl $(XCHECK_BAD) $(XCHECK_BAD)/run > $(XCHECK_BAD)/result.txt 2>&1; then \
	    echo "verify-faults: xcheck passed the RTL without the operand valid reset"; exit 1; fi
	@grep -q '^XCHECK FAIL op0_valid unknown at' $(XCHECK_BAD)/result.txt \
	    || { cat $(XCHECK_BAD)/result.txt; echo "verify-faults: xcheck failed for another reason"; exit 1; }
	@echo "verify-faults: xcheck fails without the operand valid reset"

verify-fault-scan: $(STAGE_DIR)/7_chains.odb $(TECH_SETUP)
	@rm -rf $(SCAN_BAD) && mkdir -p $(SCAN_BAD)
	@tclsh tests/cases/scan_swap_si.tcl $(STAGE_DIR) $(SCAN_BAD)/swapped.v
	@if TECH_DIR=$(TECH_DIR) nice tclsh scripts/scan_flush.tcl $(STAGE_DIR) $(SCAN_BAD)/run $(SCAN_BAD)/swapped.v \
	    > $(SCAN_BAD)/result.txt 2>&1; then \
	    echo "verify-faults: scan_flush passed a netlist with swapped scan inputs"; exit 1; fi
	@grep -Eq 'FAIL chain 3 length [0-9]+, the chain report gives [0-9]+$$' $(SCAN_BAD)/result.txt \
	    || { cat $(SCAN_BAD)/result.txt; echo "verify-faults: scan_flush failed for another reason"; exit 1; }
	@echo "verify-faults: scan_flush fails with two scan inputs of chain 3 swapped"
