# ---------------------------------------------------------------------------
# Makefile : four-state runs of top-level cases under Icarus
# ---------------------------------------------------------------------------

ROOT    := $(abspath ../..)
BUILD   ?= $(ROOT)/build/fourstate
PYTHON  ?= python3
LOG2N   ?= 6
SEED    ?= 1

# Wall-clock limit of one case, seconds. Icarus runs the normal case in
# about 17 minutes on a loaded machine.
CASE_TIMEOUT ?= 7200

CASES   ?= normal reset_link_in

SHELL   := /bin/bash

MODEL   ?= $(ROOT)/build/model/csar_model
COMPARE := $(PYTHON) $(ROOT)/tools/tb_compare.py
TOP     := $(ROOT)/tb/top

# ===========================================================================
# Build
# ===========================================================================
ECP5_MODELS := $(wildcard $(ROOT)/sim/ecp5/*.v)
TB_MODELS   := $(ROOT)/sim/link/lin_source.sv $(ROOT)/sim/link/lout_sink.sv $(ROOT)/sim/spi/spi_master.sv
SDRAM_MODEL := $(ROOT)/sim/sdram/sdr_sdram.v
RTL_FILES   := $(sort $(wildcard $(ROOT)/rtl/*.v))
SOURCES     := $(ECP5_MODELS) $(RTL_FILES) $(SDRAM_MODEL) $(TB_MODELS) $(TOP)/gray_skew.sv $(TOP)/tb_top.sv \
               fourstate_top.sv

TABLES := $(BUILD)/tables
SIM    := $(BUILD)/fourstate-$(LOG2N).vvp

.PHONY: fourstate plant clean $(addprefix case-,$(CASES))

$(SIM): $(SOURCES) $(TOP)/tb_paths.vh Makefile
	mkdir -p $(BUILD) $(TABLES)
	$(PYTHON) $(ROOT)/tools/gen_twiddle.py --out $(TABLES) > /dev/null
	$(PYTHON) $(ROOT)/tools/gen_phase_table.py --out $(TABLES) > /dev/null
	iverilog -g2012 -s fourstate_top -Pfourstate_top.LOG2N=$(LOG2N) -I$(TOP) -I$(ROOT)/sim/ecp5 \
	    -DTB_HOOKS -DTB_GRAY_SKEW -DTABLE_DIR=\"$(TABLES)\" -o $@ $(SOURCES)

$(MODEL):
	$(MAKE) -C $(ROOT)/model BUILD=$(dir $(MODEL))

# ===========================================================================
# Runs
# ===========================================================================
# Each case must keep every output pin known after its reset and still
# match the model bit for bit. A run that crashes or times out writes no
# verdict and fails.
fourstate: $(addprefix case-,$(CASES))
	@for case in $(CASES); do \
	    grep -H "^fourstate" $(BUILD)/$$case/fourstate.txt || exit 1; \
	    grep -H "passed, .* failed" $(BUILD)/$$case/score.txt || exit 1; \
	done
	@echo "fourstate: $(words $(CASES)) cases without unknown pins and bit-exact"

$(addprefix case-,$(CASES)): case-%: $(SIM) $(MODEL)
	rm -rf $(BUILD)/$*
	$(COMPARE) prepare --model $(MODEL) --case $* --dir $(BUILD)/$* --log2n $(LOG2N) --seed $(SEED)
	-timeout $(CASE_TIMEOUT) vvp -n $(SIM) +case=$* +dir=$(BUILD)/$* +seed=$(SEED) +table=backdoor \
	    +fourstate=$(BUILD)/$*/fourstate.txt > $(BUILD)/$*/sim.log 2>&1
	grep "^fourstate" $(BUILD)/$*/sim.log | head -40
	$(COMPARE) check --model $(MODEL) --log2n $(LOG2N) $(BUILD)/$* | tee $(BUILD)/$*/score.txt
	@grep -q "^fourstate: PASS" $(BUILD)/$*/fourstate.txt || { echo "$*: unknown pins or no verdict"; exit 1; }
	@grep -q "^1 passed, 0 failed" $(BUILD)/$*/score.txt || { echo "$*: not bit-exact"; exit 1; }

# One planted unknown in each group, in a run cut short at 0.2 ms. Every
# group must count it.
PLANT := $(BUILD)/plant

plant: $(SIM) $(MODEL)
	rm -rf $(PLANT)
	$(COMPARE) prepare --model $(MODEL) --case normal --dir $(PLANT) --log2n $(LOG2N) --seed $(SEED)
	-timeout $(CASE_TIMEOUT) vvp -n $(SIM) +case=normal +dir=$(PLANT) +seed=$(SEED) +table=backdoor \
	    +plant +limit_ms=0.2 +fourstate=$(PLANT)/fourstate.txt > $(PLANT)/sim.log 2>&1
	grep "^fourstate" $(PLANT)/sim.log
	grep -q "^fourstate: FAIL" $(PLANT)/fourstate.txt
	for group in sdram link_out ctrl; do \
	    grep -Eq "^fourstate group $$group edges [0-9]+ unknown [1-9]" $(PLANT)/fourstate.txt || \
	        { echo "plant: the unknown in $$group was not seen"; exit 1; }; \
	done
	@echo "plant: every planted unknown was seen"

clean:
	rm -rf $(BUILD)
