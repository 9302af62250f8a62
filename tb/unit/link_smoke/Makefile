# ---------------------------------------------------------------------------
# Makefile : link smoke tests, lint, synthesis and out-of-context timing
# ---------------------------------------------------------------------------

ROOT    := $(abspath ../../..)
RTL     := $(ROOT)/rtl
BUILD   := $(ROOT)/build/links
CELLS   := /usr/local/share/yosys/ecp5
HERE    := $(ROOT)/tb/unit/link_smoke

CDC     := $(wildcard $(RTL)/cdc_*.v) $(wildcard $(RTL)/gray_*.v) $(RTL)/crc32_bzip2.v \
           $(RTL)/rst_fanout.v $(RTL)/tmr_vote.v
RESET   := $(RTL)/rst_sync.v
LIN     := $(wildcard $(RTL)/lin_*.v)
LOUT    := $(wildcard $(RTL)/lout_*.v)
PHY     := $(RTL)/lin_phy.v $(RTL)/lout_phy.v $(RTL)/lout_clocks.v
MODELS  := $(addprefix $(ROOT)/sim/ecp5/,ECLKSYNCB.v CLKDIVF.v DELAYG.v IDDRX2F.v ODDRX2F.v)
SEEDS   := 1 2 3 4
NEXTPNR := nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static

.PHONY: all lint sim fault upsets repeats synth ooc io clean

all: lint sim fault upsets repeats

# ---------------------------------------------------------------------------
# Lint
# ---------------------------------------------------------------------------
lint:
	@set -e; for file in $(filter-out $(PHY),$(CDC) $(LIN) $(LOUT)); do \
	    echo "lint $$(basename $$file)"; \
	    verilator --lint-only -Wall -I$(RTL) $$file; \
	done
	@set -e; for file in $(PHY); do \
	    echo "lint $$(basename $$file)"; \
	    verilator --lint-only -Wall --top-module $$(basename $$file .v) $(HERE)/lint.vlt $$file $(CELLS)/cells_bb.v; \
	done

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------
$(BUILD)/sim/input.vvp: link_input_tb.v link_loop.v $(CDC) $(RESET) $(LIN) $(LOUT) $(MODELS)
	@mkdir -p $(dir $@)
	iverilog -g2012 -o $@ -I$(RTL) link_input_tb.v link_loop.v $(CDC) $(RESET) $(LIN) $(RTL)/lout_phy.v $(RTL)/lout_clocks.v $(MODELS)

$(BUILD)/sim/output.vvp: link_output_tb.v link_loop.v $(CDC) $(RESET) $(LIN) $(LOUT) $(MODELS)
	@mkdir -p $(dir $@)
	iverilog -g2012 -o $@ -I$(RTL) link_output_tb.v link_loop.v $(CDC) $(RESET) $(RTL)/lin_phy.v $(RTL)/lin_align.v \
	    $(RTL)/lin_triple.v $(RTL)/lin_copy.v $(LOUT) $(MODELS)

$(BUILD)/sim/fifo.vvp: cdc_fifo_tb.v $(CDC) $(RESET)
	@mkdir -p $(dir $@)
	iverilog -g2012 -o $@ cdc_fifo_tb.v $(CDC) $(RESET)

# Every run must print its own PASS line, anything else fails the target.
# Offsets 4 to 7 set a clock loss time of 40 ctrl cycles instead of 16.
sim: $(BUILD)/sim/input.vvp $(BUILD)/sim/output.vvp $(BUILD)/sim/fifo.vvp
	@set -e; cd $(BUILD)/sim; \
	for offset in 0 1 2 3 4 5 6 7; do \
	    timeout 600 vvp -n input.vvp +offset=$$offset +seed=$$((offset + 11)) +loss=$$((16 + 24 * (offset / 4))) \
	        > input_$$offset.log; \
	    grep -q "^PASS link_input offset $$offset$$" input_$$offset.log || { tail -20 input_$$offset.log; exit 1; }; \
	    grep "^PASS" input_$$offset.log; \
	done; \
	for offset in 0 1 2 3 4 5; do \
	    timeout 600 vvp -n output.vvp +offset=$$offset +seed=$$((offset + 5)) > output_$$offset.log; \
	    grep -q "^PASS link_output offset $$offset$$" output_$$offset.log || { tail -20 output_$$offset.log; exit 1; }; \
	    grep "^PASS" output_$$offset.log; \
	done; \
	timeout 600 vvp -n fifo.vvp > fifo.log; \
	grep -q "^PASS cdc_fifo$$" fifo.log || { tail -20 fifo.log; exit 1; }; \
	grep "^gray copies\|^PASS" fifo.log

