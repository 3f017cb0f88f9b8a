# ============================================================================
# Makefile
# Amethyst-VRF build, flow and sign-off targets
# ============================================================================

SHELL       := /bin/bash
DESIGN      := amethyst_vrf
BUILD       := build
THREADS     ?= 8
export TMPDIR := /tmp

.PHONY: all
all: signoff

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG   := signoff/$(DESIGN).toml
ECO_CONFIG       := signoff/$(DESIGN)_eco.toml
CI_JOBS          := 4
BENCH_JOBS       := 2
FUNCTION_THREADS := 6

.PHONY: ci ci-function ci-bench ci-flow

# The function checks, the bench runs and the flow go side by side. Each
# tool keeps its own fixed thread count, so the results do not depend on
# which parts overlap. The bench and the flow each get a job server of their
# own (make warns that -j is forced in a sub-make): with one server for all
# three, the bench builds held every job slot and the flow's first stage
# waited five minutes for one.
ci:
	$(MAKE) -j 3 --output-sync=target --no-print-directory ci-function ci-bench ci-flow

ci-function: eco-src
	nice signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(FUNCTION_THREADS) --out $(BUILD)/signoff-ci; \
	frozen=$$?; \
	nice signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(FUNCTION_THREADS) --out $(BUILD)/signoff-ci-eco; \
	eco=$$?; \
	test $$frozen -eq 0 -a $$eco -eq 0

ci-bench:
	$(MAKE) -j $(BENCH_JOBS) --no-print-directory bench xcheck verify-fault-xcheck bench-faults eco-formal eco-formal-faults drc-draws-case

ci-flow:
	$(MAKE) -j $(CI_JOBS) --no-print-directory flow-ci

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every result from the committed files: the frozen flow to GDS and the
# views, the counter ECO on its routed block, the project's own checks on
# both, both sign-off runs side by side, and the stage margins on the frozen
# flow's reports. Every part runs, so that one miss does not hide another.
# The ECO configuration's files.synth is the patched RTL's synthesis, which
# no ECO stage reads, so it is named here.
# SIGNOFF_FLAGS=--record writes runs/signoff.csv for the record check.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS  ?= $(shell echo $$(( $(THREADS) / 2 > 1 ? $(THREADS) / 2 : 1 )))
ECO_OUT       ?= $(BUILD)/signoff/$(DESIGN)_eco

.PHONY: signoff own-checks eco-own-checks
signoff: gds views eco-synth eco-gds eco-views
	$(MAKE) -k own-checks; own=$$?; \
	$(MAKE) -k eco-own-checks; eco_own=$$?; \
	nice signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) > $(BUILD)/signoff-frozen.log 2>&1 & \
	frozen_pid=$$!; \
	nice signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --out $(ECO_OUT) $(SIGNOFF_FLAGS) > $(BUILD)/signoff-eco.log 2>&1; eco_run=$$?; \
	wait $$frozen_pid; run=$$?; \
	tail -3 $(BUILD)/signoff-frozen.log; tail -3 $(BUILD)/signoff-eco.log; \
	$(MAKE) stage-margins; margins=$$?; \
	test $$own -eq 0 -a $$eco_own -eq 0 -a $$run -eq 0 -a $$eco_run -eq 0 -a $$margins -eq 0

own-checks:
	$(MAKE) check-floorplan check-slvt xcheck scan-flush clock-report layer-rc

# The ECO's block: the X check on the patched RTL, the scan flush on its
# netlist, the clock report and the SLVT share, and the counter proof.
eco-own-checks: eco-final
	$(MAKE) eco-xcheck eco-scan-flush eco-formal
	$(MAKE) clock-report CLOCK_DB=$(ECO_STAGE)/13_final.odb OWN_DIR=$(ECO_DIR)/own
	$(MAKE) check-slvt CHECK_NETLIST=$(ECO_STAGE)/13_final.v

include flow/flow.mk
include model/model.mk
include tb/bench.mk
include scripts/checks.mk
include scripts/verify.mk
include scripts/own.mk
include scripts/tech.mk
include eco/eco.mk
include eco/formal.mk
include scripts/drc_draws.mk

# Picture of the routed block for the records
ROUTE_PICTURE ?= $(REPORT_DIR)/13_final_routed.png

.PHONY: route-picture
route-picture: $(TECH_SETUP)
	PICTURE_DB=$(STAGE_DIR)/13_final.odb PICTURE=$(ROUTE_PICTURE) TECH_DIR=$(TECH_DIR) QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) scripts/route_picture.tcl > $(LOG_DIR)/13_route_picture.log 2>&1
