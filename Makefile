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

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The flow reaches detailed placement; the clock tree and routing stages are
# not part of the default build until they complete.
.PHONY: signoff
signoff: detail
	$(MAKE) check-floorplan check-slvt xcheck scan-flush
	nice signoff run $(SIGNOFF_CONFIG) -j $(THREADS)

include flow/flow.mk
include model/model.mk
include tb/bench.mk
include scripts/checks.mk
include scripts/verify.mk
