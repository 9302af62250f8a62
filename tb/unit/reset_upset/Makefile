# ---------------------------------------------------------------------------
# Makefile : reset synchronizer upset test
# ---------------------------------------------------------------------------
ROOT  := ../../..
BUILD ?= $(ROOT)/build/unit/reset_upset

run:
	mkdir -p $(BUILD)
	iverilog -g2012 -s reset_upset_tb -o $(BUILD)/tb.vvp reset_upset_tb.v $(ROOT)/rtl/rst_domain.v \
	    $(ROOT)/rtl/rst_sync.v $(ROOT)/rtl/tmr_vote.v $(ROOT)/rtl/rst_board.v $(ROOT)/rtl/rst_filter.v \
	    $(ROOT)/rtl/rst_fanout.v $(ROOT)/rtl/core_pass3.v $(ROOT)/rtl/fft_tmr_reg.v
	vvp -n $(BUILD)/tb.vvp | tee $(BUILD)/result.txt
	grep -q "^PASS" $(BUILD)/result.txt
	! grep -q "^FAIL" $(BUILD)/result.txt
