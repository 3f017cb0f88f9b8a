# ============================================================================
# own.mk
# Layer RC, stage margin and clock checks with bad inputs
# ============================================================================

OWN_DIR      := $(BUILD)/own
OWN_OPENROAD := nice openroad -no_init -exit
OWN_LINES    := '^(layer_rc|clock_report|stage_margins|layer |corner|stage |M[0-9] |R in|SS |TT |FF |start|final|LAYER RC|CLOCK REPORT)'

RC_DB       ?= $(STAGE_DIR)/13_final.odb
CLOCK_DB    ?= $(STAGE_DIR)/13_final.odb
START_DB    ?= $(STAGE_DIR)/2_floorplan.odb
SIGNOFF_OUT ?= $(BUILD)/signoff/$(DESIGN)

.PHONY: layer-rc layer-rc-fit stage-margins clock-report own-block own-faults
.PHONY: own-fault-rc-table own-fault-rc-unrouted own-fault-margins own-fault-clock

# ----------------------------------------------------------------------------
# Checks on the block
# ----------------------------------------------------------------------------

# Pre-route layer RC within 5% of extraction on M2 to M7
layer-rc: $(TECH_SETUP)
	@mkdir -p $(OWN_DIR)
	@RC_DB=$(RC_DB) RC_OUT=$(OWN_DIR)/layer_rc TECH_DIR=$(TECH_DIR) THREADS=$(THREADS) \
	    $(OWN_OPENROAD) scripts/layer_rc.tcl > $(OWN_DIR)/layer_rc.txt 2>&1; status=$$?; \
	    grep -E $(OWN_LINES) $(OWN_DIR)/layer_rc.txt; \
	    tail -1 $(OWN_DIR)/layer_rc.txt | grep -q '^LAYER RC PASS$$' && test $$status -eq 0

# Table of M2 to M7 fitted on the routed block, for the technology set-up
layer-rc-fit: $(TECH_SETUP)
	@mkdir -p $(OWN_DIR)
	@RC_DB=$(RC_DB) RC_OUT=$(OWN_DIR)/layer_rc_fit RC_FIT=flow/tech/layer_rc_fit.tcl TECH_DIR=$(TECH_DIR) \
	    THREADS=$(THREADS) $(OWN_OPENROAD) scripts/layer_rc.tcl > $(OWN_DIR)/layer_rc_fit.txt 2>&1; status=$$?; \
	    grep -E $(OWN_LINES) $(OWN_DIR)/layer_rc_fit.txt; \
	    tail -1 $(OWN_DIR)/layer_rc_fit.txt | grep -q '^LAYER RC FIT WRITTEN$$' && test $$status -eq 0

# Setup each stage loses against its margin, the routed block against the ECO budget
stage-margins:
	$(PYTHON) scripts/stage_margins.py $(REPORT_DIR)

# Insertion delay and skew at the port registers and macros, utilization
clock-report: $(TECH_SETUP)
	@mkdir -p $(OWN_DIR)
	@CLOCK_DB=$(CLOCK_DB) START_DB=$(START_DB) CLOCK_OUT=$(OWN_DIR)/clock TECH_DIR=$(TECH_DIR) \
	    $(OWN_OPENROAD) scripts/clock_report.tcl > $(OWN_DIR)/clock_report.txt 2>&1; status=$$?; \
	    grep -E $(OWN_LINES) $(OWN_DIR)/clock_report.txt; \
	    tail -1 $(OWN_DIR)/clock_report.txt | grep -q '^CLOCK REPORT DONE$$' && test $$status -eq 0

# ----------------------------------------------------------------------------
# Test block: one RTL unit placed, clocked and routed alone
# ----------------------------------------------------------------------------

TEST_UNIT  := vrf_crossbar
TEST_BLOCK := $(OWN_DIR)/block_$(TEST_UNIT)

