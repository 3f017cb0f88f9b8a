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

SIGNOFF_CONFIG := signoff/$(DESIGN).toml

.PHONY: ci ci-function ci-checks
ci: ci-function flow-ci ci-checks

ci-function:
	nice signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff-ci

ci-checks:
	$(MAKE) xcheck verify-faults check-cases

include flow/flow.mk
include model/model.mk
include tb/bench.mk
include scripts/checks.mk
include scripts/verify.mk
