# ============================================================================
# flow.mk
# Technology set-up and flow stages, redone on content change
# ============================================================================
# Included by the top Makefile, which sets DESIGN, BUILD and THREADS.

FLOW_HOME  ?= /opt/orfs/flow
KIT        := $(FLOW_HOME)/platforms/asap7
TECH_DIR   := $(BUILD)/tech
STAGE_DIR  := $(BUILD)/$(DESIGN)
REPORT_DIR := $(STAGE_DIR)/reports
LOG_DIR    := $(STAGE_DIR)/logs
STAMP_DIR  := $(BUILD)/stamps
PYTHON     ?= python3
OPENROAD   := nice openroad -no_init -exit
YOSYS      := nice yosys

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["flow"]["sdc"]))')

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the hash of one file and is rewritten only when the hash
# changes, so its date moves only with the content. Stages depend on stamps.
stamps = $(addprefix $(STAMP_DIR)/,$(addsuffix .sha,$(1)))

$(STAMP_DIR)/%.sha: FORCE
	@mkdir -p $(dir $@)
	@test -f $* || { echo "flow: missing input $*"; exit 1; }
	@sha256sum $* | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis reads the top, the file list and the clocks of design.json, and
# not the bench entries.
$(STAMP_DIR)/design.synth.sha: FORCE
	@mkdir -p $(dir $@)
	@$(PYTHON) -c 'import json; d = json.load(open("design.json")); print(d["top"], d["files"], d.get("inc"), d.get("clocks"))' \
	    | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Each stage depends only on its own settings section of flow/settings.tcl.
$(STAMP_DIR)/settings.%.sha: FORCE
	@mkdir -p $(dir $@)
	@grep -E '^set ($*|design)\b' flow/settings.tcl | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Technology set-up
# ----------------------------------------------------------------------------

TECH_SETUP := $(TECH_DIR)/setup.tcl

$(TECH_SETUP): $(call stamps,flow/tech/make_tech.tcl flow/tech/dont_use.txt flow/tech/layer_rc_fit.tcl)
	@mkdir -p $(TECH_DIR)
	tclsh flow/tech/make_tech.tcl $(KIT) $(TECH_DIR) flow/tech/dont_use.txt

.PHONY: tech
tech: $(TECH_SETUP)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

STAGE_ENV  = TECH_DIR=$(TECH_DIR) STAGE_DIR=$(STAGE_DIR) REPORT_DIR=$(REPORT_DIR) THREADS=$(THREADS) TMPDIR=/tmp
TECH_INPUT = $(call stamps,flow/tech/make_tech.tcl flow/tech/dont_use.txt flow/tech/layer_rc_fit.tcl) $(TECH_SETUP)
COMMON     = $(call stamps,flow/common.tcl) $(TECH_INPUT)
TIMED      = $(COMMON) $(call stamps,$(SDC_FILES))

# Stage outputs are stamped too, once they exist.
STAGE_OUTPUTS := 1_synth.v 2_floorplan.odb 3_scan.odb 4_taps.odb 5_pdn.odb 6_place.odb 7_chains.odb \
                 8_repair.odb 9_detail.odb 10_cts.odb 11_groute.odb 12_route.odb 13_final.odb
$(foreach output,$(STAGE_OUTPUTS),$(eval $(STAMP_DIR)/$(STAGE_DIR)/$(output).sha: $(STAGE_DIR)/$(output)))

define run_openroad
	@mkdir -p $(REPORT_DIR) $(LOG_DIR)
	$(STAGE_ENV) $(OPENROAD) $(1) > $(LOG_DIR)/$(2).log 2>&1 || { tail -20 $(LOG_DIR)/$(2).log; exit 1; }
endef

$(STAGE_DIR)/1_synth.v: $(call stamps,$(RTL_FILES) flow/synth.tcl) $(STAMP_DIR)/design.synth.sha \
                        $(STAMP_DIR)/settings.synth.sha $(TECH_INPUT)
	@mkdir -p $(REPORT_DIR) $(LOG_DIR)
	$(STAGE_ENV) RTL_FILES="$(RTL_FILES)" $(YOSYS) -c flow/synth.tcl > $(LOG_DIR)/1_synth.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/1_synth.log; exit 1; }