$(TEST_BLOCK)/route.odb: tests/cases/rc_block_synth.tcl tests/cases/rc_block.tcl tests/cases/rc_block.sdc \
                         $(RTL_FILES) $(TECH_SETUP)
	@mkdir -p $(TEST_BLOCK)
	TECH_DIR=$(TECH_DIR) UNIT=$(TEST_UNIT) OUT=$(TEST_BLOCK)/synth.v RTL_FILES="$(RTL_FILES)" \
	    $(YOSYS) -c tests/cases/rc_block_synth.tcl > $(TEST_BLOCK)/synth.log 2>&1 \
	    || { tail -20 $(TEST_BLOCK)/synth.log; exit 1; }
	UNIT=$(TEST_UNIT) NETLIST=$(TEST_BLOCK)/synth.v OUT=$(TEST_BLOCK) TECH_DIR=$(TECH_DIR) THREADS=$(THREADS) \
	    UTILIZATION=0.5 $(OWN_OPENROAD) tests/cases/rc_block.tcl > $(TEST_BLOCK)/block.log 2>&1 \
	    || { tail -20 $(TEST_BLOCK)/block.log; exit 1; }

own-block: $(TEST_BLOCK)/route.odb

# ----------------------------------------------------------------------------
# Bad inputs: each check must fail, for the reason planted
# ----------------------------------------------------------------------------

own-faults: own-fault-rc-table own-fault-rc-unrouted own-fault-margins own-fault-clock
	@echo "own-faults: every own check fails on its bad inputs"

# M4 capacitance 20% over the test block's extraction
own-fault-rc-table: $(TEST_BLOCK)/route.odb
	@if RC_DB=$< RC_OUT=$(TEST_BLOCK)/rc_table RC_TABLE=tests/cases/layer_rc_off.tcl TECH_DIR=$(TECH_DIR) \
	    THREADS=$(THREADS) $(OWN_OPENROAD) scripts/layer_rc.tcl > $(TEST_BLOCK)/rc_table.txt 2>&1; then \
	    echo "own-faults: layer_rc passed a table with M4 capacitance 20% high"; exit 1; fi
	@grep -Eq '^layer_rc: FAIL (.*; )?M4 differs by [-+][0-9.]+% in R and \+(1[5-9]|2[0-5])\.[0-9]% in C' \
	    $(TEST_BLOCK)/rc_table.txt \
	    || { grep -E $(OWN_LINES) $(TEST_BLOCK)/rc_table.txt; echo "own-faults: layer_rc failed for another reason"; exit 1; }
	@echo "own-faults: layer_rc fails on M4 capacitance 20% high"

# A database with placement and clock tree but no wires
own-fault-rc-unrouted: $(TEST_BLOCK)/route.odb
	@if RC_DB=$(TEST_BLOCK)/cts.odb RC_OUT=$(TEST_BLOCK)/rc_unrouted TECH_DIR=$(TECH_DIR) THREADS=$(THREADS) \
	    $(OWN_OPENROAD) scripts/layer_rc.tcl > $(TEST_BLOCK)/rc_unrouted.txt 2>&1; then \
	    echo "own-faults: layer_rc passed an unrouted database"; exit 1; fi
	@grep -q '^layer_rc: FAIL no routed nets in' $(TEST_BLOCK)/rc_unrouted.txt \
	    || { grep -E $(OWN_LINES) $(TEST_BLOCK)/rc_unrouted.txt; echo "own-faults: layer_rc failed for another reason"; exit 1; }
	@echo "own-faults: layer_rc fails on an unrouted database"

# A loss over its margin, routed blocks past the ECO budget, an unparsed
# line, a value out of range and a missing record. The run of commit 034a432
# passes on the present margins and fails on the former table's.
MARGIN_CASES := tests/cases/stage_margins

