# ---------------------------------------------------------------------------
# Makefile : top-level testbench cases and model self-checks
# ---------------------------------------------------------------------------

ROOT    := $(abspath ../..)
BUILD   ?= $(ROOT)/build/tb
PYTHON  ?= python3
LOG2N   ?= 6
SEED    ?= 1
SIM     ?= verilator
DUT     ?= rtl
TABLE   ?= backdoor
JOBS    ?= 8

CASES := normal link_stall_crc clock_loss_midline clock_loss_boundary take_ends_midblock \
         reset_link_in reset_sdram reset_core reset_link_out reset_ctrl \
         ctrl_reset_pass1 ctrl_reset_pass2 ctrl_reset_pass3 strong_target clock_drift \
         settings_change_in_drain short_loss_no_slot reset_link_crc_count enable_clear_waiting_line take_change_waiting_line \
         lost_block_reopen reset_clock_stopped reset_clock_stopped_low \
         new_take_same_block enable_between_snapshots take_between_snapshots \
         other_take_then_enable_clear

MODEL   ?= $(ROOT)/build/model/csar_model
COMPARE := $(PYTHON) $(ROOT)/tools/tb_compare.py
CELLS   := /usr/local/share/yosys/ecp5

# ===========================================================================
# Sources
# ===========================================================================
ECP5_MODELS := $(wildcard $(ROOT)/sim/ecp5/*.v)
TB_MODELS   := $(ROOT)/sim/link/lin_source.sv $(ROOT)/sim/link/lout_sink.sv $(ROOT)/sim/spi/spi_master.sv
SDRAM_MODEL := $(wildcard $(ROOT)/sim/sdram/sdr_sdram.v)

ifeq ($(DUT),stub)
DUT_FILES   := $(ROOT)/rtl/clock_gen.v $(ROOT)/rtl/rst_domain.v $(ROOT)/rtl/rst_sync.v \
               $(ROOT)/rtl/tmr_vote.v $(ROOT)/rtl/lout_phy.v stub/engine_top.sv $(SDRAM_MODEL)
DEFINES     := TB_STUB TB_HOOKS $(if $(SDRAM_MODEL),,TB_NO_SDRAM)
CASE_ROOT   := $(BUILD)/stub
CHECK_FLAGS := --stub
else
DUT_FILES   := $(sort $(wildcard $(ROOT)/rtl/*.v)) $(SDRAM_MODEL)
DEFINES     := TB_HOOKS TB_GRAY_SKEW TABLE_DIR=\"$(BUILD)/tables\"
CASE_ROOT   := $(BUILD)
CHECK_FLAGS :=
endif

ifeq ($(SIM),icarus)
CASE_ROOT   := $(CASE_ROOT)/icarus
endif

SOURCES  := $(ECP5_MODELS) $(DUT_FILES) $(TB_MODELS) tb_paths.vh gray_skew.sv tb_top.sv
SIM_DIR  := $(BUILD)/sim-$(SIM)-$(DUT)-$(LOG2N)

.PHONY: all check model selftest scoreboard stub clean-cases powerup $(CASES)

all: $(CASES)
	$(COMPARE) check --model $(MODEL) --log2n $(LOG2N) $(CHECK_FLAGS) $(addprefix $(CASE_ROOT)/,$(CASES))

# ===========================================================================
# Simulator builds
# ===========================================================================
$(SIM_DIR)/tb_top: $(SOURCES) Makefile
	@test "$(DUT)" = stub || test -n "$(SDRAM_MODEL)" || \
	    { echo "missing sim/sdram/sdr_sdram.v"; exit 1; }
	mkdir -p $(SIM_DIR) $(BUILD)/tables
	$(if $(filter rtl,$(DUT)),$(PYTHON) $(ROOT)/tools/gen_twiddle.py --out $(BUILD)/tables > /dev/null)
	$(if $(filter rtl,$(DUT)),$(PYTHON) $(ROOT)/tools/gen_phase_table.py --out $(BUILD)/tables > /dev/null)
ifeq ($(SIM),icarus)
	iverilog -g2012 -s tb_top -Ptb_top.LOG2N=$(LOG2N) -I. -I$(ROOT)/sim/ecp5 \
	    $(addprefix -D,$(DEFINES)) -o $@ $(filter-out tb_paths.vh,$(SOURCES))
else
	verilator --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	    --top-module tb_top -GLOG2N=$(LOG2N) -I. -I$(ROOT)/sim/ecp5 $(addprefix -D,$(DEFINES)) \
	    -Mdir $(SIM_DIR)/obj -o $@ $(filter-out tb_paths.vh,$(SOURCES)) > $(SIM_DIR)/build.log 2>&1 \
	    || { tail -30 $(SIM_DIR)/build.log; exit 1; }
endif

ifeq ($(SIM),icarus)
RUN = vvp -n $(SIM_DIR)/tb_top
else
RUN = $(SIM_DIR)/tb_top
endif

model: $(MODEL)

$(MODEL):
	$(MAKE) -C $(ROOT)/model BUILD=$(dir $(MODEL))

# ===========================================================================
# Cases
# ===========================================================================
# A case prepares its inputs, runs and leaves its log; `all` scores them.
# A case run alone is scored at once.
$(CASES): %: $(SIM_DIR)/tb_top $(MODEL)
	rm -rf $(CASE_ROOT)/$@
	$(COMPARE) prepare --model $(MODEL) --case $@ --dir $(CASE_ROOT)/$@ --log2n $(LOG2N) --seed $(SEED)
	-$(RUN) +case=$@ +dir=$(CASE_ROOT)/$@ +seed=$(SEED) +table=$(TABLE) > $(CASE_ROOT)/$@/sim.log 2>&1
	$(if $(filter $@,$(MAKECMDGOALS)),$(COMPARE) check --model $(MODEL) --log2n $(LOG2N) $(CHECK_FLAGS) $(CASE_ROOT)/$@)

check:
	$(COMPARE) check --model $(MODEL) --log2n $(LOG2N) $(CHECK_FLAGS) $(addprefix $(CASE_ROOT)/,$(CASES))

stub:
	$(MAKE) all DUT=stub

# ===========================================================================
# Power-up levels, four-state
# ===========================================================================
# spi_miso, irq and fault from time zero to the first ctrl reset, under
# Icarus, where a register without a start value is unknown. A copy of the
# run with irq forced high for 10 ns must fail, so the check is seen to work.
POWERUP_DIR := $(CASE_ROOT)/powerup

powerup: $(SIM_DIR)/tb_top
	@test "$(SIM)" = icarus || { echo "powerup: needs SIM=icarus"; exit 1; }
	rm -rf $(POWERUP_DIR) $(POWERUP_DIR)-plant
	mkdir -p $(POWERUP_DIR) $(POWERUP_DIR)-plant
	-timeout 600 $(RUN) +case=powerup +dir=$(POWERUP_DIR) > $(POWERUP_DIR)/sim.log 2>&1
	-timeout 600 $(RUN) +case=powerup +dir=$(POWERUP_DIR)-plant +plant > $(POWERUP_DIR)-plant/sim.log 2>&1
	grep -q " end$$" $(POWERUP_DIR)-plant/tb_log.txt && grep -q " error power-up .* irq 1 " $(POWERUP_DIR)-plant/tb_log.txt \
	    || { echo "powerup: the planted high irq was not seen"; exit 1; }
	grep -q " end$$" $(POWERUP_DIR)/tb_log.txt || { echo "powerup: the run did not finish"; exit 1; }
	! grep " error " $(POWERUP_DIR)/tb_log.txt
	grep " powerup levels low " $(POWERUP_DIR)/tb_log.txt

# ===========================================================================
# Model self-checks
# ===========================================================================
SELF := $(BUILD)/selftest
CELL_LIBRARY_ICARUS    := -DNO_INCLUDES -I$(CELLS) -l $(CELLS)/cells_sim.v -l $(CELLS)/cells_ff.vh -l $(CELLS)/cells_io.vh
CELL_LIBRARY_VERILATOR := -DNO_INCLUDES -I$(CELLS) -v $(CELLS)/cells_sim.v -v $(CELLS)/cells_ff.vh -v $(CELLS)/cells_io.vh
PLL_FILES  := $(ROOT)/sim/ecp5/EHXPLLL.v $(ROOT)/sim/ecp5/ECLKSYNCB.v $(ROOT)/sim/ecp5/CLKDIVF.v \
              $(ROOT)/rtl/clock_gen.v selftest/pll_check.sv
CELL_FILES := $(ROOT)/sim/ecp5/ODDRX1F.v selftest/cells_check.sv
LINK_FILES := $(ROOT)/sim/link/lin_source.sv $(ROOT)/sim/link/lout_sink.sv selftest/link_check.sv
SPI_FILES  := $(ROOT)/sim/spi/spi_master.sv selftest/spi_check.sv
VERILATE   := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps

$(SELF)/inputs: $(MODEL)
	mkdir -p $(SELF)
	$(PYTHON) $(ROOT)/tools/csar/rawgen.py --log2n 6 --noise 3 --out $(SELF)/raw.bin > /dev/null
	$(MODEL) frames input --log2n 6 --raw $(SELF)/raw.bin --out $(SELF)/link_frames.txt \
	    --take-number 7 --block-number 3
	$(PYTHON) $(ROOT)/tools/csar/seedgen.py --log2n 6 --out $(SELF)/take.hex > /dev/null
	touch $@

selftest: $(SELF)/inputs
	iverilog -g2012 -o $(SELF)/pll.vvp $(PLL_FILES)
	iverilog -g2012 $(CELL_LIBRARY_ICARUS) -o $(SELF)/cells.vvp $(CELL_FILES)
	iverilog -g2012 -o $(SELF)/link.vvp $(LINK_FILES)
	iverilog -g2012 -o $(SELF)/spi.vvp $(SPI_FILES)
	$(VERILATE) --top-module pll_check -Mdir $(SELF)/pll -o pll $(PLL_FILES) > $(SELF)/pll.log 2>&1
	$(VERILATE) --top-module cells_check $(CELL_LIBRARY_VERILATOR) -Mdir $(SELF)/cells -o cells \
	    $(CELL_FILES) > $(SELF)/cells.log 2>&1
	$(VERILATE) --top-module link_check -Mdir $(SELF)/link -o link $(LINK_FILES) > $(SELF)/link.log 2>&1
	$(VERILATE) --top-module spi_check -Mdir $(SELF)/spi -o spi $(SPI_FILES) > $(SELF)/spi.log 2>&1
	$(PYTHON) selftest/run.py --build $(SELF)

scoreboard: $(MODEL)
	$(COMPARE) selftest --model $(MODEL) --log2n $(LOG2N)

clean-cases:
	rm -rf $(addprefix $(CASE_ROOT)/,$(CASES))

# ===========================================================================
# Take table over SPI, outside CI
# ===========================================================================
# The normal case with the take table written word by word through ctl_spi
# at 2.5 MHz. The load alone takes 123 ms at LOG2N 6, so the case has its
# own limit in place of the 8 ms of the others.
SPI_TABLE_LIMIT_MS ?= 400
SPI_TABLE_DIR      := $(CASE_ROOT)/spi_table

.PHONY: spi-table

spi-table: $(SIM_DIR)/tb_top $(MODEL)
	rm -rf $(SPI_TABLE_DIR)
	$(COMPARE) prepare --model $(MODEL) --case normal --dir $(SPI_TABLE_DIR) --log2n $(LOG2N) --seed $(SEED)
	-$(RUN) +case=normal +dir=$(SPI_TABLE_DIR) +seed=$(SEED) +table=spi +limit_ms=$(SPI_TABLE_LIMIT_MS) \
	    > $(SPI_TABLE_DIR)/sim.log 2>&1
	grep -q " table loaded $$(( 2601 + (1 << $(LOG2N)) ))$$" $(SPI_TABLE_DIR)/tb_log.txt \
	    || { echo "spi-table: the log holds no complete table load over SPI"; exit 1; }
	! grep -q " table backdoor" $(SPI_TABLE_DIR)/tb_log.txt \
	    || { echo "spi-table: the table was loaded through the back door"; exit 1; }
	$(COMPARE) check --model $(MODEL) --log2n $(LOG2N) $(CHECK_FLAGS) $(SPI_TABLE_DIR)