$(STAGE_DIR)/2_floorplan.odb: $(call stamps,$(STAGE_DIR)/1_synth.v flow/floorplan.tcl flow/macros.tcl flow/pins.tcl) \
                              $(STAMP_DIR)/settings.floorplan.sha $(STAMP_DIR)/settings.scan.sha $(COMMON)
	$(call run_openroad,flow/floorplan.tcl,2_floorplan)

$(STAGE_DIR)/3_scan.odb: $(call stamps,$(STAGE_DIR)/2_floorplan.odb flow/scan_swap.tcl) $(COMMON)
	$(call run_openroad,flow/scan_swap.tcl,3_scan)

$(STAGE_DIR)/4_taps.odb: $(call stamps,$(STAGE_DIR)/3_scan.odb flow/taps.tcl) \
                         $(STAMP_DIR)/settings.floorplan.sha $(STAMP_DIR)/settings.pdn.sha $(COMMON)
	$(call run_openroad,flow/taps.tcl,4_taps)

$(STAGE_DIR)/5_pdn.odb: $(call stamps,$(STAGE_DIR)/4_taps.odb flow/pdn.tcl) \
                        $(STAMP_DIR)/settings.floorplan.sha $(STAMP_DIR)/settings.pdn.sha $(COMMON)
	$(call run_openroad,flow/pdn.tcl,5_pdn)

$(STAGE_DIR)/6_place.odb: $(call stamps,$(STAGE_DIR)/5_pdn.odb flow/place.tcl) \
                          $(STAMP_DIR)/settings.place.sha $(TIMED)
	$(call run_openroad,flow/place.tcl,6_place)

$(STAGE_DIR)/7_chains.odb: $(call stamps,$(STAGE_DIR)/6_place.odb flow/scan_chains.tcl) \
                           $(STAMP_DIR)/settings.scan.sha $(TIMED)
	$(call run_openroad,flow/scan_chains.tcl,7_chains)

$(STAGE_DIR)/8_repair.odb: $(call stamps,$(STAGE_DIR)/7_chains.odb flow/repair.tcl) \
                           $(STAMP_DIR)/settings.place.sha $(TIMED)
	$(call run_openroad,flow/repair.tcl,8_repair)

$(STAGE_DIR)/9_detail.odb: $(call stamps,$(STAGE_DIR)/8_repair.odb flow/detail.tcl flow/picture.tcl) $(TIMED)
	$(call run_openroad,flow/detail.tcl,9_detail)
	PICTURE_DB=$@ PICTURE=$(REPORT_DIR)/9_detail.png TECH_DIR=$(TECH_DIR) QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) flow/picture.tcl > $(LOG_DIR)/9_picture.log 2>&1

$(STAGE_DIR)/9_detail.v: $(STAGE_DIR)/9_detail.odb

$(STAGE_DIR)/10_cts.odb: $(call stamps,$(STAGE_DIR)/9_detail.odb flow/cts.tcl) \
                         $(STAMP_DIR)/settings.cts.sha $(STAMP_DIR)/settings.place.sha $(TIMED)
	$(call run_openroad,flow/cts.tcl,10_cts)

$(STAGE_DIR)/11_groute.odb: $(call stamps,$(STAGE_DIR)/10_cts.odb flow/groute.tcl) \
                            $(STAMP_DIR)/settings.route.sha $(STAMP_DIR)/settings.cts.sha $(STAMP_DIR)/settings.place.sha $(TIMED)
	$(call run_openroad,flow/groute.tcl,11_groute)

$(STAGE_DIR)/12_route.odb: $(call stamps,$(STAGE_DIR)/11_groute.odb flow/route.tcl) \
                           $(STAMP_DIR)/settings.route.sha $(TIMED)
	$(call run_openroad,flow/route.tcl,12_route)

