# ---------------------------------------------------------------------------
# Makefile : control plane smoke test, synthesis and timing
# ---------------------------------------------------------------------------
ROOT   := $(abspath ../../..)
BUILD  ?= $(ROOT)/build/ctl
PYTHON ?= python3
RTL    := $(ROOT)/rtl

CROSSING := $(addprefix $(RTL)/, ctl_msg_fifo.v cdc_fifo.v cdc_ram.v cdc_sync.v cdc_crossing_reset.v \
                                 cdc_copy.v tmr_vote.v rst_fanout.v)

SOURCES := $(ROOT)/tb/unit/ctl_smoke/ctl_smoke_tb.sv $(ROOT)/sim/spi/spi_master.sv \
           $(filter-out $(RTL)/ctl_msg_fifo.v, $(wildcard $(RTL)/ctl_*.v)) $(CROSSING) \
           $(addprefix $(RTL)/, rst_domain.v rst_sync.v)

CORE_SOURCES := $(ROOT)/tb/unit/ctl_smoke/ctl_core_tb.sv $(RTL)/ctl_sequencer.v \
                $(RTL)/ctl_sequencer_copy.v $(RTL)/top_core_glue.v $(CROSSING) \
                $(addprefix $(RTL)/, rst_domain.v rst_sync.v)

UPSET_SOURCES := $(ROOT)/tb/unit/ctl_smoke/ctl_fifo_upset_tb.sv $(CROSSING) \
                 $(addprefix $(RTL)/, rst_domain.v rst_sync.v)

DEVICE := --85k --package CABGA554 --speed 8 --out-of-context --placer static

.PHONY: run bad synth tmr ooc

# ===========================================================================
# Smoke test
# ===========================================================================
$(BUILD)/smoke/ctl_smoke.vvp: $(SOURCES)
	mkdir -p $(BUILD)/smoke
	iverilog -g2012 -Wall -Wno-timescale -o $@ -s ctl_smoke_tb $(SOURCES)

$(BUILD)/smoke/ctl_core.vvp: $(CORE_SOURCES)
	mkdir -p $(BUILD)/smoke
	iverilog -g2012 -Wall -Wno-timescale -o $@ -s ctl_core_tb $(CORE_SOURCES)

$(BUILD)/smoke/ctl_fifo_upset.vvp: $(UPSET_SOURCES)
	mkdir -p $(BUILD)/smoke
	iverilog -g2012 -Wall -Wno-timescale -o $@ -s ctl_fifo_upset_tb $(UPSET_SOURCES)

# Each log must end in PASS: the smoke test, the table burst and abandon
# races with the core glue, and single upsets in the message queue
run: $(BUILD)/smoke/ctl_smoke.vvp $(BUILD)/smoke/ctl_core.vvp $(BUILD)/smoke/ctl_fifo_upset.vvp
	vvp -n $(BUILD)/smoke/ctl_core.vvp | tee $(BUILD)/smoke/core.log
	grep -q "^PASS ctl_core" $(BUILD)/smoke/core.log
	vvp -n $(BUILD)/smoke/ctl_fifo_upset.vvp | tee $(BUILD)/smoke/upset.log
	grep -q "^PASS ctl_fifo_upset" $(BUILD)/smoke/upset.log
	vvp -n $< | tee $(BUILD)/smoke/run.log
	grep -q "^PASS ctl_smoke" $(BUILD)/smoke/run.log

# Two copies upset at once, outside the protection: every test must fail,
# the queue test once per group of registers
bad: $(BUILD)/smoke/ctl_smoke.vvp $(BUILD)/smoke/ctl_core.vvp $(BUILD)/smoke/ctl_fifo_upset.vvp
	vvp -n $< +bad | tee $(BUILD)/smoke/bad.log
	grep -q "^FAIL ctl_smoke" $(BUILD)/smoke/bad.log
	vvp -n $(BUILD)/smoke/ctl_core.vvp +bad | tee $(BUILD)/smoke/core_bad.log
	grep -q "^FAIL ctl_core" $(BUILD)/smoke/core_bad.log
	for group in 0 1 2 3 4 5 6 7; do \
	    vvp -n $(BUILD)/smoke/ctl_fifo_upset.vvp +bad=$$group > $(BUILD)/smoke/bad_upset_$$group.log; \
	    grep "^FAIL ctl_fifo_upset" $(BUILD)/smoke/bad_upset_$$group.log || \
	        { echo "group $$group: double upset not seen"; exit 1; }; \
	done

