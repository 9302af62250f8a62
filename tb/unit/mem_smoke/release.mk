# ---------------------------------------------------------------------------
# release.mk : ingest line release checked beside the smoke test
# ---------------------------------------------------------------------------
# make -C tb/unit/mem_smoke -f release.mk release

include Makefile

.PHONY: release

$(BUILD)/release/release.vvp: mem_smoke_tb.v ingest_release_check.v $(MOVERS) $(COMMON) $(SDRAM) $(OTHERS) $(MODEL)
	@mkdir -p $(dir $@)
	iverilog -g2012 -o $@ mem_smoke_tb.v ingest_release_check.v $(MODEL) $(MOVERS) $(COMMON) $(SDRAM) $(OTHERS)

# Plain and repeats must pass, and so must one copy upset at a time. A
# one-cycle shift of the rule and two copies upset at once must fail.
release: $(BUILD)/release/release.vvp
	@set -e; cd $(BUILD)/release; \
	for batch in "plain:+repeats=0 repeats:+repeats=1 upset_1:+upset=1" "shift:+shift=1 upset_2:+upset=2"; do \
	    for run in $$batch; do \
	        name=$${run%%:*}; args=$${run#*:}; \
	        timeout 1800 vvp -n release.vvp $$args > $$name.log 2>&1 & \
	    done; wait; \
	done; \
	fail=0; \
	for name in plain repeats upset_1; do \
	    grep "^ingest_release: [0-9]" $$name.log || { echo "$$name: no result"; fail=1; continue; }; \
	    grep -q "^ingest_release: 1 passed, 0 failed$$" $$name.log || { echo "$$name: failed"; fail=1; }; \
	    grep -q "^mem_smoke: 1 passed, 0 failed$$" $$name.log || { echo "$$name: smoke failed"; fail=1; }; \
	done; \
	for name in shift upset_2; do \
	    grep "^ingest_release: [0-9]" $$name.log || { echo "$$name: no result"; fail=1; continue; }; \
	    if grep -q "^ingest_release: 0 passed, 1 failed$$" $$name.log; then \
	        echo "$$name: failed as it must"; \
	    else \
	        echo "$$name: not caught"; fail=1; \
	    fi; \
	done; exit $$fail
