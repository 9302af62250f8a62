# ---------------------------------------------------------------------------
# Makefile : core pass engines, lint, smoke test and out-of-context timing
# ---------------------------------------------------------------------------

ROOT    := $(abspath ../../..)
RTL     := $(ROOT)/rtl
BUILD   := $(ROOT)/build/core
MODEL   := $(ROOT)/build/model/csar_model
HERE    := $(ROOT)/tb/unit/core_smoke
SEEDS   := 1 2 3 4
NEXTPNR := timeout 5400 nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context

TRANSFORM := $(wildcard $(RTL)/fft_*.v) $(RTL)/line_reorder.v $(RTL)/twiddle_rom.v \
             $(wildcard $(RTL)/secded_*.v) $(RTL)/tmr_vote.v $(RTL)/rst_fanout.v
PHASE     := $(wildcard $(RTL)/phase_*.v)
CROSSING  := $(RTL)/cdc_crossing_reset.v $(RTL)/cdc_copy.v $(RTL)/cdc_sync.v $(RTL)/cdc_ram.v \
             $(RTL)/gray_decode.v
PASS12    := $(addprefix $(RTL)/,core_pass12.v core_advance.v core_reader.v core_line_tags.v \
             core_exponent_sets.v core_exponent_ram.v) $(TRANSFORM) $(PHASE)
PASS3     := $(addprefix $(RTL)/,core_pass3.v core_advance.v core_reader.v core_line_tags.v \
             core_output_buffer.v) $(TRANSFORM) $(CROSSING)

.PHONY: all lint model smoke fault synth ooc clean

all: lint smoke fault

# ---------------------------------------------------------------------------
# Lint
# ---------------------------------------------------------------------------
lint:
	verilator --lint-only -Wall -I$(RTL) --top-module core_pass12 $(PASS12)
	verilator --lint-only -Wall -I$(RTL) --top-module core_pass3 $(PASS3)

# ---------------------------------------------------------------------------
# Smoke test against the model
# ---------------------------------------------------------------------------
model:
	$(MAKE) -C $(ROOT)/model BUILD=$(ROOT)/build/model all

smoke: model
	python3 $(HERE)/run_smoke.py --build $(BUILD)/smoke --model $(MODEL)

# One flipped bit in the block given to the RTL must fail the test
fault: model
	@if python3 $(HERE)/run_smoke.py --build $(BUILD)/smoke --model $(MODEL) --bad-input \
	        > $(BUILD)/fault.log 2>&1; then \
	    cat $(BUILD)/fault.log; echo "bad input not caught"; exit 1; \
	fi; \
	grep -q "^FAIL core_smoke plain (bad input)" $(BUILD)/fault.log || \
	    { cat $(BUILD)/fault.log; echo "bad input run did not report its failure"; exit 1; }; \
	cat $(BUILD)/fault.log; echo "bad input caught"

# ---------------------------------------------------------------------------
# Synthesis and out-of-context timing at LOG2N = 12
# ---------------------------------------------------------------------------
$(BUILD)/ooc/twiddle/twiddle_q1024.hex:
	python3 $(ROOT)/tools/gen_twiddle.py --out $(BUILD)/ooc/twiddle

$(BUILD)/ooc/tables/phase_sine.hex:
	python3 $(ROOT)/tools/gen_phase_table.py --out $(BUILD)/ooc/tables

TABLES := $(BUILD)/ooc/twiddle/twiddle_q1024.hex $(BUILD)/ooc/tables/phase_sine.hex

$(BUILD)/ooc/core_pass12.json: $(PASS12) $(TABLES)
	cd $(ROOT) && yosys -q -l $(BUILD)/ooc/core_pass12_synth.log -p "\
	    read_verilog -defer $(PASS12); \
	    chparam -set LOG2N 12 -set TWIDDLE_DIR \"$(BUILD)/ooc/twiddle\" \
	        -set TABLE_DIR \"$(BUILD)/ooc/tables\" core_pass12; \
	    hierarchy -top core_pass12; \
	    synth_ecp5 -nowidelut -top core_pass12 -json $@; \
	    tee -o $(BUILD)/ooc/core_pass12_stat.txt stat" > /dev/null 2>&1

$(BUILD)/ooc/core_pass3.json: $(PASS3) $(TABLES)
	cd $(ROOT) && yosys -q -l $(BUILD)/ooc/core_pass3_synth.log -p "\
	    read_verilog -defer $(PASS3); \
	    chparam -set LOG2N 12 -set TWIDDLE_DIR \"$(BUILD)/ooc/twiddle\" core_pass3; \
	    hierarchy -top core_pass3; \
	    synth_ecp5 -nowidelut -top core_pass3 -json $@; \
	    tee -o $(BUILD)/ooc/core_pass3_stat.txt stat" > /dev/null 2>&1

synth: $(BUILD)/ooc/core_pass12.json $(BUILD)/ooc/core_pass3.json

# Seeds run side by side. A seed that misses its clock still leaves its
# report, so the status is kept and the summary fails on it. The static
# placer can stall with block RAMs stacked on one site, hence the time-out.
# core_pass3 is placed with the heap placer, because the static one stalls
# on it at 20 % block RAM overlap on several seeds.
ooc: synth
	@cd $(BUILD)/ooc; \
	for seed in $(SEEDS); do \
	    ( $(NEXTPNR) --placer static --json core_pass12.json --pre-pack $(HERE)/clocks_core_pass12.py --seed $$seed \
	        --report pass12_seed$$seed.json -l pass12_seed$$seed.log > /dev/null 2>&1; \
	      echo $$? > pass12_seed$$seed.status ) & \
	    ( $(NEXTPNR) --placer heap --json core_pass3.json --pre-pack $(HERE)/clocks_core_pass3.py --seed $$seed \
	        --report pass3_seed$$seed.json -l pass3_seed$$seed.log > /dev/null 2>&1; \
	      echo $$? > pass3_seed$$seed.status ) & \
	done; wait
	python3 $(HERE)/ooc_summary.py $(BUILD)/ooc $(SEEDS)

clean:
	rm -rf $(BUILD)/smoke $(BUILD)/ooc $(BUILD)/fault.log