own-fault-margins:
	@mkdir -p $(OWN_DIR)
	@for case in good 034a432; do \
	    $(PYTHON) scripts/stage_margins.py $(MARGIN_CASES)_$$case > $(OWN_DIR)/margins_$$case.txt 2>&1 \
	    || { cat $(OWN_DIR)/margins_$$case.txt; echo "own-faults: stage_margins failed $(MARGIN_CASES)_$$case"; exit 1; }; \
	done
	@set -e; for case in over 1364097 a627133 unparsed infinite missing; do \
	    if $(PYTHON) scripts/stage_margins.py $(MARGIN_CASES)_$$case > $(OWN_DIR)/margins_$$case.txt 2>&1; then \
	        echo "own-faults: stage_margins passed $(MARGIN_CASES)_$$case"; exit 1; fi; \
	done
	@if $(PYTHON) scripts/stage_margins.py $(MARGIN_CASES)_034a432 $(MARGIN_CASES)_034a432/former_margins.tcl \
	    > $(OWN_DIR)/margins_former.txt 2>&1; then \
	    echo "own-faults: stage_margins passed 034a432 on the former table"; exit 1; fi
	@grep -q '^stage_margins: FAIL loss over margin at groute$$' $(OWN_DIR)/margins_over.txt \
	    || { cat $(OWN_DIR)/margins_over.txt; echo "own-faults: stage_margins failed for another reason"; exit 1; }
	@grep -Eq '^stage_margins: FAIL (loss over margin at cts; )?routed WNS -185.7 ps past the ECO budget of 80.0 ps$$' $(OWN_DIR)/margins_1364097.txt \
	    || { cat $(OWN_DIR)/margins_1364097.txt; echo "own-faults: stage_margins failed for another reason"; exit 1; }
	@grep -Eq '^stage_margins: FAIL (loss over margin at cts; )?routed WNS -116.0 ps past the ECO budget of 80.0 ps$$' $(OWN_DIR)/margins_a627133.txt \
	    || { cat $(OWN_DIR)/margins_a627133.txt; echo "own-faults: stage_margins failed for another reason"; exit 1; }
	@grep -q '^stage_margins: FAIL unparsed line in .*/cts.wns' $(OWN_DIR)/margins_unparsed.txt \
	    || { cat $(OWN_DIR)/margins_unparsed.txt; echo "own-faults: stage_margins failed for another reason"; exit 1; }
	@grep -q '^stage_margins: FAIL .*/route.before.wns gives inf$$' $(OWN_DIR)/margins_infinite.txt \
	    || { cat $(OWN_DIR)/margins_infinite.txt; echo "own-faults: stage_margins failed for another reason"; exit 1; }
	@grep -q '^stage_margins: FAIL cannot read .*/groute.before.wns$$' $(OWN_DIR)/margins_missing.txt \
	    || { cat $(OWN_DIR)/margins_missing.txt; echo "own-faults: stage_margins failed for another reason"; exit 1; }
	@grep -Eq '^groute +-35.7 +-35.7 +-59.5 +23.8 +10.0  FAIL$$' $(OWN_DIR)/margins_former.txt \
	    && grep -Eq '^stage_margins: FAIL loss over margin at (.*, )?groute$$' $(OWN_DIR)/margins_former.txt \
	    || { cat $(OWN_DIR)/margins_former.txt; echo "own-faults: stage_margins failed 034a432 for another reason"; exit 1; }
	@grep -E '^(stage|repair|cts|groute|routed|stage_margins)' $(OWN_DIR)/margins_former.txt
	@echo "own-faults: stage_margins fails on a loss over margin, a routed block past budget, an unparsed line," \
	    "an infinite value, a missing record, and on 034a432's 23.8 ps detailed-route loss against the former 10 ps"

# The test block before its clock tree, and after it with no macros
own-fault-clock: $(TEST_BLOCK)/route.odb
	@if CLOCK_DB=$(TEST_BLOCK)/place.odb START_DB=$(TEST_BLOCK)/floorplan.odb CLOCK_SDC=tests/cases/rc_block.sdc \
	    TECH_DIR=$(TECH_DIR) $(OWN_OPENROAD) scripts/clock_report.tcl > $(TEST_BLOCK)/clock_untreed.txt 2>&1; then \
	    echo "own-faults: clock_report passed a database without clock tree"; exit 1; fi
	@grep -q '^clock_report: FAIL SS: no clock tree: port clk drives [0-9]* clock pins directly$$' \
	    $(TEST_BLOCK)/clock_untreed.txt \
	    || { grep -E $(OWN_LINES) $(TEST_BLOCK)/clock_untreed.txt; echo "own-faults: clock_report failed for another reason"; exit 1; }
	@if CLOCK_DB=$(TEST_BLOCK)/cts.odb START_DB=$(TEST_BLOCK)/floorplan.odb CLOCK_SDC=tests/cases/rc_block.sdc \
	    TECH_DIR=$(TECH_DIR) $(OWN_OPENROAD) scripts/clock_report.tcl > $(TEST_BLOCK)/clock_macros.txt 2>&1; then \
	    echo "own-faults: clock_report passed a database without macros"; exit 1; fi
	@grep -q '^clock_report: FAIL SS: 0 macros found, expected 8$$' $(TEST_BLOCK)/clock_macros.txt \
	    || { grep -E $(OWN_LINES) $(TEST_BLOCK)/clock_macros.txt; echo "own-faults: clock_report failed for another reason"; exit 1; }
	@echo "own-faults: clock_report fails without clock tree and without macros"
