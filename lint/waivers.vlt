`verilator_config
// ============================================================================
// waivers.vlt  Lint waivers for the whole design
// ============================================================================

// Package constants are used by some units only
lint_off -rule UNUSEDPARAM -file "*/ptw_pkg.sv"