$(STAGE_DIR)/13_final.odb: $(call stamps,$(STAGE_DIR)/12_route.odb flow/extract.tcl flow/eco.tcl) \
                           $(STAMP_DIR)/settings.eco.sha $(STAMP_DIR)/settings.route.sha $(STAMP_DIR)/settings.cts.sha $(TIMED)
	EXTRACT_DB=$(STAGE_DIR)/12_route.odb EXTRACT_SPEF=$(STAGE_DIR)/12_route.spef $(STAGE_ENV) \
	    $(OPENROAD) flow/extract.tcl > $(LOG_DIR)/12_extract.log 2>&1 || { tail -20 $(LOG_DIR)/12_extract.log; exit 1; }
	$(call run_openroad,flow/eco.tcl,13_final)
	PICTURE_DB=$@ PICTURE=$(REPORT_DIR)/13_final.png TECH_DIR=$(TECH_DIR) QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) flow/picture.tcl > $(LOG_DIR)/13_picture.log 2>&1

# Hand-off views: layout views and parasitics first, then one session a
# mode and one a corner. The DEF stands for them all, so it goes when a
# later session fails.
VIEW_DIR := $(STAGE_DIR)/views

$(VIEW_DIR)/$(DESIGN).def: $(call stamps,$(STAGE_DIR)/13_final.odb flow/views.tcl) $(TIMED)
	$(call run_openroad,flow/views.tcl,14_views)
	for mode in func shift; do \
	    VIEW_MODE=$$mode $(STAGE_ENV) $(OPENROAD) flow/views.tcl > $(LOG_DIR)/14_views_$$mode.log 2>&1 \
	        || { tail -20 $(LOG_DIR)/14_views_$$mode.log; rm -f $@; exit 1; }; \
	done
	for corner in ss tt ff; do \
	    VIEW_CORNER=$$corner $(STAGE_ENV) $(OPENROAD) flow/views.tcl > $(LOG_DIR)/14_views_$$corner.log 2>&1 \
	        || { tail -20 $(LOG_DIR)/14_views_$$corner.log; rm -f $@; exit 1; }; \
	done

$(STAGE_DIR)/13_final.gds: $(call stamps,flow/gds.py) $(VIEW_DIR)/$(DESIGN).def
	$${PYTHON_EXE:-python3} flow/gds.py $(KIT)/KLayout/asap7.lyt $(CURDIR)/$(TECH_DIR)/asap7_merged.lef \
	    $(VIEW_DIR)/$(DESIGN).def $@ $$(echo 'source $(TECH_SETUP); puts $$tech(gds)' | tclsh) > $(LOG_DIR)/14_gds.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/14_gds.log; exit 1; }
	cp $@ $(VIEW_DIR)/$(DESIGN).gds

# Hand-off folder: the views a parent block reads, and a list of them
HANDOFF_DIR  := $(BUILD)/handoff
HANDOFF_READ := $(BUILD)/handoff-read

$(HANDOFF_DIR)/README.txt: $(call stamps,flow/handoff.py) $(STAGE_DIR)/13_final.gds $(VIEW_DIR)/$(DESIGN).def
	$(PYTHON) flow/handoff.py $(DESIGN) $(VIEW_DIR) $(HANDOFF_DIR)

# The folder read back as a parent would: LEF and Liberty into OpenROAD, the
# netlist with its SPEF and func SDC into OpenSTA at SS and at FF
.PHONY: handoff handoff-read
handoff: $(HANDOFF_DIR)/README.txt

handoff-read: $(HANDOFF_DIR)/README.txt $(TECH_SETUP)
	@mkdir -p $(HANDOFF_READ)
	@HANDOFF_DIR=$(HANDOFF_DIR) TECH_DIR=$(TECH_DIR) OUT_DIR=$(HANDOFF_READ) \
	    $(OPENROAD) scripts/handoff_read.tcl > $(HANDOFF_READ)/openroad.log 2>&1; \
	    grep '^handoff_read' $(HANDOFF_READ)/openroad.log; \
	    tail -1 $(HANDOFF_READ)/openroad.log | grep -q '^HANDOFF READ DONE$$'
	@for corner in SS FF; do \
	    HANDOFF_DIR=$(HANDOFF_DIR) TECH_DIR=$(TECH_DIR) CORNER=$$corner MODE=func \
	        nice sta -no_splash -exit scripts/handoff_sta.tcl > $(HANDOFF_READ)/sta_$$corner.log 2>&1; \
	    grep '^handoff_sta' $(HANDOFF_READ)/sta_$$corner.log; \
	    tail -1 $(HANDOFF_READ)/sta_$$corner.log | grep -q '^HANDOFF STA DONE$$' || exit 1; \
	done