# Planted faults, each testbench must report its failure
fault: $(BUILD)/sim/input.vvp $(BUILD)/sim/output.vvp $(BUILD)/sim/fifo.vvp
	@set -e; cd $(BUILD)/sim; \
	timeout 600 vvp -n input.vvp +offset=3 +fault=1 > fault_input.log; \
	grep -q "^FAIL link_input" fault_input.log || { echo "input fault not caught"; exit 1; }; \
	timeout 600 vvp -n input.vvp +offset=1 +fault=2 > fault_header.log; \
	grep -q "^FAIL: header of slot" fault_header.log || { echo "header copy fault not caught"; exit 1; }; \
	timeout 600 vvp -n input.vvp +offset=2 +fault=3 > fault_sample.log; \
	grep -q "^sample register upset" fault_sample.log || { echo "sample register upset not made"; exit 1; }; \
	grep -q "^FAIL: line 1 sample .* parity error 1$$" fault_sample.log || { echo "sample register upset not flagged"; exit 1; }; \
	! grep -q "parity error 0$$" fault_sample.log || { echo "sample register upset passed unflagged"; exit 1; }; \
	timeout 600 vvp -n input.vvp +offset=0 +fault=4 > fault_order.log; \
	grep -q "^FAIL: write to slot" fault_order.log || { echo "write at the commit not caught"; exit 1; }; \
	timeout 600 vvp -n input.vvp +offset=1 +fault=5 > fault_word.log; \
	grep -q "^write word upset" fault_word.log || { echo "write word upset not made"; exit 1; }; \
	grep -q "^FAIL: line 1 sample 20 .* parity error 1$$" fault_word.log || { echo "write word upset not flagged"; exit 1; }; \
	! grep -q "parity error 0$$" fault_word.log || { echo "write word upset passed unflagged"; exit 1; }; \
	timeout 600 vvp -n input.vvp +offset=2 +fault=6 > fault_count.log; \
	grep -q "^committed count copy upset" fault_count.log || { echo "committed count upset not made"; exit 1; }; \
	grep -q "^FAIL: .* while the other side runs" fault_count.log || { echo "committed count upset not caught"; exit 1; }; \
	grep -q "^FAIL link_input" fault_count.log || { echo "committed count upset passed"; exit 1; }; \
	timeout 600 vvp -n output.vvp +offset=2 +fault=1 > fault_output.log; \
	grep -q "^FAIL link_output" fault_output.log || { echo "output fault not caught"; exit 1; }; \
	timeout 600 vvp -n fifo.vvp +fault=1 > fault_fifo.log; \
	grep -q "^FAIL cdc_fifo" fault_fifo.log || { echo "fifo fault not caught"; exit 1; }; \
	timeout 600 vvp -n fifo.vvp +fault=2 > fault_fifo_gray.log; \
	grep -q "^gray copy upset" fault_fifo_gray.log || { echo "fifo gray copy upset not made"; exit 1; }; \
	grep -q "^FAIL: .* while the other side runs" fault_fifo_gray.log || { echo "fifo gray copy upset not caught"; exit 1; }; \
	grep -q "^FAIL cdc_fifo" fault_fifo_gray.log || { echo "fifo gray copy upset passed"; exit 1; }; \
	echo "planted faults caught: input, header copy, sample register, write order, write word, committed count copy, output, fifo, fifo gray copy"

# Single upsets in every triplicated register of the input link must leave
# the run passing, and two copies of a chosen bit flipped together must not
UPSET_TARGETS := 0 5 10 12 14 16

upsets: $(BUILD)/sim/input.vvp
	@set -e; cd $(BUILD)/sim; \
	for run in "3 97" "5 41"; do \
	    set -- $$run; \
	    timeout 600 vvp -n input.vvp +offset=$$1 +seed=$$(($$1 + 11)) +upsets=$$2 > upsets_$$1.log; \
	    grep "^upsets: [1-9]" upsets_$$1.log || { echo "upset run at offset $$1 made no upset"; exit 1; }; \
	    grep -q "^PASS link_input offset $$1$$" upsets_$$1.log || { tail -20 upsets_$$1.log; exit 1; }; \
	done; \
	for target in $(UPSET_TARGETS); do \
	    timeout 600 vvp -n input.vvp +offset=1 +seed=12 +double=$$target > double_$$target.log; \
	    grep -q "^double upset of target $$target" double_$$target.log || { echo "double upset $$target not made"; exit 1; }; \
	    grep -q "^FAIL link_input" double_$$target.log || { echo "double upset $$target not caught"; exit 1; }; \
	done; \
	echo "single upsets masked at offsets 3 and 5, double upsets caught: $(UPSET_TARGETS)"

