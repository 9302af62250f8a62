# ---------------------------------------------------------------------------
# Makefile : full-length block in Verilator
# ---------------------------------------------------------------------------

ROOT   := $(abspath ../..)
BUILD  ?= $(ROOT)/build/full
PYTHON ?= python3
LOG2N  ?= 12
JOBS   ?= 4

MODEL  ?= $(BUILD)/model/csar_model
REPORT := $(PYTHON) $(ROOT)/tools/full_report.py

# ===========================================================================
# Simulator
# ===========================================================================
# One thread. A LOG2N 8 block ran 1.7 times slower with --threads 2 and four
# times slower with --threads 4, because the threads meet at every clock edge.
THREADS   ?= 1
GAP_WORDS ?= 0
SIM_DIR   := $(BUILD)/sim-$(LOG2N)

SOURCES := $(wildcard $(ROOT)/sim/ecp5/*.v) $(sort $(wildcard $(ROOT)/rtl/*.v)) \
           $(ROOT)/sim/sdram/sdr_sdram.v $(ROOT)/sim/link/lin_source.sv $(ROOT)/sim/link/lout_sink.sv \
           $(ROOT)/sim/spi/spi_master.sv tb_full.sv wall_clock.cpp

.PHONY: run build prepare sim report selftest

run: build prepare
	$(MAKE) sim report

build: $(SIM_DIR)/tb_full

$(SIM_DIR)/tb_full: $(SOURCES) Makefile
	mkdir -p $(SIM_DIR) $(BUILD)/tables
	$(PYTHON) $(ROOT)/tools/gen_twiddle.py --out $(BUILD)/tables > /dev/null
	$(PYTHON) $(ROOT)/tools/gen_phase_table.py --out $(BUILD)/tables > /dev/null
	verilator --binary --timing -O3 --threads $(THREADS) -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style \
	    --timescale 1ns/1ps --top-module tb_full -GLOG2N=$(LOG2N) -GGAP_WORDS=$(GAP_WORDS) \
	    -I$(ROOT)/sim/ecp5 -DTABLE_DIR=\"$(BUILD)/tables\" -CFLAGS -O2 \
	    -Mdir $(SIM_DIR)/obj -o $@ $(SOURCES) > $(SIM_DIR)/build.log 2>&1 \
	    || { tail -30 $(SIM_DIR)/build.log; exit 1; }

# ===========================================================================
# Model and inputs
# ===========================================================================
RUN_DIR := $(BUILD)/run-$(LOG2N)

$(MODEL): $(wildcard $(ROOT)/model/src/*.cpp $(ROOT)/model/include/csar/*.h $(ROOT)/model/tools/*.cpp)
	$(MAKE) -C $(ROOT)/model BUILD=$(dir $(MODEL)) all

prepare: $(RUN_DIR)/expected.txt

$(RUN_DIR)/expected.txt: $(MODEL) $(ROOT)/tools/full_report.py
	$(REPORT) prepare --log2n $(LOG2N) --dir $(RUN_DIR) --model $(MODEL)

# ===========================================================================
# Run and report
# ===========================================================================
# A run stops at LIMIT_MS of simulated time or WALL_LIMIT_S of wall clock,
# and the report then scores the lines that came out.
LIMIT_MS     ?= 2000
WALL_LIMIT_S ?= 14400
PROGRESS_US  := $(shell echo $$(( 1 << (2 * $(LOG2N) - 14) )))

sim: $(SIM_DIR)/tb_full $(RUN_DIR)/expected.txt
	rm -f $(RUN_DIR)/tb_log.txt $(RUN_DIR)/out_frames.txt $(RUN_DIR)/sink_log.txt $(RUN_DIR)/report.txt
	-$(SIM_DIR)/tb_full +dir=$(RUN_DIR) +limit_ms=$(LIMIT_MS) +wall_limit_s=$(WALL_LIMIT_S) \
	    +progress_us=$(PROGRESS_US) > $(RUN_DIR)/sim.log 2>&1

report:
	$(REPORT) check --log2n $(LOG2N) --dir $(RUN_DIR)

# The report on a LOG2N 8 run, then on copies with planted faults
selftest:
	$(MAKE) build prepare sim LOG2N=8
	$(REPORT) selftest --log2n 8 --dir $(BUILD)/run-8
