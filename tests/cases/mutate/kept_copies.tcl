# ---------------------------------------------------------------------------
# kept_copies.tcl : synthesis of the kept-copies case
# ---------------------------------------------------------------------------
yosys -import

read_verilog -defer $::env(CASE_DIR)/kept_copies.v
hierarchy -top kept_copies
synth_ecp5 -nowidelut -top kept_copies -json $::env(OUT)/kept_copies.json
