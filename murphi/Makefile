# ---------------------------------------------------------------------------
# Makefile : Murphi models of slot hand-off and SDRAM scheduler
# ---------------------------------------------------------------------------

ROOT    := $(abspath ..)
BUILD   ?= $(ROOT)/build/murphi
RUMUR   ?= rumur
CC      ?= cc
CFLAGS  := -std=c11 -O2 -mcx16
TIMEOUT ?= 900

# Threads of a design run, 0 takes every hardware thread
THREADS ?= 0

# 0 checks the design, any other value runs one broken variant, which fails
SLOTS_FAULT ?= 0
SCHED_FAULT ?= 0

SLOTS_FAULTS := 1 2 3 4 5 6 7 8
SCHED_FAULTS := 1 2 3 4

.PHONY: model slots sched faults rumur

model: slots sched

rumur:
	@command -v $(RUMUR) > /dev/null || { echo "FAIL: $(RUMUR) is missing (apt-get install rumur)"; exit 1; }

# ===========================================================================
# One model with one FAULT value: generate, compile, run, judge
# ===========================================================================
# $(1) model, $(2) fault, $(3) extra rumur options
define verifier
	mkdir -p $(BUILD)
	sed 's/^  FAULT\( *\): 0;/  FAULT\1: $(2);/' $(1).m > $(BUILD)/$(1)_$(2).m
	grep -q '^  FAULT *: $(2);' $(BUILD)/$(1)_$(2).m
	$(RUMUR) --quiet --deadlock-detection stuck $(3) $(BUILD)/$(1)_$(2).m -o $(BUILD)/$(1)_$(2).c
	$(CC) $(CFLAGS) $(BUILD)/$(1)_$(2).c -o $(BUILD)/$(1)_$(2) -lpthread
endef

# $(1) model, $(2) fault
define judge_pass
	@status=0; timeout $(TIMEOUT) $(BUILD)/$(1)_$(2) > $(BUILD)/$(1)_$(2).log 2>&1 || status=$$?; \
	grep -A2 "State Space Explored" $(BUILD)/$(1)_$(2).log | tail -1; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$(1)_$(2).log; then \
	    grep -m1 -A2 "error trace for" $(BUILD)/$(1)_$(2).log | tail -1; \
	    grep "not hit" $(BUILD)/$(1)_$(2).log; \
	    echo "FAIL: $(1) with FAULT $(2) (exit $$status), see $(BUILD)/$(1)_$(2).log"; exit 1; \
	fi; \
	echo "PASS: $(1)"
endef

# $(1) model, $(2) fault
define judge_fault
	@status=0; timeout $(TIMEOUT) $(BUILD)/$(1)_$(2) > $(BUILD)/$(1)_$(2).log 2>&1 || status=$$?; \
	reason=$$(grep -m1 -A2 "error trace for" $(BUILD)/$(1)_$(2).log | tail -1 | sed 's/^[[:space:]]*//'); \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ] || [ -z "$$reason" ]; then \
	    echo "FAIL: $(1) FAULT $(2) was not caught (exit $$status)"; exit 1; \
	fi; \
	echo "caught: $(1) FAULT $(2): $$reason"
endef

slots: rumur
	$(call verifier,slots,$(SLOTS_FAULT),--threads $(THREADS))
	$(call judge_pass,slots,$(SLOTS_FAULT))

sched: rumur
	$(call verifier,sdram_sched,$(SCHED_FAULT),--threads $(THREADS))
	$(call judge_pass,sdram_sched,$(SCHED_FAULT))

# ===========================================================================
# Every broken variant must be caught. One thread gives the shortest trace.
# ===========================================================================
faults: $(SLOTS_FAULTS:%=slots-fault-%) $(SCHED_FAULTS:%=sched-fault-%)

slots-fault-%: rumur
	$(call verifier,slots,$*,--threads 1)
	$(call judge_fault,slots,$*)

sched-fault-%: rumur
	$(call verifier,sdram_sched,$*,--threads 1)
	$(call judge_fault,sdram_sched,$*)
