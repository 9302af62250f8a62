# ---------------------------------------------------------------------------
# Makefile : build, test and implementation targets
# ---------------------------------------------------------------------------

BUILD   ?= build
PYTHON  ?= python3
JOBS    ?= 8
LOG2N   ?= 12
SEED    ?= 1

DEVICE_FLAGS := --85k --package CABGA554 --speed 8

RTL_FILES := $(sort $(wildcard rtl/*.v))

UNIT_STAGES := unit-model unit-fft unit-link unit-sdram unit-sdram-model unit-reset unit-ctl

.PHONY: FORCE all test lint lint-selftest model-test tools-test iq-small unit $(UNIT_STAGES) mutants mutants-early mutants-netlist tb-top powerup pincheck synth pack units postvoter tmr \
        model fault fault-units fault-engine fault-engine-short full spi-table iq pnr cdc ooc clean tables

all: test

# ===========================================================================
# CI
# ===========================================================================
# The stages are independent and run side by side under make -j.
test: lint lint-selftest model-test tools-test iq-small pincheck unit mutants tb-top powerup fault-engine-short synth pack units postvoter tmr
	@echo "test: all stages passed"

LINT := verilator --lint-only -Wall --timescale 1ns/1ps -Isim/ecp5 -Irtl

lint:
	$(LINT) --top-module engine_top flow/lint.vlt $(RTL_FILES)

# The lint settings must still report an address and a count driven from two
# clocks, so that no waiver hides a real multiple driver
lint-selftest:
	$(PYTHON) tools/lint_selftest.py --require MULTIDRIVEN:write_address --require MULTIDRIVEN:write_count \
	    -- $(LINT) --top-module two_clock_address flow/lint.vlt tests/cases/lint/two_clock_address.v

model-test: $(BUILD)/model/csar_model
	$(MAKE) -C model BUILD=$(abspath $(BUILD))/model test

tools-test:
	$(PYTHON) tools/tests/run.py

$(BUILD)/model/csar_model: $(wildcard model/src/*.cpp model/include/csar/*.h model/tools/*.cpp)
	$(MAKE) -C model BUILD=$(abspath $(BUILD))/model all

iq-small: $(BUILD)/model/csar_model
	$(PYTHON) tools/iq_run.py --log2n 8 --model $(BUILD)/model/csar_model \
	    --build $(BUILD)/iq8

pincheck:
	$(PYTHON) tools/pincheck.py --lpf constraints/engine.lpf --top rtl/engine_top.v
	$(PYTHON) tools/tests_pins/run_cases.py

unit: $(UNIT_STAGES)

unit-model: $(BUILD)/model/csar_model
	$(PYTHON) tb/unit/run_units.py

unit-fft:
	$(PYTHON) tb/unit/fft_smoke/run_smoke.py

unit-link:
	$(MAKE) -C tb/unit/link_smoke all

unit-sdram:
	$(MAKE) -C tb/unit/sdram_smoke smoke

unit-sdram-model:
	$(MAKE) -C tb/unit/sdram_model all BUILD=$(abspath $(BUILD))/sdram_model

unit-reset:
	$(MAKE) -C tb/unit/reset_upset run

unit-ctl:
	$(MAKE) -C tb/unit/ctl_smoke run

# Rows of the voter table are checked against the engine netlist of the
# synth stage, so they wait for it while the other rows start at once
NETLIST_ROWS := flow/postvoter_waivers.tsv

mutants: mutants-early mutants-netlist

mutants-early:
	$(PYTHON) tools/mutate.py run --jobs $(JOBS) $(addprefix --except-file ,$(NETLIST_ROWS))

mutants-netlist: $(BUILD)/synth/engine.json
	$(PYTHON) tools/mutate.py run --jobs $(JOBS) $(addprefix --file ,$(NETLIST_ROWS)) \
	    --netlist $(BUILD)/synth/engine.json

tb-top: $(BUILD)/model/csar_model
	$(MAKE) -C tb/top all BUILD=$(abspath $(BUILD))/tb MODEL=$(abspath $(BUILD))/model/csar_model

# spi_miso, irq and fault low from time zero to the first ctrl reset, under
# Icarus, and a planted high irq caught. Its own folder keeps its tables
# apart from those that the tb-top cases read.
powerup:
	$(MAKE) -C tb/top powerup SIM=icarus BUILD=$(abspath $(BUILD))/powerup

# Names of the triplicated copies, for the engine upset campaigns
TMR_COPIES := ^(.*?)(?:copy\[|lane\[|u_copy_|copy_)([012abc])\b

# Engine upsets, a drawn subset of the campaign below
fault-engine-short: $(BUILD)/model/csar_model
	$(MAKE) -C tb/fault engine-short BUILD=$(abspath $(BUILD))/fault MODEL=$(abspath $(BUILD))/model/csar_model JOBS=$(JOBS) TMR_COPIES='$(TMR_COPIES)'

# ===========================================================================
# Full-size runs, outside CI
# ===========================================================================
iq: $(BUILD)/model/csar_model
	$(PYTHON) tools/iq_run.py --log2n 12 --model $(BUILD)/model/csar_model \
	    --build $(BUILD)/iq12

# The unit campaigns run whatever the engine campaign gives
fault: fault-units fault-engine

fault-units:
	$(MAKE) -C tb/fault fault BUILD=$(abspath $(BUILD))/fault

# Every copy bit of the engine flipped once in the top-level testbench
fault-engine: $(BUILD)/model/csar_model
	$(MAKE) -C tb/fault engine BUILD=$(abspath $(BUILD))/fault MODEL=$(abspath $(BUILD))/model/csar_model TMR_COPIES='$(TMR_COPIES)'

# Three 4,096 by 4,096 blocks at the sustained rate in Verilator, about
# four hours, with checkpoints (tb/full/Makefile has resume)
full: $(BUILD)/model/csar_model
	$(MAKE) -C tb/full run BUILD=$(abspath $(BUILD))/full MODEL=$(abspath $(BUILD))/model/csar_model

# The normal case with the take table loaded over SPI, about 45 minutes
spi-table: $(BUILD)/model/csar_model
	$(MAKE) -C tb/top spi-table BUILD=$(abspath $(BUILD))/tb MODEL=$(abspath $(BUILD))/model/csar_model

model:
	command -v rumur >/dev/null || { echo "model: rumur is missing (apt-get install rumur)"; exit 1; }
	$(MAKE) -C murphi model faults

# ===========================================================================
# Release checks, outside CI
# ===========================================================================
.PHONY: coverage fourstate netlist-engine release

# Line coverage of rtl/ under every top-level case, 90 % required
coverage: $(BUILD)/model/csar_model
	$(MAKE) -C tb/coverage coverage BUILD=$(abspath $(BUILD))/coverage \
	    MODEL=$(abspath $(BUILD))/model/csar_model

# Icarus run of the normal and reset_link_in cases, no unknown control pin
fourstate: $(BUILD)/model/csar_model
	$(MAKE) -C tb/fourstate fourstate BUILD=$(abspath $(BUILD))/fourstate \
	    MODEL=$(abspath $(BUILD))/model/csar_model

# Whole engine synthesized at LOG2N 6, normal case bit-exact. NETLIST_TABLE=spi
# loads the take table through the engine's own SPI port.
NETLIST_TABLE ?= backdoor

netlist-engine: $(BUILD)/model/csar_model
	$(PYTHON) tb/netlist/engine.py --build $(BUILD)/netlist-engine \
	    --model $(BUILD)/model/csar_model --table $(NETLIST_TABLE)

# Every release run from a clean checkout, side by side, several hours.
# The seeds are placed without copy moves, the flow that has routed.
RELEASE_SEEDS ?= 1 2 3 4

release:
	$(MAKE) -k -j 8 iq model coverage fourstate netlist-engine fault full pnr NETLIST_TABLE=spi \
	    SEEDS="$(RELEASE_SEEDS)" COPY_RULES=; status=$$?; \
	$(MAKE) -k cdc SEEDS="$(RELEASE_SEEDS)" || status=1; exit $$status

# ===========================================================================
# Implementation
# ===========================================================================
# Synthesis reruns when the content of its inputs changes, not their dates,
# so that a build folder kept from an earlier checkout is reused
SYNTH_INPUTS := $(RTL_FILES) flow/synth.tcl tools/gen_twiddle.py tools/gen_phase_table.py

$(BUILD)/synth/inputs.sha: FORCE
	mkdir -p $(@D)
	{ echo LOG2N=$(LOG2N); cat $(SYNTH_INPUTS); } | sha256sum > $@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

$(BUILD)/synth/engine.json: $(BUILD)/synth/inputs.sha
	mkdir -p $(BUILD)/synth $(BUILD)/tables
	$(PYTHON) tools/gen_twiddle.py --out $(BUILD)/tables > /dev/null
	$(PYTHON) tools/gen_phase_table.py --out $(BUILD)/tables
	OUT=$(BUILD)/synth TABLE_DIR=$(abspath $(BUILD))/tables LOG2N=$(LOG2N) \
	    RTL_FILES="$(RTL_FILES)" yosys -q -l $(BUILD)/synth/yosys.log -c flow/synth.tcl

synth: $(BUILD)/synth/engine.json

# Logic of each unit against the estimates of the requirements' unit table
units: $(BUILD)/synth/engine.json
	$(PYTHON) tools/unit_usage.py --netlist $< | tee $(BUILD)/synth/units.txt

# Every register after a voter is one of three copies or is waived
postvoter: $(BUILD)/synth/engine.json
	$(PYTHON) tools/postvoter_check.py --netlist $< --waivers flow/postvoter_waivers.tsv

pack: $(BUILD)/synth/engine.json
	nextpnr-ecp5 $(DEVICE_FLAGS) --json $< --lpf constraints/engine.lpf \
	    --pack-only -l $(BUILD)/synth/pack.log

# Three live copies of every copy module in the engine netlist
tmr: $(BUILD)/synth/engine.json
	$(PYTHON) tools/tmr_check.py $< $(foreach module,$(TMR_MODULES),--require $(module))

TMR_MODULES := ctl_spi ctl_regfile_copy ctl_sequencer_copy ctl_scrub_copy mem_ingest_copy \
               mem_pass_copy mem_drain_copy sdram_copy phase_hold_copy fft_tmr_reg core_advance_copy

# Units alone, each clock a third faster than its own
OOC_UNITS := fft movers write_buffer

OOC_fft_TOP    := fft_unit
OOC_fft_PARAMS := LOG2N 12 TWIDDLE_DIR $(abspath $(BUILD))/tables
OOC_fft_CLOCKS := clk:120

OOC_movers_TOP    := movers_ooc
OOC_movers_FILES  := flow/movers_ooc.v
OOC_movers_PARAMS := LOG2N 12
OOC_movers_CLOCKS := clk:166 core_clk:120

OOC_write_buffer_TOP    := mem_write_buffer
OOC_write_buffer_PARAMS := LOG2N 12
OOC_write_buffer_CLOCKS := clk:166 core_clk:120

ooc: $(foreach unit,$(OOC_UNITS),ooc-$(unit))

# A seed whose static placer has not converged by then gives no figure
OOC_TIMEOUT ?= 1800

ooc-%: tables
	mkdir -p $(BUILD)/ooc/$*
	OOC_TOP=$(OOC_$*_TOP) OOC_OUT=$(BUILD)/ooc/$* OOC_PARAMS='$(OOC_$*_PARAMS)' \
	    RTL_FILES="$(RTL_FILES) $(OOC_$*_FILES)" yosys -q -l $(BUILD)/ooc/$*/yosys.log -c flow/ooc_synth.tcl
	for seed in 1 2 3; do \
	    OOC_CLOCKS="$(OOC_$*_CLOCKS)" timeout $(OOC_TIMEOUT) nextpnr-ecp5 $(DEVICE_FLAGS) --out-of-context \
	        --placer static --seed $$seed --json $(BUILD)/ooc/$*/unit.json \
	        --pre-pack flow/ooc_clocks.py --report $(BUILD)/ooc/$*/report$$seed.json \
	        --detailed-timing-report --write $(BUILD)/ooc/$*/routed$$seed.json \
	        -l $(BUILD)/ooc/$*/nextpnr$$seed.log > /dev/null 2>&1 & \
	done; wait
	@fail=0; for seed in 1 2 3; do \
	    for clock in $(foreach item,$(OOC_$*_CLOCKS),$(firstword $(subst :, ,$(item)))); do \
	        line=$$(grep "Max frequency for clock *'$$clock'" $(BUILD)/ooc/$*/nextpnr$$seed.log | tail -1); \
	        echo "seed $$seed: $${line:-no figure for $$clock}"; \
	        echo "$$line" | grep -q PASS || fail=1; \
	    done; \
	done; exit $$fail

tables:
	mkdir -p $(BUILD)/tables
	$(PYTHON) tools/gen_twiddle.py --out $(BUILD)/tables

# Full device, one folder per seed, seeds side by side under make -j.
# nextpnr exits non-zero when a clock misses, and the report, picture and
# image are still wanted then, so its status is kept and returned last.
SEEDS ?= $(SEED)

# Copy placement rules applied before routing (flow/copy_regions.py). The
# engine is placed without regions, and the copies of each unit are then
# moved by legal swaps into three adjacent bands cut across the unit where
# the moves are shortest. The static placer's legaliser does not converge
# with the copies constrained to regions (runs/copy_regions.md).
COPY_RULES ?= regions,tiles

# Bands are cut for each unit with its crossing resets and buffer sides, for
# each group of copies (group) or for each clock domain (domain)
COPY_SCOPE ?= unit

# A unit whose cut would move more than COPY_BUDGET cell-tiles keeps its
# placement. With the input link and the pass mover moved as well (4,500 to
# 5,900 cell-tiles each) router2 did not converge on seed 1, and with every
# unit its overuse fell more slowly still. Empty moves every unit.
COPY_BUDGET ?= 2500

# Cell types fixed before placement (flow/block_place.py). Each multiplier
# group takes one whole DSP block, at most 70 % of a row, and each memory of
# at least BLOCK_SMALLEST_MEMORY blocks a run of neighbouring EBRs in one
# row, beside the logic that a first placement put on their nets. Left to
# the static placer's legaliser, the groups are split along the full middle
# rows and most seeds do not route. Fixing the small memories as well
# crowded the input link on seed 4 (runs/route_study.md). Empty turns it off.
BLOCK_KINDS ?= MULT18X18D,DP16KD
BLOCK_SMALLEST_MEMORY ?= 8

pnr: $(addprefix pnr-seed,$(SEEDS))

# router2 also rips up the arcs that fail their slack (--tmg-ripup), which
# removed most of the detours on the failing paths of run 25 (runs/pnr_eleventh.md).
# On a seed that cannot meet its clocks it does so for 1,500 iterations before
# the overuse is routed out, about an hour on a loaded machine.

# A seed whose routing does not converge is stopped and fails (status 124).
# The rip-up's 1,500 iterations take 50 to 75 minutes on a loaded machine,
# after 20 to 40 minutes of placement, so a seed that has converged needs up
# to two hours (seed 1 of run 32 was stopped at iteration 1,333 with no
# overused wire).
PNR_TIMEOUT ?= 7200

# Router options of the release layout
PNR_ROUTER_OPTIONS ?= --tmg-ripup

# router2 raises the cost of a wire shared by two nets by currCongWeightMult
# in every iteration. At its default of 2 the arcs of the longest paths,
# whose cost is weighted by delay, stay on the hot spots while the others
# detour ever further, and most seeds of the engine diverged from a few
# hundred overused wires at iterations 30 to 45. At 0.5 two seeds of four
# routed and at 0.25 all four (runs/pnr_fifteenth.md). nextpnr has no option
# for it, so it is written into a copy of the design.
PNR_SETTINGS ?= router2/currCongWeightMult=0.25
PNR_DESIGN = $(if $(PNR_SETTINGS),$(BUILD)/pnr/seed$*/engine.json,$(BUILD)/synth/engine.json)

pnr-seed%: $(BUILD)/synth/engine.json
	rm -rf $(BUILD)/pnr/seed$*
	mkdir -p $(BUILD)/pnr/seed$*
	$(if $(PNR_SETTINGS),$(PYTHON) tools/design_settings.py --json $< --out $(PNR_DESIGN) $(PNR_SETTINGS))
	$(if $(BLOCK_KINDS),nextpnr-ecp5 $(DEVICE_FLAGS) --json $< --lpf constraints/engine.lpf \
	    --placer static --router router2 --seed $* --no-route \
	    --write $(BUILD)/pnr/seed$*/free.json -l $(BUILD)/pnr/seed$*/free.log > /dev/null)
	$(if $(BLOCK_KINDS),$(PYTHON) tools/block_floorplan.py --json $(BUILD)/pnr/seed$*/free.json \
	    --kinds $(BLOCK_KINDS) --smallest-memory $(BLOCK_SMALLEST_MEMORY) \
	    --out $(BUILD)/pnr/seed$*/block_groups.tsv > $(BUILD)/pnr/seed$*/block_groups.txt)
	rm -f $(BUILD)/pnr/seed$*/free.json
	PLACEMENT_DUMP=$(BUILD)/pnr/seed$*/placement.tsv COPY_REGIONS=$(BUILD)/pnr/seed$*/regions.tsv \
	COPY_RULES=$(COPY_RULES) COPY_SCOPE=$(COPY_SCOPE) COPY_BUDGET=$(COPY_BUDGET) \
	BLOCK_GROUPS=$(BUILD)/pnr/seed$*/block_groups.tsv \
	timeout $(PNR_TIMEOUT) nextpnr-ecp5 $(DEVICE_FLAGS) --json $(PNR_DESIGN) --lpf constraints/engine.lpf \
	    --placer static --router router2 $(PNR_ROUTER_OPTIONS) --seed $* \
	    $(if $(BLOCK_KINDS),--pre-place flow/block_place.py) \
	    --pre-route flow/copy_regions.py --pre-route flow/dump_placement.py \
	    --textcfg $(BUILD)/pnr/seed$*/engine.config --write $(BUILD)/pnr/seed$*/routed.json \
	    --report $(BUILD)/pnr/seed$*/report.json --detailed-timing-report \
	    -l $(BUILD)/pnr/seed$*/nextpnr.log > /dev/null; echo $$? > $(BUILD)/pnr/seed$*/status
	$(if $(PNR_SETTINGS),rm -f $(PNR_DESIGN))
	$(PYTHON) tools/placement.py --json $(BUILD)/pnr/seed$*/routed.json \
	    --png $(BUILD)/pnr/seed$*/placement.png --regions $(BUILD)/pnr/seed$*/regions.tsv \
	    > $(BUILD)/pnr/seed$*/placement.txt; echo "copy check exit $$?" >> $(BUILD)/pnr/seed$*/placement.txt
	$(PYTHON) tools/timing_paths.py --netlist $(BUILD)/pnr/seed$*/routed.json \
	    --report $(BUILD)/pnr/seed$*/report.json --log $(BUILD)/pnr/seed$*/nextpnr.log \
	    > $(BUILD)/pnr/seed$*/paths.txt; echo "path report exit $$?" >> $(BUILD)/pnr/seed$*/paths.txt
	$(PYTHON) tools/copy_drivers.py --netlist $(BUILD)/pnr/seed$*/routed.json \
	    > $(BUILD)/pnr/seed$*/copy_drivers.txt; echo "copy driver report exit $$?" >> $(BUILD)/pnr/seed$*/copy_drivers.txt
	ecppack --compress $(BUILD)/pnr/seed$*/engine.config $(BUILD)/pnr/seed$*/engine.bit
	$(PYTHON) tools/pnr_summary.py --report $(BUILD)/pnr/seed$*/report.json \
	    --paths $(BUILD)/pnr/seed$*/paths.txt --bitstream $(BUILD)/pnr/seed$*/engine.bit \
	    --utilization $(BUILD)/synth/utilization.txt | tee $(BUILD)/pnr/seed$*/summary.txt
	exit $$(cat $(BUILD)/pnr/seed$*/status)

# Routed crossing delays against flow/crossings.tsv, one log per seed
cdc: $(addprefix cdc-seed,$(SEEDS))

cdc-seed%:
	$(PYTHON) tools/cdc_check.py --log $(BUILD)/pnr/seed$*/nextpnr.log --table flow/crossings.tsv

# Route a seed again from the placement that make pnr dumped before
# routing, with other router options and router2's congestion heatmaps.
# The placement is bound before routing (--no-place), so the placer's LUT
# input permutation is not applied and the first iterations differ slightly.
REPLAY_NAME       ?= replay
REPLAY_OPTIONS    ?= $(PNR_ROUTER_OPTIONS)
REPLAY_ITERATIONS ?= 10,30

# Settings as for make pnr, such as router2/histCongWeight=2.0
REPLAY_SETTINGS ?= $(PNR_SETTINGS)
REPLAY_DESIGN = $(if $(REPLAY_SETTINGS),$(BUILD)/$(REPLAY_NAME)/seed$*/engine.json,$(BUILD)/synth/engine.json)

replay-seed%: $(BUILD)/synth/engine.json
	rm -rf $(BUILD)/$(REPLAY_NAME)/seed$*
	mkdir -p $(BUILD)/$(REPLAY_NAME)/seed$*
	$(if $(REPLAY_SETTINGS),$(PYTHON) tools/design_settings.py --json $< --out $(REPLAY_DESIGN) $(REPLAY_SETTINGS))
	BIND_PLACEMENT=$(BUILD)/pnr/seed$*/placement.tsv \
	timeout $(PNR_TIMEOUT) nextpnr-ecp5 $(DEVICE_FLAGS) --json $(REPLAY_DESIGN) --lpf constraints/engine.lpf \
	    --placer static --router router2 $(REPLAY_OPTIONS) --seed $* \
	    --no-place --pre-route flow/bind_placement.py \
	    --router2-heatmap $(BUILD)/$(REPLAY_NAME)/seed$*/heatmap \
	    --report $(BUILD)/$(REPLAY_NAME)/seed$*/report.json \
	    -l $(BUILD)/$(REPLAY_NAME)/seed$*/nextpnr.log > /dev/null; echo $$? > $(BUILD)/$(REPLAY_NAME)/seed$*/status
	$(PYTHON) tools/heatmap_summary.py --prefix $(BUILD)/$(REPLAY_NAME)/seed$*/heatmap \
	    --iterations $(REPLAY_ITERATIONS) > $(BUILD)/$(REPLAY_NAME)/seed$*/heatmap.txt
	cat $(BUILD)/$(REPLAY_NAME)/seed$*/heatmap.txt
	exit $$(cat $(BUILD)/$(REPLAY_NAME)/seed$*/status)

clean:
	rm -rf $(BUILD)/*
