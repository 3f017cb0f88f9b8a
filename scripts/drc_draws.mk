# ============================================================================
# drc_draws.mk
# DRC on further window draws, side by side
# ============================================================================

DRC_DRAWS_MK := $(lastword $(MAKEFILE_LIST))

BUILD      ?= build
PYTHON     ?= python3
DRC_CONFIG ?= signoff/amethyst_vrf.toml
DRC_SEEDS  ?= 2 3 4
DRC_JOBS   ?= 2

DRC_DRAWS := $(foreach seed,$(DRC_SEEDS),$(BUILD)/signoff-drc-seed$(seed))

.PHONY: drc-draws drc-draws-case $(DRC_DRAWS)

# ----------------------------------------------------------------------------
# Draws
# ----------------------------------------------------------------------------

# Every draw runs to its end (-k), so that one failing draw does not hide
# the others, and the summary then reads them all.
drc-draws:
	@test -n "$(strip $(DRC_SEEDS))" || { echo "drc-draws: no seed in DRC_SEEDS"; exit 1; }
	@$(MAKE) -k -j $(words $(DRC_SEEDS)) --no-print-directory -f $(DRC_DRAWS_MK) $(DRC_DRAWS); runs=$$?; \
	    $(PYTHON) scripts/drc_draws.py $(DRC_DRAWS); summary=$$?; \
	    test $$runs -eq 0 -a $$summary -eq 0

# signoff empties its --out folder first, so each log is kept beside it.
$(DRC_DRAWS): $(BUILD)/signoff-drc-seed%:
	@mkdir -p $(BUILD)
	@start=$$(date +%s); \
	    nice signoff run $(DRC_CONFIG) --only drc --seed $* -j $(DRC_JOBS) --out $@ > $@.log 2>&1; status=$$?; \
	    echo "drc-draws: seed $* exit $$status after $$(( $$(date +%s) - start )) s"; \
	    tail -1 $@.log; \
	    test $$status -eq 0

# ----------------------------------------------------------------------------
# Bad case
# ----------------------------------------------------------------------------

# The summary must fail on a report without its drc section.
drc-draws-case:
	@mkdir -p $(BUILD)
	@if $(PYTHON) scripts/drc_draws.py tests/cases/drc_draws_no_drc > $(BUILD)/case_drc_draws.txt 2>&1; then \
	    cat $(BUILD)/case_drc_draws.txt; echo "drc-draws-case: drc_draws passed a report with no drc section"; exit 1; fi
	@grep -q 'FAIL tests/cases/drc_draws_no_drc/report.json has no drc check' $(BUILD)/case_drc_draws.txt \
	    || { cat $(BUILD)/case_drc_draws.txt; echo "drc-draws-case: drc_draws failed for another reason"; exit 1; }
	@echo "drc-draws-case: drc_draws fails on a report with no drc section"
