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
# which made the run about 1.5 times slower.
ZERO_DELAY := --no-sched-zero-delay
SIM_DIR  := $(BUILD)/sim-$(LOG2N)
RUN_DIR  ?= $(BUILD)/run-$(LOG2N)

SOURCES := $(wildcard $(ROOT)/sim/ecp5/*.v) $(sort $(wildcard $(ROOT)/rtl/*.v)) \
           $(ROOT)/sim/sdram/sdr_sdram.v $(ROOT)/sim/link/lin_source.sv $(ROOT)/sim/link/lout_sink.sv \
           $(ROOT)/sim/spi/spi_master.sv tb_full.sv

VERILATE = verilator --cc --exe --build --timing $(ZERO_DELAY) -O3 --threads $(THREADS) -j $(JOBS) \
           -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module tb_full \
           -GLOG2N=$(LOG2N) -GBLOCKS=$(BLOCKS) -I$(ROOT)/sim/ecp5 -DTABLE_DIR=\"$(BUILD)/tables\" \
           -Mdir $(SIM_DIR)/obj -o $@ $(SOURCES) $(abspath sim_main.cpp)

# With PGO = 1 the simulator is built twice. The first build counts branches
# over the first TRAIN_MS of a run, which is part of the ingest of block 0,
# and the second is compiled with those counts. Functions that the short
# run never reaches are compiled as without counts.
PGO       ?= 1
TRAIN_MS  ?= 2
TRAIN_DIR := $(SIM_DIR)/train
PLAIN     := -O2 -DSIM_THREADS=$(THREADS)

.PHONY: run build prepare sim resume report selftest

run: build prepare
	$(MAKE) sim report

build: $(SIM_DIR)/tb_full

ifeq ($(PGO),1)
$(SIM_DIR)/tb_full: $(SOURCES) sim_main.cpp Makefile $(RUN_DIR)/inputs.done
	rm -rf $(SIM_DIR)/obj $(TRAIN_DIR)
	mkdir -p $(SIM_DIR) $(BUILD)/tables $(TRAIN_DIR)
	$(PYTHON) $(ROOT)/tools/gen_twiddle.py --out $(BUILD)/tables > /dev/null
	$(PYTHON) $(ROOT)/tools/gen_phase_table.py --out $(BUILD)/tables > /dev/null
	$(VERILATE) -CFLAGS "$(PLAIN) -fprofile-generate" -LDFLAGS -fprofile-generate \
	    > $(SIM_DIR)/build-train.log 2>&1 || { tail -30 $(SIM_DIR)/build-train.log; exit 1; }
	ln -s $(RUN_DIR)/frames0.txt $(RUN_DIR)/take.hex $(TRAIN_DIR)
	$@ +dir=$(TRAIN_DIR) +limit_ms=$(TRAIN_MS) > $(TRAIN_DIR)/sim.log 2>&1
	tail -n 1 $(TRAIN_DIR)/tb_log.txt | grep -Eq " (stopped|end)$$" || { echo "build: training run cut short"; exit 1; }
	ls $(SIM_DIR)/obj/*.gcda > /dev/null || { echo "build: training run left no branch counts"; exit 1; }
	rm -f $@ $(SIM_DIR)/obj/*.o $(SIM_DIR)/obj/*.a $(SIM_DIR)/obj/*.gch
	$(VERILATE) -CFLAGS "$(PLAIN) -fprofile-use -fprofile-partial-training -Wno-missing-profile" \
	    > $(SIM_DIR)/build.log 2>&1 || { tail -30 $(SIM_DIR)/build.log; exit 1; }
else
$(SIM_DIR)/tb_full: $(SOURCES) sim_main.cpp Makefile
	mkdir -p $(SIM_DIR) $(BUILD)/tables
	$(PYTHON) $(ROOT)/tools/gen_twiddle.py --out $(BUILD)/tables > /dev/null
	$(PYTHON) $(ROOT)/tools/gen_phase_table.py --out $(BUILD)/tables > /dev/null
	$(VERILATE) -CFLAGS "$(PLAIN)" > $(SIM_DIR)/build.log 2>&1 || { tail -30 $(SIM_DIR)/build.log; exit 1; }
endif

# ===========================================================================
# Model and inputs
# ===========================================================================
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
