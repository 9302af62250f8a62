# ---------------------------------------------------------------------------
# Makefile : memory movers smoke test, synthesis and timing alone
# ---------------------------------------------------------------------------

ROOT   := $(abspath ../../..)
RTL    := $(ROOT)/rtl
BUILD  ?= $(ROOT)/build/mem
SEEDS  ?= 1 2 3 4

MOVERS := $(wildcard $(RTL)/mem_*.v)
COMMON := $(RTL)/cdc_crossing_reset.v $(RTL)/cdc_copy.v $(RTL)/cdc_sync.v $(RTL)/cdc_ram.v $(RTL)/gray_decode.v \
          $(RTL)/secded_encode.v $(RTL)/secded_decode.v $(RTL)/tmr_vote.v $(RTL)/rst_fanout.v \
          $(RTL)/lin_copy.v
SDRAM  := $(RTL)/sdram_controller.v $(RTL)/sdram_core.v $(RTL)/sdram_control.v \
          $(RTL)/sdram_copy.v $(RTL)/sdram_sched.v $(RTL)/sdram_walk.v $(RTL)/tile_addr.v \
          $(RTL)/sdram_phy.v $(RTL)/sdram_io_reg.v $(RTL)/sdram_pad.v $(RTL)/sdram_clock_out.v
OTHERS := $(RTL)/lin_staging.v $(RTL)/lin_triple.v $(RTL)/ctl_msg_fifo.v $(RTL)/cdc_fifo.v
MODEL  := $(ROOT)/sim/sdram/sdr_sdram.v

.PHONY: all lint smoke repeats presence fault upset synth ooc bridge

all: lint smoke presence fault upset

lint:
	verilator --lint-only -Wall -I$(RTL) --top-module mem_movers -GLOG2N=6 $(MOVERS) $(COMMON)
	verilator --lint-only -Wall -I$(RTL) --top-module mem_movers -GLOG2N=12 $(MOVERS) $(COMMON)

$(BUILD)/smoke/mem_smoke.vvp: mem_smoke_tb.v $(MOVERS) $(COMMON) $(SDRAM) $(OTHERS) $(MODEL)
	@mkdir -p $(dir $@)
	iverilog -g2005 -o $@ mem_smoke_tb.v $(MODEL) $(MOVERS) $(COMMON) $(SDRAM) $(OTHERS)

# The run must print its own pass line, anything else fails the target
smoke: $(BUILD)/smoke/mem_smoke.vvp
	cd $(BUILD)/smoke && timeout 1800 vvp -n mem_smoke.vvp > smoke.log; \
	    grep "^mem_smoke:" smoke.log; grep -q "^mem_smoke: 1 passed, 0 failed$$" smoke.log

# Two repeats between lines 10 and 11 of a block, the fourth staging line
repeats: $(BUILD)/smoke/mem_smoke.vvp
	cd $(BUILD)/smoke && timeout 1800 vvp -n mem_smoke.vvp +repeats=1 > repeats.log; \
	    grep "^mem_smoke:" repeats.log; grep -q "^mem_smoke: 1 passed, 0 failed$$" repeats.log

$(BUILD)/smoke/mem_presence.vvp: mem_presence_tb.v $(RTL)/mem_presence.v $(RTL)/mem_secded_pipe.v $(COMMON)
	@mkdir -p $(dir $@)
	iverilog -g2005 -o $@ mem_presence_tb.v $(RTL)/mem_presence.v $(RTL)/mem_secded_pipe.v $(COMMON)

presence: $(BUILD)/smoke/mem_presence.vvp
	cd $(BUILD)/smoke && timeout 600 vvp -n mem_presence.vvp > presence.log; \
	    grep "^mem_presence:" presence.log; grep -q "^mem_presence: 1 passed, 0 failed$$" presence.log

# Each fault run corrupts the expectation and must fail
fault: $(BUILD)/smoke/mem_smoke.vvp $(BUILD)/smoke/mem_presence.vvp
	@set -e; cd $(BUILD)/smoke; \
	timeout 600 vvp -n mem_presence.vvp +fault=1 > presence_fault.log || true; \
	if grep -q "^mem_presence: 0 passed, 1 failed" presence_fault.log; then \
	    echo "presence fault: failed as it must"; \
	else \
	    echo "presence fault: not caught"; exit 1; \
	fi; \
	for fault in 1 2; do \
	    timeout 1800 vvp -n mem_smoke.vvp +fault=$$fault > fault_$$fault.log || true; \
	    grep "^mem_smoke:" fault_$$fault.log || { echo "fault $$fault: no result"; exit 1; }; \
	    if grep -q "^mem_smoke: 0 passed, 1 failed" fault_$$fault.log; then \
	        echo "fault $$fault: failed as it must"; \
	    else \
	        echo "fault $$fault: not caught"; exit 1; \
	    fi; \
	done

# Register upsets, one copy at a time must pass and two copies at once must fail
upset: $(BUILD)/smoke/mem_smoke.vvp
	@set -e; cd $(BUILD)/smoke; \
	timeout 1800 vvp -n mem_smoke.vvp +upset=1 > upset_1.log || true; \
	grep "register upsets\|^mem_smoke:" upset_1.log || { echo "upset 1: no result"; exit 1; }; \
	grep -q "^mem_smoke: 1 passed, 0 failed$$" upset_1.log || { echo "upset 1: not masked"; exit 1; }; \
	timeout 1800 vvp -n mem_smoke.vvp +upset=2 > upset_2.log || true; \
	grep "register upsets\|^mem_smoke:" upset_2.log || { echo "upset 2: no result"; exit 1; }; \
	if grep -q "^mem_smoke: 0 passed, 1 failed" upset_2.log; then \
	    echo "upset 2: failed as it must"; \
	else \
	    echo "upset 2: not caught"; exit 1; \
	fi

