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
# One thread, because the process-image checkpoints of sim_main.cpp cannot
# hold the worker threads of a threaded model. The rates measured with 1, 2,
# 4 and 6 threads are given in the testbench document.
THREADS  ?= 1
BLOCKS   ?= 3

# Every delay of the testbench and its models is above zero, so the build
# promises Verilator that no delay control evaluates to #0. Without the
# promise Verilator 5.046 runs all active-region logic in its act loop,
# which halves the rate.
ZERO_DELAY := --no-sched-zero-delay
SIM_DIR  := $(BUILD)/sim-$(LOG2N)

SOURCES := $(wildcard $(ROOT)/sim/ecp5/*.v) $(sort $(wildcard $(ROOT)/rtl/*.v)) \
           $(ROOT)/sim/sdram/sdr_sdram.v $(ROOT)/sim/link/lin_source.sv $(ROOT)/sim/link/lout_sink.sv \
           $(ROOT)/sim/spi/spi_master.sv tb_full.sv

.PHONY: run build prepare sim resume report selftest

run: build prepare
	$(MAKE) sim report

build: $(SIM_DIR)/tb_full

$(SIM_DIR)/tb_full: $(SOURCES) sim_main.cpp Makefile
	mkdir -p $(SIM_DIR) $(BUILD)/tables
	$(PYTHON) $(ROOT)/tools/gen_twiddle.py --out $(BUILD)/tables > /dev/null
	$(PYTHON) $(ROOT)/tools/gen_phase_table.py --out $(BUILD)/tables > /dev/null
	verilator --cc --exe --build --timing $(ZERO_DELAY) -O3 --threads $(THREADS) -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style \
	    --timescale 1ns/1ps --top-module tb_full -GLOG2N=$(LOG2N) -GBLOCKS=$(BLOCKS) \
	    -I$(ROOT)/sim/ecp5 -DTABLE_DIR=\"$(BUILD)/tables\" -CFLAGS "-O2 -DSIM_THREADS=$(THREADS)" \
	    -Mdir $(SIM_DIR)/obj -o $@ $(SOURCES) $(abspath sim_main.cpp) > $(SIM_DIR)/build.log 2>&1 \
	    || { tail -30 $(SIM_DIR)/build.log; exit 1; }

# ===========================================================================
# Model and inputs
# ===========================================================================
RUN_DIR ?= $(BUILD)/run-$(LOG2N)

$(MODEL): $(wildcard $(ROOT)/model/src/*.cpp $(ROOT)/model/include/csar/*.h $(ROOT)/model/tools/*.cpp)
	$(MAKE) -C $(ROOT)/model BUILD=$(dir $(MODEL)) all

prepare: $(RUN_DIR)/inputs.done

$(RUN_DIR)/inputs.done: $(MODEL) $(ROOT)/tools/full_report.py
	$(REPORT) prepare --log2n $(LOG2N) --blocks $(BLOCKS) --dir $(RUN_DIR) --model $(MODEL)
	touch $@

# ===========================================================================
# Run and report
# ===========================================================================
# A run stops at LIMIT_MS of simulated time or WALL_LIMIT_S of run time,
# and the report then scores the lines that came out. A checkpoint is
# written every CHECKPOINT_S of wall clock and on SIGTERM or SIGINT, which
# then stops the run. resume goes on from the last checkpoint with the
# settings of the first start, and refuses an image of another binary or
# of changed inputs.
LIMIT_MS     ?= 4000
WALL_LIMIT_S ?= 86400
CHECKPOINT_S ?= 300
CHECKPOINT   ?= $(RUN_DIR)/checkpoint.img
PROGRESS_US  := $(shell echo $$(( 1 << (2 * $(LOG2N) - 14) )))

sim: $(SIM_DIR)/tb_full $(RUN_DIR)/inputs.done
	rm -f $(RUN_DIR)/tb_log.txt $(RUN_DIR)/out_frames.txt $(RUN_DIR)/sink_log.txt $(RUN_DIR)/report.txt \
	    $(CHECKPOINT) $(CHECKPOINT).new
	-$(SIM_DIR)/tb_full +dir=$(RUN_DIR) +limit_ms=$(LIMIT_MS) +wall_limit_s=$(WALL_LIMIT_S) \
	    +progress_us=$(PROGRESS_US) +checkpoint=$(CHECKPOINT) +checkpoint_s=$(CHECKPOINT_S) \
	    > $(RUN_DIR)/sim.log 2>&1

# No rule may rebuild the binary under a checkpoint, so resume has none
resume:
	test -f $(CHECKPOINT) || { echo "resume: no checkpoint $(CHECKPOINT)"; exit 1; }
	-$(SIM_DIR)/tb_full +dir=$(RUN_DIR) +checkpoint=$(CHECKPOINT) +checkpoint_s=$(CHECKPOINT_S) \
	    +resume=$(CHECKPOINT) >> $(RUN_DIR)/sim.log 2>&1
	$(MAKE) report

report:
	$(REPORT) check --log2n $(LOG2N) --blocks $(BLOCKS) --dir $(RUN_DIR)

# The report on a LOG2N 8 run, then on copies with planted faults
selftest:
	$(MAKE) build prepare sim LOG2N=8
	$(REPORT) selftest --log2n 8 --blocks $(BLOCKS) --dir $(BUILD)/run-8