# ===========================================================================
# Synthesis, each unit alone
# ===========================================================================
$(BUILD)/synth/sequencer.json: $(addprefix $(RTL)/, ctl_sequencer.v ctl_sequencer_copy.v tmr_vote.v)
	mkdir -p $(BUILD)/synth
	yosys -q -l $(BUILD)/synth/sequencer.log -p "read_verilog $^; \
	    synth_ecp5 -nowidelut -top ctl_sequencer -json $@; tee -o $(BUILD)/synth/sequencer.txt stat"

$(BUILD)/synth/regfile.json: $(addprefix $(RTL)/, ctl_regfile.v ctl_regfile_copy.v ctl_spi.v \
                                                 tmr_vote.v cdc_sync.v)
	mkdir -p $(BUILD)/synth
	yosys -q -l $(BUILD)/synth/regfile.log -p "read_verilog $^; \
	    synth_ecp5 -nowidelut -top ctl_regfile -json $@; tee -o $(BUILD)/synth/regfile.txt stat"

# Five RAMs of the core: seed table (2,601 words), range weight, three
# exponent sets
$(BUILD)/synth/scrub.json: $(addprefix $(RTL)/, ctl_scrub.v ctl_scrub_copy.v tmr_vote.v)
	mkdir -p $(BUILD)/synth
	yosys -q -l $(BUILD)/synth/scrub.log -p "read_verilog $^; \
	    chparam -set RAMS 5 -set DEPTHS 80'h0A29_1000_0800_0800_0800 ctl_scrub; \
	    synth_ecp5 -nowidelut -top ctl_scrub -json $@; tee -o $(BUILD)/synth/scrub.txt stat"

$(BUILD)/synth/fifo.json: $(CROSSING)
	mkdir -p $(BUILD)/synth
	yosys -q -l $(BUILD)/synth/fifo.log -p "read_verilog $^; \
	    synth_ecp5 -nowidelut -top ctl_msg_fifo -json $@; tee -o $(BUILD)/synth/fifo.txt stat"

synth: $(BUILD)/synth/sequencer.json $(BUILD)/synth/regfile.json $(BUILD)/synth/scrub.json \
       $(BUILD)/synth/fifo.json

# ===========================================================================
# Copies in the netlist
# ===========================================================================
# Each netlist must hold three live copies. The same check must then fail on
# the sequencer netlist with one copy deleted.
tmr: synth
	$(PYTHON) $(ROOT)/tools/tmr_check.py $(BUILD)/synth/sequencer.json --top ctl_sequencer \
	    --require ctl_sequencer_copy
	$(PYTHON) $(ROOT)/tools/tmr_check.py $(BUILD)/synth/regfile.json --top ctl_regfile \
	    --require ctl_spi --require ctl_regfile_copy
	$(PYTHON) $(ROOT)/tools/tmr_check.py $(BUILD)/synth/scrub.json --top ctl_scrub \
	    --require ctl_scrub_copy
	$(PYTHON) $(ROOT)/tools/tmr_check.py $(BUILD)/synth/fifo.json --top ctl_msg_fifo \
	    --require cdc_copy
	$(PYTHON) -c "import json, sys; n = json.load(open(sys.argv[1])); \
	    top = next(m for m in n['modules'] if n['modules'][m]['attributes'].get('top')); \
	    del n['modules'][top]['cells']['lane[2].sequencer']; \
	    json.dump(n, open(sys.argv[2], 'w'))" \
	    $(BUILD)/synth/sequencer.json $(BUILD)/synth/sequencer_removed.json
	! $(PYTHON) $(ROOT)/tools/tmr_check.py $(BUILD)/synth/sequencer_removed.json \
	    --top ctl_sequencer --require ctl_sequencer_copy

# ===========================================================================
# Timing alone, a third above the clock: core 90 -> 120 MHz, ctrl 50 -> 66 MHz
# ===========================================================================
ooc: synth
	for seed in 1 2 3; do \
	    nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/sequencer.json --freq 120 --seed $$seed \
	        -l $(BUILD)/synth/ooc_sequencer_$$seed.log > /dev/null 2>&1 & \
	    nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/regfile.json --freq 66 --seed $$seed \
	        -l $(BUILD)/synth/ooc_regfile_$$seed.log > /dev/null 2>&1 & \
	done; wait
	# The last figure of a log is the routed one
	for log in $(foreach unit, sequencer regfile, $(foreach seed, 1 2 3, \
	        $(BUILD)/synth/ooc_$(unit)_$(seed).log)); do \
	    grep "Max frequency for clock" $$log | tail -1 | sed "s|^Info: |$$(basename $$log) |"; \
	    grep "Max frequency for clock" $$log | tail -1 | grep -q "PASS at" || exit 1; \
	done