# The abstract in a parent of its own, every pin routed to a parent port
.PHONY: handoff-route
handoff-route: handoff-read
	@HANDOFF_DIR=$(HANDOFF_DIR) TECH_DIR=$(TECH_DIR) OUT_DIR=$(HANDOFF_READ) THREADS=$(THREADS) \
	    $(OPENROAD) scripts/handoff_route.tcl > $(HANDOFF_READ)/route.log 2>&1; \
	    grep -E '^(handoff_route|\[ERROR)' $(HANDOFF_READ)/route.log; \
	    tail -1 $(HANDOFF_READ)/route.log | grep -q '^HANDOFF ROUTE DONE$$'

# Pin, supply and scan tables of the integration notes, from a final
# database and the run that made it (RUN='commit 034a432')
TABLES_DB ?= $(STAGE_DIR)/13_final.odb

.PHONY: integration-tables
integration-tables: $(TABLES_DB)
	@test -n "$(RUN)" || { echo "integration-tables: name the run of the database, RUN='commit ...'"; exit 1; }
	TABLES_DB=$(TABLES_DB) TABLES_RUN="$(RUN)" TABLES_OUT=doc \
	    $(OPENROAD) scripts/integration_tables.tcl > $(BUILD)/integration_tables.log 2>&1 \
	    || { tail -20 $(BUILD)/integration_tables.log; exit 1; }

.PHONY: synth floorplan scan taps pdn place chains repair detail cts groute route final views gds
synth:     $(STAGE_DIR)/1_synth.v
floorplan: $(STAGE_DIR)/2_floorplan.odb
scan:      $(STAGE_DIR)/3_scan.odb
taps:      $(STAGE_DIR)/4_taps.odb
pdn:       $(STAGE_DIR)/5_pdn.odb
place:     $(STAGE_DIR)/6_place.odb
chains:    $(STAGE_DIR)/7_chains.odb
repair:    $(STAGE_DIR)/8_repair.odb
detail:    $(STAGE_DIR)/9_detail.odb
cts:       $(STAGE_DIR)/10_cts.odb
groute:    $(STAGE_DIR)/11_groute.odb
route:     $(STAGE_DIR)/12_route.odb
final:     $(STAGE_DIR)/13_final.odb
views:     $(VIEW_DIR)/$(DESIGN).def
gds:       $(STAGE_DIR)/13_final.gds

# ----------------------------------------------------------------------------
# CI: the flow through placement, own checks, early sign-off
# ----------------------------------------------------------------------------

# CI stops after the chain stage and legalizes that placement for its
# checks. Repair, detailed placement and the SLVT share belong to the whole
# flow. scan_flush writes its own netlist from the chain database.
CI_DB := $(STAGE_DIR)/ci_legal.odb

$(CI_DB): $(call stamps,$(STAGE_DIR)/7_chains.odb flow/legalize.tcl) $(COMMON)
	$(call run_openroad,flow/legalize.tcl,ci_legal)

.PHONY: flow-ci signoff-early
flow-ci: $(CI_DB)
	$(MAKE) CHECK_DB=$(CI_DB) EARLY_DB=$(CI_DB) \
	    signoff-early scan-flush verify-fault-scan check-cases check-floorplan check-tech check-tech-faults

EARLY_DB ?= $(STAGE_DIR)/9_detail.odb
signoff-early: $(EARLY_DB)
	nice signoff run -j $(THREADS) signoff/$(DESIGN).toml --early $< --out $(BUILD)/signoff-early
