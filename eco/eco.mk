# ============================================================================
# eco.mk
# Release 1.1: the counter change as a patch on copies, and its ECO
# ============================================================================
# Included by the top Makefile. The frozen design (rtl/, tb/, doc/ and the
# flow) stays as it is; the patches below apply to copies under
# build/eco/src, which eco/design.json names.

ECO_DIR     := $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

# The copies: rtl/, tb/ and doc/ with every patch in eco/ applied in name
# order, and design.json so that checks that read a project root (the X
# check) can run on the copy. Rebuilt whenever a patch or a patched file
# changes content.
$(ECO_SRC)/.applied: $(call stamps,$(ECO_PATCHES) design.json $(wildcard rtl/*.sv tb/*.sv doc/*.rst))
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb doc design.json $(ECO_SRC)/
	@for p in $(ECO_PATCHES); do \
	    patch -s -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$p || { echo "eco: $$p does not apply"; exit 1; }; \
	done
	@find $(ECO_SRC) -name '*.orig' -o -name '*.rej' | grep . && { echo "eco: patch left rejects"; exit 1; } || true
	@echo "$(ECO_PATCHES)" > $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/.applied

# ----------------------------------------------------------------------------
# Synthesis of the patched copy
# ----------------------------------------------------------------------------

ECO_STAGE  := $(ECO_DIR)/$(DESIGN)
ECO_REPORT := $(ECO_STAGE)/reports
ECO_LOG    := $(ECO_STAGE)/logs
ECO_RTL     = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_ENV     = TECH_DIR=$(TECH_DIR) STAGE_DIR=$(ECO_STAGE) REPORT_DIR=$(ECO_REPORT) THREADS=$(THREADS) TMPDIR=/tmp
ECO_LIBS    = $(TECH_DIR)/lib/asap7_merged_SS.lib $(TECH_DIR)/lib/fakeram7_64x256_SS.lib \
              $(TECH_DIR)/lib/fakeregfile_64x64_SS.lib

ECO_OUTPUTS := 1_synth.v eco_plan.tcl 12_edit.odb 12_edit.spef 13_final.odb
$(foreach output,$(ECO_OUTPUTS),$(eval $(STAMP_DIR)/$(ECO_STAGE)/$(output).sha: $(ECO_STAGE)/$(output)))

$(ECO_STAGE)/1_synth.v: $(ECO_SRC)/.applied $(call stamps,flow/synth.tcl) $(STAMP_DIR)/design.synth.sha \
                        $(STAMP_DIR)/settings.synth.sha $(TECH_INPUT)
	@mkdir -p $(ECO_REPORT) $(ECO_LOG)
	$(ECO_ENV) RTL_FILES="$(ECO_RTL)" $(YOSYS) -c flow/synth.tcl > $(ECO_LOG)/1_synth.log 2>&1 \
	    || { tail -20 $(ECO_LOG)/1_synth.log; exit 1; }

# ----------------------------------------------------------------------------
# ECO on the frozen routed block
# ----------------------------------------------------------------------------

# The cones of the changed endpoints in the patched netlist, counted for the
# specification's ECO section. The edit itself does not read them.
$(ECO_STAGE)/eco_plan.tcl: $(call stamps,$(ECO_STAGE)/1_synth.v eco/cones.py) $(TECH_INPUT)
	$(PYTHON) eco/cones.py $(ECO_STAGE)/1_synth.v $(ECO_LIBS) --plan $@.new --report $(ECO_REPORT)/eco_cones.txt
	mv $@.new $@

ECO_SCRIPTS = $(call stamps,eco/settings.tcl eco/route.tcl flow/settings.tcl) $(TIMED)

$(ECO_STAGE)/12_edit.odb: $(call stamps,$(STAGE_DIR)/13_final.odb eco/counters_eco.tcl) $(ECO_SCRIPTS)
	@mkdir -p $(ECO_REPORT) $(ECO_LOG)
	FROZEN_DB=$(STAGE_DIR)/13_final.odb $(ECO_ENV) \
	    $(OPENROAD) eco/counters_eco.tcl > $(ECO_LOG)/12_edit.log 2>&1 || { tail -20 $(ECO_LOG)/12_edit.log; exit 1; }

$(ECO_STAGE)/12_edit.spef: $(call stamps,$(ECO_STAGE)/12_edit.odb flow/extract.tcl) $(COMMON)
	EXTRACT_DB=$(ECO_STAGE)/12_edit.odb EXTRACT_SPEF=$@ $(ECO_ENV) \
	    $(OPENROAD) flow/extract.tcl > $(ECO_LOG)/12_extract.log 2>&1 || { tail -20 $(ECO_LOG)/12_extract.log; exit 1; }

$(ECO_STAGE)/13_final.odb: $(call stamps,$(ECO_STAGE)/12_edit.odb $(ECO_STAGE)/12_edit.spef eco/counters_repair.tcl) \
                           $(ECO_SCRIPTS)
	$(ECO_ENV) $(OPENROAD) eco/counters_repair.tcl > $(ECO_LOG)/13_final.log 2>&1 \
	    || { tail -20 $(ECO_LOG)/13_final.log; exit 1; }
	PICTURE_DB=$@ PICTURE=$(ECO_REPORT)/13_final.png TECH_DIR=$(TECH_DIR) QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) flow/picture.tcl > $(ECO_LOG)/13_picture.log 2>&1

# ----------------------------------------------------------------------------
# Views, GDS and hand-off of the ECO's block
# ----------------------------------------------------------------------------

ECO_VIEWS   := $(ECO_STAGE)/views
ECO_HANDOFF := $(ECO_DIR)/handoff

$(ECO_VIEWS)/$(DESIGN).def: $(call stamps,$(ECO_STAGE)/13_final.odb flow/views.tcl) $(TIMED)
	$(ECO_ENV) $(OPENROAD) flow/views.tcl > $(ECO_LOG)/14_views.log 2>&1 || { tail -20 $(ECO_LOG)/14_views.log; exit 1; }
	for mode in func shift; do \
	    VIEW_MODE=$$mode $(ECO_ENV) $(OPENROAD) flow/views.tcl > $(ECO_LOG)/14_views_$$mode.log 2>&1 \
	        || { tail -20 $(ECO_LOG)/14_views_$$mode.log; rm -f $@; exit 1; }; \
	done
	for corner in ss tt ff; do \
	    VIEW_CORNER=$$corner $(ECO_ENV) $(OPENROAD) flow/views.tcl > $(ECO_LOG)/14_views_$$corner.log 2>&1 \
	        || { tail -20 $(ECO_LOG)/14_views_$$corner.log; rm -f $@; exit 1; }; \
	done

$(ECO_STAGE)/13_final.gds: $(call stamps,flow/gds.py) $(ECO_VIEWS)/$(DESIGN).def
	$${PYTHON_EXE:-python3} flow/gds.py $(KIT)/KLayout/asap7.lyt $(CURDIR)/$(TECH_DIR)/asap7_merged.lef \
	    $(ECO_VIEWS)/$(DESIGN).def $@ $$(echo 'source $(TECH_SETUP); puts $$tech(gds)' | tclsh) > $(ECO_LOG)/14_gds.log 2>&1 \
	    || { tail -20 $(ECO_LOG)/14_gds.log; exit 1; }
	cp $@ $(ECO_VIEWS)/$(DESIGN).gds

$(ECO_HANDOFF)/README.txt: $(call stamps,flow/handoff.py) $(ECO_STAGE)/13_final.gds $(ECO_VIEWS)/$(DESIGN).def
	$(PYTHON) flow/handoff.py $(DESIGN) $(ECO_VIEWS) $(ECO_HANDOFF)

.PHONY: eco-synth eco-plan eco-edit eco-final eco-views eco-gds eco-handoff
eco-synth:   $(ECO_STAGE)/1_synth.v
eco-plan:    $(ECO_STAGE)/eco_plan.tcl
eco-edit:    $(ECO_STAGE)/12_edit.odb
eco-final:   $(ECO_STAGE)/13_final.odb
eco-views:   $(ECO_VIEWS)/$(DESIGN).def
eco-gds:     $(ECO_STAGE)/13_final.gds
eco-handoff: $(ECO_HANDOFF)/README.txt

# ----------------------------------------------------------------------------
# Own checks on the patched RTL and the ECO's netlist
# ----------------------------------------------------------------------------

.PHONY: eco-xcheck eco-scan-flush
eco-xcheck: $(ECO_SRC)/.applied
	@mkdir -p $(VERIFY_DIR)
	nice tclsh scripts/xcheck.tcl $(ECO_SRC) $(VERIFY_DIR)/xcheck_eco

eco-scan-flush: $(ECO_STAGE)/13_final.odb $(STAGE_DIR)/7_chains.odb $(TECH_SETUP)
	@mkdir -p $(VERIFY_DIR)
	TECH_DIR=$(TECH_DIR) nice tclsh scripts/scan_flush.tcl $(STAGE_DIR) $(VERIFY_DIR)/scan_flush_eco $(ECO_STAGE)/13_final.v

# The ECO's hand-off folder read back as a parent would, as for the frozen
# block's
ECO_HANDOFF_READ := $(ECO_DIR)/handoff-read

.PHONY: eco-handoff-read eco-abstract-compare
eco-handoff-read: $(ECO_HANDOFF)/README.txt $(TECH_SETUP)
	@mkdir -p $(ECO_HANDOFF_READ)
	@HANDOFF_DIR=$(ECO_HANDOFF) TECH_DIR=$(TECH_DIR) OUT_DIR=$(ECO_HANDOFF_READ) \
	    $(OPENROAD) scripts/handoff_read.tcl > $(ECO_HANDOFF_READ)/openroad.log 2>&1; \
	    grep '^handoff_read' $(ECO_HANDOFF_READ)/openroad.log; \
	    tail -1 $(ECO_HANDOFF_READ)/openroad.log | grep -q '^HANDOFF READ DONE$$'
	@for corner in SS FF; do \
	    HANDOFF_DIR=$(ECO_HANDOFF) TECH_DIR=$(TECH_DIR) CORNER=$$corner MODE=func \
	        nice sta -no_splash -exit scripts/handoff_sta.tcl > $(ECO_HANDOFF_READ)/sta_$$corner.log 2>&1; \
	    grep '^handoff_sta' $(ECO_HANDOFF_READ)/sta_$$corner.log; \
	    tail -1 $(ECO_HANDOFF_READ)/sta_$$corner.log | grep -q '^HANDOFF STA DONE$$' || exit 1; \
	done

# The abstract LEF of the ECO's block against the frozen block's
eco-abstract-compare: $(ECO_VIEWS)/$(DESIGN).def $(VIEW_DIR)/$(DESIGN).def
	@if cmp -s $(VIEW_DIR)/$(DESIGN).lef $(ECO_VIEWS)/$(DESIGN).lef; then \
	    echo "eco-abstract-compare: the abstract LEF of the ECO's block equals the frozen block's"; \
	else \
	    diff $(VIEW_DIR)/$(DESIGN).lef $(ECO_VIEWS)/$(DESIGN).lef | head -20; \
	    echo "eco-abstract-compare: the abstract LEFs differ"; exit 1; \
	fi
