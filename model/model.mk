# ============================================================================
# model.mk
# Murphi model checks of the write and ring protocols
# ============================================================================

BUILD         ?= build
MODEL_DIR     := $(BUILD)/model
MODELS        := write_order write_pipe ring_handshake
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
FULL_TIMEOUT  := 1800
RUMUR         := rumur
MODEL_CC      := cc
MODEL_CFLAGS  := -O2 -mcx16
RUMUR_FLAGS   := --deadlock-detection stuck --pack-state off --colour off

.PHONY: model model-faults model-full $(addprefix model-,$(MODELS))

model: $(addprefix model-,$(MODELS))

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

# $(1) run name, $(2) source, $(3) sed script, $(4) threads, $(5) timeout.
# The exit status lands in run.status. Only the verifier is timed.
define model_run
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	sed -e '$(3)' $(2) > $(MODEL_DIR)/$(1).m
	$(RUMUR) $(RUMUR_FLAGS) --threads $(4) --output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
	@status=0; \
	timeout $(5) nice $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1 || status=$$?; \
	echo $$status > $(MODEL_DIR)/$(1).status
endef

# Pass only on a complete search without error
define model_pass
	@status=$$(cat $(MODEL_DIR)/$(1).status); \
	grep -E 'states, .* rules fired' $(MODEL_DIR)/$(1).log || true; \
	if [ "$$status" = 124 ]; then \
	  echo "model $(1): FAIL, still running after $(2) s"; exit 1; \
	elif [ "$$status" = 0 ] && grep -q 'No error found' $(MODEL_DIR)/$(1).log; then \
	  echo "model $(1): pass"; \
	else \
	  echo "model $(1): FAIL, status $$status, see $(MODEL_DIR)/$(1).log"; exit 1; \
	fi
endef

# Pass only when the verifier stops on the expected error, never on a
# crash, a timeout or a search that finds nothing.
define model_fail
	@status=$$(cat $(MODEL_DIR)/$(1).status); \
	grep -E 'states, .* rules fired' $(MODEL_DIR)/$(1).log || true; \
	if [ "$$status" = 1 ] && grep -q 'error(s) found' $(MODEL_DIR)/$(1).log && \
	   grep -qF '$(2)' $(MODEL_DIR)/$(1).log; then \
	  echo "model $(1): fails as expected with '$(2)'"; \
	else \
	  echo "model $(1): FAIL, status $$status, expected '$(2)', see $(MODEL_DIR)/$(1).log"; exit 1; \
	fi
endef

# ----------------------------------------------------------------------------
# Model checks
# ----------------------------------------------------------------------------

$(addprefix model-,$(MODELS)): model-%: model/%.m
	$(call model_run,$*,$<,,$(MODEL_THREADS),$(MODEL_TIMEOUT))
	$(call model_pass,$*,$(MODEL_TIMEOUT))

# Write pipeline with the two-entry input buffer of the design
model-full: model/write_pipe.m
	$(call model_run,write_pipe_full,$<,s/^\(  BUFFER: *\)1;/\12;/,$(MODEL_THREADS),$(FULL_TIMEOUT))
	@grep -q '^  BUFFER: *2;' $(MODEL_DIR)/write_pipe_full.m
	$(call model_pass,write_pipe_full,$(FULL_TIMEOUT))

# ----------------------------------------------------------------------------
# Fault runs
# ----------------------------------------------------------------------------

# One thread, so that the search is breadth first and the trace is the
# shortest one.
# $(1) model, $(2) fault number, $(3) expected error
define model_fault
.PHONY: model-fault-$(1)-$(2)
model-faults: model-fault-$(1)-$(2)
model-fault-$(1)-$(2): model/$(1).m
	$$(call model_run,$(1)_fault$(2),$$<,s/^\(  FAULT: *\)0;/\1$(2);/,1,$(MODEL_TIMEOUT))
	@grep -q '^  FAULT: *$(2);' $(MODEL_DIR)/$(1)_fault$(2).m
	$$(call model_fail,$(1)_fault$(2),$(3))
endef

$(eval $(call model_fault,write_order,1,writes to one register commit out of order))
$(eval $(call model_fault,write_order,2,no write is lost))
$(eval $(call model_fault,write_pipe,1,no write is lost))
$(eval $(call model_fault,write_pipe,2,old-value read waits past the bound))
$(eval $(call model_fault,write_pipe,3,no write is lost))
$(eval $(call model_fault,write_pipe,4,read returns the wrong tag))
$(eval $(call model_fault,ring_handshake,1,handshake busy at the first edge after a ring reset))
$(eval $(call model_fault,ring_handshake,2,core sees a request that was not made))
$(eval $(call model_fault,ring_handshake,3,enables keep the last update))
$(eval $(call model_fault,ring_handshake,4,segment loads the snapshot while it changes))
$(eval $(call model_fault,ring_handshake,5,handshake busy at the first edge after a ring reset))
$(eval $(call model_fault,ring_handshake,6,segment loads a snapshot not taken for its request))
$(eval $(call model_fault,ring_handshake,7,handshakes finish and the reload is applied))
$(eval $(call model_fault,ring_handshake,8,update sampled while busy is lost))
$(eval $(call model_fault,ring_handshake,9,enables keep the last update))
