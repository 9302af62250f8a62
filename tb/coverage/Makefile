# ---------------------------------------------------------------------------
# Makefile : line coverage of the RTL under the top-level cases
# ---------------------------------------------------------------------------

ROOT    := $(abspath ../..)
BUILD   ?= $(ROOT)/build/coverage
PYTHON  ?= python3
LOG2N   ?= 6
SEED    ?= 1
JOBS    ?= 4
TARGET  ?= 90

# Wall-clock limit of one case, seconds. A case stopped by it leaves no
# coverage file and stops the target.
CASE_TIMEOUT ?= 1800

SHELL   := /bin/bash

MODEL   ?= $(ROOT)/build/model/csar_model
COMPARE := $(PYTHON) $(ROOT)/tools/tb_compare.py
TOP     := $(ROOT)/tb/top

# The case list is read from the top-level testbench, so that a new case
# is measured without a second list to keep.
CASES := $(shell sed -n '/^CASES *:=/,/[^\\]$$/p' $(TOP)/Makefile | sed 's/^CASES *:=//; s/\\//g')

ifeq ($(strip $(CASES)),)
$(error no CASES found in $(TOP)/Makefile)
endif

# ===========================================================================
# Sources
# ===========================================================================
ECP5_MODELS := $(wildcard $(ROOT)/sim/ecp5/*.v)
TB_MODELS   := $(ROOT)/sim/link/lin_source.sv $(ROOT)/sim/link/lout_sink.sv $(ROOT)/sim/spi/spi_master.sv
SDRAM_MODEL := $(ROOT)/sim/sdram/sdr_sdram.v
RTL_FILES   := $(sort $(wildcard $(ROOT)/rtl/*.v))
SOURCES     := $(ECP5_MODELS) $(RTL_FILES) $(SDRAM_MODEL) $(TB_MODELS) $(TOP)/gray_skew.sv $(TOP)/tb_top.sv

SIM_DIR := $(BUILD)/sim-$(LOG2N)
TABLES  := $(BUILD)/tables
RUNS    := $(BUILD)/cases

VERILATE := verilator --binary --timing --coverage-line -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style \
            --timescale 1ns/1ps -I$(ROOT)/sim/ecp5 -DTABLE_DIR=\"$(TABLES)\"

.PHONY: coverage report clean

coverage: report

# ===========================================================================
# Build
# ===========================================================================
$(TABLES)/.done: $(ROOT)/tools/gen_twiddle.py $(ROOT)/tools/gen_phase_table.py
	mkdir -p $(TABLES)
	$(PYTHON) $(ROOT)/tools/gen_twiddle.py --out $(TABLES) > /dev/null
	$(PYTHON) $(ROOT)/tools/gen_phase_table.py --out $(TABLES) > /dev/null
	touch $@

$(SIM_DIR)/tb_top: $(SOURCES) $(TOP)/tb_paths.vh Makefile $(TABLES)/.done
	mkdir -p $(SIM_DIR)
	$(VERILATE) --top-module tb_top -GLOG2N=$(LOG2N) -I$(TOP) -DTB_HOOKS -DTB_GRAY_SKEW -Mdir $(SIM_DIR)/obj \
	    -o $@ $(SOURCES) > $(SIM_DIR)/build.log 2>&1 || { tail -30 $(SIM_DIR)/build.log; exit 1; }

$(MODEL):
	$(MAKE) -C $(ROOT)/model BUILD=$(dir $(MODEL))

# Every RTL module at its default parameters (LOG2N 12), each module that
# nothing instantiates as a top of its own. Its lines are counted whether a
# case builds them or not, and its counts are ignored.
INVENTORY := $(BUILD)/inventory

$(INVENTORY)/coverage.dat: $(ECP5_MODELS) $(RTL_FILES) coverage_inventory.v Makefile $(TABLES)/.done
	mkdir -p $(INVENTORY)
	$(VERILATE) -Wno-MULTITOP -Mdir $(INVENTORY)/obj -o $(INVENTORY)/inventory $(ECP5_MODELS) \
	    $(RTL_FILES) coverage_inventory.v > $(INVENTORY)/build.log 2>&1 \
	    || { tail -30 $(INVENTORY)/build.log; exit 1; }
	$(INVENTORY)/inventory +verilator+coverage+file+$@ > $(INVENTORY)/run.log 2>&1
	@test -s $@ || { echo "inventory: no coverage file"; exit 1; }

$(INVENTORY)/inventory.info: $(INVENTORY)/coverage.dat
	verilator_coverage --write-info $@ $<

# ===========================================================================
# Cases
# ===========================================================================
# A case that fails its scoreboard still gives its coverage, and the
# report then fails. A case without a coverage file stops the target.
$(RUNS)/%/coverage.dat: $(SIM_DIR)/tb_top $(MODEL)
	rm -rf $(RUNS)/$*
	$(COMPARE) prepare --model $(MODEL) --case $* --dir $(RUNS)/$* --log2n $(LOG2N) --seed $(SEED)
	-timeout $(CASE_TIMEOUT) $(SIM_DIR)/tb_top +case=$* +dir=$(RUNS)/$* +seed=$(SEED) +table=backdoor \
	    +verilator+coverage+file+$(RUNS)/$*/coverage.dat > $(RUNS)/$*/sim.log 2>&1
	@test -s $@ || { echo "$*: no coverage file, see $(RUNS)/$*/sim.log"; exit 1; }

COVERAGE_FILES := $(foreach case,$(CASES),$(RUNS)/$(case)/coverage.dat)

# ===========================================================================
# Merge and report
# ===========================================================================
$(BUILD)/merged.info: $(COVERAGE_FILES)
	verilator_coverage --write $(BUILD)/merged.dat $^
	verilator_coverage --write-info $@ $(BUILD)/merged.dat

# The annotated sources mark every line with its count, for the reasons
report: $(BUILD)/merged.info $(INVENTORY)/inventory.info
	rm -rf $(BUILD)/annotated
	verilator_coverage --annotate $(BUILD)/annotated --annotate-min 1 $(BUILD)/merged.dat > /dev/null
	$(COMPARE) check --model $(MODEL) --log2n $(LOG2N) $(addprefix $(RUNS)/,$(CASES)) \
	    | tee $(BUILD)/scores.txt; scores=$${PIPESTATUS[0]}; \
	$(PYTHON) $(ROOT)/tools/coverage_report.py --info $< --inventory $(INVENTORY)/inventory.info \
	    --rtl $(ROOT)/rtl --target $(TARGET) | tee $(BUILD)/report.txt; lines=$${PIPESTATUS[0]}; \
	test $$scores = 0 || echo "coverage: a case failed its scoreboard, see $(BUILD)/scores.txt"; \
	test $$scores = 0 && test $$lines = 0

clean:
	rm -rf $(BUILD)
