// ---------------------------------------------------------------------------
// lint.vlt : Verilator lint configuration of the RTL
// ---------------------------------------------------------------------------
`verilator_config

// Simulation models of the ECP5 primitives stand in for the black boxes and
// are not design code
lint_off -file "sim/ecp5/*"
lint_off -file "*/sim/ecp5/*"

// The DDR models drive one register from both clock edges. A lint_off
// without a rule leaves MULTIDRIVEN on, so it is named here.
lint_off -rule MULTIDRIVEN -file "*sim/ecp5/?DDRX*"
