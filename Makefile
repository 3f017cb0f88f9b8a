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

include flow/flow.mk
include model/model.mk
include tb/bench.mk
include scripts/checks.mk
include scripts/verify.mk