# The mover smoke test with two repeats between lines 10 and 11
repeats:
	$(MAKE) -C $(ROOT)/tb/unit/mem_smoke repeats

# ---------------------------------------------------------------------------
# Synthesis and out-of-context timing of the fabric
# ---------------------------------------------------------------------------
$(BUILD)/ooc/lin_link.json: $(CDC) $(LIN)
	@mkdir -p $(dir $@)
	yosys -q -l $(BUILD)/ooc/synth_lin_link.log -p "read_verilog -I$(RTL) $(CDC) $(filter-out $(RTL)/lin_phy.v,$(LIN)); \
	    chparam -set LOG2N 12 lin_link; synth_ecp5 -nowidelut -top lin_link -json $@; stat"

$(BUILD)/ooc/lout_format.json: $(RTL)/lout_format.v $(RTL)/crc32_bzip2.v
	@mkdir -p $(dir $@)
	yosys -q -l $(BUILD)/ooc/synth_lout_format.log -p "read_verilog $^; \
	    chparam -set LOG2N 12 lout_format; synth_ecp5 -nowidelut -top lout_format -json $@; stat"

$(BUILD)/ooc/lin_monitor.json: $(RTL)/lin_monitor.v $(RTL)/cdc_sync.v $(RTL)/rst_fanout.v $(RTL)/tmr_vote.v \
                               $(RTL)/lin_triple.v $(RTL)/lin_copy.v
	@mkdir -p $(dir $@)
	yosys -q -l $(BUILD)/ooc/synth_lin_monitor.log -p "read_verilog $^; \
	    synth_ecp5 -nowidelut -top lin_monitor -json $@; stat"

synth: $(BUILD)/ooc/lin_link.json $(BUILD)/ooc/lout_format.json $(BUILD)/ooc/lin_monitor.json

# Seeds run side by side. A seed that does not finish inside its time-out
# is reported as such and counts as a failure of that seed.
ooc: synth
	@cd $(BUILD)/ooc; \
	for seed in $(SEEDS); do \
	    ( timeout 900 $(NEXTPNR) --json lin_link.json --pre-pack $(HERE)/clocks_lin_link.py \
	        --pre-place $(HERE)/place_lin_link.py --seed $$seed -l lin_link_$$seed.log -q > /dev/null 2>&1; echo $$? > lin_link_$$seed.rc ) & \
	    ( timeout 900 $(NEXTPNR) --json lout_format.json --pre-pack $(HERE)/clocks_lout_format.py \
	        --seed $$seed -l lout_format_$$seed.log -q > /dev/null 2>&1; echo $$? > lout_format_$$seed.rc ) & \
	    ( timeout 900 $(NEXTPNR) --json lin_monitor.json --pre-pack $(HERE)/clocks_lin_monitor.py \
	        --seed $$seed -l lin_monitor_$$seed.log -q > /dev/null 2>&1; echo $$? > lin_monitor_$$seed.rc ) & \
	done; wait; \
	python3 $(HERE)/ooc_summary.py $(SEEDS)

# ---------------------------------------------------------------------------
# Input link on its pins, in context, with the pin constraints of the engine
# ---------------------------------------------------------------------------
io: $(BUILD)/io/io_check.json
	@cd $(BUILD)/io; \
	grep -E '"clk_osc"|"fault"|"lin_|^SYSCONFIG' $(ROOT)/constraints/engine.lpf | grep -v FREQUENCY > io_check.lpf; \
	timeout 900 nextpnr-ecp5 --85k --package CABGA554 --speed 8 --placer static --json io_check.json \
	    --lpf io_check.lpf --pre-pack $(HERE)/clocks_io_check.py --pre-place $(HERE)/place_lin_link.py \
	    --seed 1 -l io_check.log -q > /dev/null 2>&1; echo "nextpnr exit $$?"; \
	grep "Max frequency" io_check.log | tail -3; \
	! grep -q "^ERROR" io_check.log

$(BUILD)/io/io_check.json: io_check.v $(CDC) $(RESET) $(LIN)
	@mkdir -p $(dir $@)
	yosys -q -l $(BUILD)/io/synth_io_check.log -p "read_verilog -I$(RTL) io_check.v $(CDC) $(RESET) $(LIN); \
	    synth_ecp5 -nowidelut -top io_check -json $@"

clean:
	rm -rf $(BUILD)/sim $(BUILD)/ooc $(BUILD)/io
