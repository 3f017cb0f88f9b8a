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

ci-function:
	nice signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(FUNCTION_THREADS) --out $(BUILD)/signoff-ci

ci-bench:
	$(MAKE) -j $(BENCH_JOBS) --no-print-directory bench xcheck verify-fault-xcheck bench-faults

ci-flow:
	$(MAKE) -j $(CI_JOBS) --no-print-directory flow-ci

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every result from the committed files: the flow to GDS and the views, the
# project's own checks, the whole sign-off run, and the stage margins on the
# flow's reports. Every part runs, so that one miss does not hide another.
# SIGNOFF_FLAGS=--record writes runs/signoff.csv for the record check.
SIGNOFF_FLAGS ?=

.PHONY: signoff own-checks
signoff: gds views
	$(MAKE) -k own-checks; own=$$?; \
	nice signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS); run=$$?; \
	$(MAKE) stage-margins; margins=$$?; \
	test $$own -eq 0 -a $$run -eq 0 -a $$margins -eq 0

own-checks:
	$(MAKE) check-floorplan check-slvt xcheck scan-flush clock-report layer-rc

include flow/flow.mk
include model/model.mk
include tb/bench.mk
include scripts/checks.mk
include scripts/verify.mk
include scripts/own.mk
include scripts/tech.mk

# Picture of the routed block for the records
ROUTE_PICTURE ?= $(REPORT_DIR)/13_final_routed.png

.PHONY: route-picture
route-picture: $(TECH_SETUP)
	PICTURE_DB=$(STAGE_DIR)/13_final.odb PICTURE=$(ROUTE_PICTURE) TECH_DIR=$(TECH_DIR) QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) scripts/route_picture.tcl > $(LOG_DIR)/13_route_picture.log 2>&1