# ===========================================================================
# Synthesis and timing alone at LOG2N = 12, clk 166 MHz, core_clk 120 MHz
# ===========================================================================
synth: $(BUILD)/ooc/mem_movers.json

$(BUILD)/ooc/mem_movers.json: $(MOVERS) $(COMMON)
	@mkdir -p $(dir $@)
	yosys -q -l $(BUILD)/ooc/synth.log -p "read_verilog -defer $(MOVERS) $(COMMON); \
	    hierarchy -top mem_movers -chparam LOG2N 12; \
	    synth_ecp5 -nowidelut -top mem_movers -json $@; \
	    tee -o $(BUILD)/ooc/utilization.txt stat"

ooc: $(BUILD)/ooc/mem_movers.json
	for seed in $(SEEDS); do \
	    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
	        --pre-pack $(ROOT)/tb/unit/mem_smoke/ooc_clocks.py --seed $$seed --json $< \
	        -l $(BUILD)/ooc/pnr_$$seed.log > /dev/null 2>&1 & \
	done; wait
	@fail=0; for seed in $(SEEDS); do \
	    for clock in clk core_clk; do \
	        line=$$(grep "Max frequency for clock *'$$clock'" $(BUILD)/ooc/pnr_$$seed.log | tail -1); \
	        echo "seed $$seed: $$line"; \
	        echo "$$line" | grep -q PASS || fail=1; \
	    done; \
	done; exit $$fail

# ===========================================================================
# Controller core and movers together, far apart, at LOG2N = 12
# ===========================================================================
# The path report groups the routed paths by unit pair. The run fails when
# any path between the movers and the controller core misses BRIDGE_PERIOD
# (166 MHz), whatever the paths inside either unit do, and both clocks'
# figures are printed for the record. BRIDGE_PERIOD=3.0 must make it fail.
BRIDGE_RTL := $(MOVERS) $(COMMON) $(RTL)/sdram_core.v $(RTL)/sdram_control.v $(RTL)/sdram_copy.v \
              $(RTL)/sdram_sched.v $(RTL)/sdram_walk.v $(RTL)/tile_addr.v mem_bridge_ooc.v
BRIDGE_PERIOD ?= 6.024
BRIDGE_PAIRS  := (core[^ ]* -> movers|movers[^ ]* -> core)

$(BUILD)/bridge/bridge.json: $(BRIDGE_RTL)
	@mkdir -p $(dir $@)
	yosys -q -l $(BUILD)/bridge/synth.log -p "read_verilog -defer $(BRIDGE_RTL); \
	    hierarchy -top mem_bridge_ooc -chparam LOG2N 12; \
	    synth_ecp5 -nowidelut -top mem_bridge_ooc -json $@; \
	    tee -o $(BUILD)/bridge/utilization.txt stat"

bridge: $(BUILD)/bridge/bridge.json
	for seed in $(SEEDS); do \
	    test -s $(BUILD)/bridge/routed_$$seed.json -a $(BUILD)/bridge/routed_$$seed.json -nt $< || \
	    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
	        --pre-pack $(ROOT)/tb/unit/mem_smoke/bridge_place.py --seed $$seed --json $< \
	        --write $(BUILD)/bridge/routed_$$seed.json --report $(BUILD)/bridge/report_$$seed.json \
	        --detailed-timing-report -l $(BUILD)/bridge/pnr_$$seed.log > /dev/null 2>&1 & \
	done; wait
	@fail=0; for seed in $(SEEDS); do \
	    for clock in clk core_clk; do \
	        line=$$(grep "Max frequency for clock *'$$clock'" $(BUILD)/bridge/pnr_$$seed.log | tail -1); \
	        echo "seed $$seed: $$line"; \
	        test -n "$$line" || fail=1; \
	    done; \
	    python3 $(ROOT)/tools/timing_paths.py --netlist $(BUILD)/bridge/routed_$$seed.json \
	        --report $(BUILD)/bridge/report_$$seed.json --log $(BUILD)/bridge/pnr_$$seed.log \
	        --period clk=$(BRIDGE_PERIOD) --period core_clk=8.333 --period clk_read_a=6.024 \
	        --period clk_read_b=6.024 --pairs 200 > $(BUILD)/bridge/paths_$$seed.txt || fail=1; \
	    grep -q "^Failing endpoints by unit pair" $(BUILD)/bridge/paths_$$seed.txt || fail=1; \
	    if sed -n '/^Failing endpoints by unit pair/,/^Worst/p' $(BUILD)/bridge/paths_$$seed.txt \
	        | grep -E "$(BRIDGE_PAIRS)"; then \
	        echo "seed $$seed: paths between the movers and the controller miss $(BRIDGE_PERIOD) ns"; fail=1; \
	    else \
	        echo "seed $$seed: no path between the movers and the controller misses $(BRIDGE_PERIOD) ns"; \
	    fi; \
	done; exit $$fail
