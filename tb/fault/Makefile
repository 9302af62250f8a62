# ---------------------------------------------------------------------------
# Makefile : upset campaigns on triplicated state and SECDED RAMs
# ---------------------------------------------------------------------------
ROOT   := $(abspath ../..)
BUILD  ?= $(ROOT)/build/fault
PYTHON ?= python3
MODEL  ?= $(ROOT)/build/model/csar_model
JOBS   ?=
RUNNER := $(PYTHON) $(ROOT)/tools/fault_inject.py --build $(BUILD) $(if $(JOBS),--jobs $(JOBS))

.PHONY: fault full plant voting observe engine engine-short

fault:
	$(RUNNER)

full:
	$(RUNNER) --full

# Upsets outside the protection, each campaign passes when it reports them
plant: voting
	$(RUNNER) --plant

# Wrong lists of voted ports, which must stop their campaigns
voting:
	mkdir -p $(BUILD)
	! $(RUNNER) --only '^mem_drain$$' --voted mem_drain=request,walk_slot,walk_index \
	    --only '^sdram_control$$' --voted sdram_control=link,out > $(BUILD)/voting.txt
	cat $(BUILD)/voting.txt
	grep -q "mem_drain: cannot run (port flush carries one field per copy" $(BUILD)/voting.txt
	grep -q "sdram_control: cannot run (voted port out is not one field per copy" $(BUILD)/voting.txt

observe:
	$(RUNNER) --observe

# Engine upsets in the top-level testbench, every copy bit once
ENGINE := $(PYTHON) $(ROOT)/tools/fault_engine.py --model $(MODEL) --copies '$(TMR_COPIES)' --jobs $(or $(JOBS),5)

engine:
	test -n '$(TMR_COPIES)' || { echo "engine: TMR_COPIES is not set"; exit 1; }
	$(ENGINE) --build $(BUILD)/engine

# Four copy batches, one batch in two copies, one batch of single errors
# and two double errors, drawn from the same list
engine-short:
	test -n '$(TMR_COPIES)' || { echo "engine-short: TMR_COPIES is not set"; exit 1; }
	$(ENGINE) --build $(BUILD)/engine-short --subset 4 --mirrored 1 --doubles 0
