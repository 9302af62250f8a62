# ---------------------------------------------------------------------------
# Makefile : SDRAM controller smoke test, pin check and timing alone
# ---------------------------------------------------------------------------

ROOT   := $(abspath ../../..)
BUILD  ?= $(ROOT)/build/sdram
PYTHON ?= python3
SEEDS  ?= 1 2 3 4 5 6 7 8

CORE := sdram_core sdram_control sdram_copy sdram_sched sdram_walk tile_addr tmr_vote rst_fanout

.PHONY: all smoke pack ooc ooc-far

all: smoke pack

smoke:
	$(PYTHON) run_smoke.py --build $(BUILD)/smoke

pack:
	$(PYTHON) pack_check.py --build $(BUILD)/pack

# ===========================================================================
# Timing alone: sdram_core at LOG2N = 12, every clock at 166 MHz
# ===========================================================================
ooc:
	mkdir -p $(BUILD)/ooc
	yosys -q -l $(BUILD)/ooc/synth.log -p "read_verilog $(CORE:%=$(ROOT)/rtl/%.v); \
	    synth_ecp5 -nowidelut -top sdram_core -json $(BUILD)/ooc/core.json; \
	    tee -o $(BUILD)/ooc/utilization.txt stat"
	for seed in $(SEEDS); do \
	    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 166 \
	        --seed $$seed --json $(BUILD)/ooc/core.json -l $(BUILD)/ooc/pnr_$$seed.log \
	        > /dev/null 2>&1 & \
	done; wait
	@fail=0; for seed in $(SEEDS); do \
	    line=$$(grep "Max frequency for clock 'clk'" $(BUILD)/ooc/pnr_$$seed.log | tail -1); \
	    echo "seed $$seed: $$line"; \
	    echo "$$line" | grep -q PASS || fail=1; \
	done; exit $$fail

# ===========================================================================
# Timing with the copies far from the queues, clk at 125 MHz
# ===========================================================================
# ooc_far.py places the copies and the write queues where the routed engine
# has them, so the routes between them cross the die as there.
ooc-far:
	mkdir -p $(BUILD)/far
	yosys -q -l $(BUILD)/far/synth.log -p "read_verilog $(CORE:%=$(ROOT)/rtl/%.v); \
	    synth_ecp5 -nowidelut -top sdram_core -json $(BUILD)/far/core.json"
	for seed in $(SEEDS); do \
	    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 125 \
	        --pre-pack $(ROOT)/tb/unit/sdram_smoke/ooc_far.py --seed $$seed \
	        --json $(BUILD)/far/core.json -l $(BUILD)/far/pnr_$$seed.log > $(BUILD)/far/place_$$seed.txt 2>&1 & \
	done; wait
	@fail=0; for seed in $(SEEDS); do \
	    grep "^ooc_far:" $(BUILD)/far/place_$$seed.txt || fail=1; \
	    line=$$(grep "Max frequency for clock 'clk'" $(BUILD)/far/pnr_$$seed.log | tail -1); \
	    echo "seed $$seed: $$line"; \
	    echo "$$line" | grep -q PASS || fail=1; \
	done; exit $$fail
