# ============================================================================
# Makefile : build and run the Murphi models
# ============================================================================

BUILD   ?= ../../build/murphi
THREADS ?= 4
LIMIT   ?= 300

RUMUR   := rumur
CC      := gcc
CFLAGS  := -O2 -mcx16

MODELS  := rp_handshake set_pipeline

.PHONY: all model clean
.PRECIOUS: $(BUILD)/%.c $(BUILD)/%.bin

all model: $(MODELS:%=$(BUILD)/%.result)

$(BUILD):
	mkdir -p $@

# ----------------------------------------------------------------------------
# Generate, compile, run
# ----------------------------------------------------------------------------

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuttering --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A time-out, an error trace or a missing summary line all fail the target.
$(BUILD)/%.result: $(BUILD)/%.bin
	rm -f $@
	/usr/bin/time -f '%e s' -o $(BUILD)/$*.time timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 \
	  || { grep -v 'further liveness\|states explored' $(BUILD)/$*.log | tail -40; exit 1; }
	grep -q 'No error found' $(BUILD)/$*.log
	{ grep -E '^[[:space:]]*[0-9]+ states, ' $(BUILD)/$*.log; cat $(BUILD)/$*.time; } > $@
	@echo "$*: `tr '\n' ' ' < $@`"

clean:
	rm -f $(MODELS:%=$(BUILD)/%.c) $(MODELS:%=$(BUILD)/%.bin) \
	      $(MODELS:%=$(BUILD)/%.log) $(MODELS:%=$(BUILD)/%.time) \
	      $(MODELS:%=$(BUILD)/%.result)
