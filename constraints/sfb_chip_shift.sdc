# ======================================================================
# sfb_chip_shift.sdc    Scan shift mode of sfb_chip
# ======================================================================

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# In test mode clk_core drives the registers of all three domains through
# the test clock multiplexers; clk_tx, clk_rx and tx_clk_fwd do not exist.
create_clock -name clk_core -period 50.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.2  [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# BIST stays idle while the chains shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports bist_en]

# The tester holds the SerDes clock pins low in shift; the test clock
# multiplexers take clk_core instead.
set_case_analysis 0 [get_ports {clk_tx clk_rx}]

# tx_clk_fwd then carries clk_core, so it is declared as that clock's
# forwarded copy rather than timed as data against it.
create_generated_clock -name tx_clk_fwd -source [get_ports clk_core] -divide_by 1 [get_ports tx_clk_fwd]
set_clock_uncertainty -setup 0.2  [get_clocks tx_clk_fwd]
set_clock_uncertainty -hold  0.05 [get_clocks tx_clk_fwd]

# ----------------------------------------------------------------------
# Board, derates and ports
# ----------------------------------------------------------------------

source constraints/board.sdc
source constraints/derates.sdc

# The SPI pins keep the bound of the grade's functional core period
# (CORE_PERIOD_NS) in shift too, and rst_n takes the scan budget.
set core_period_ns $::env(CORE_PERIOD_NS)
set reset_max_ns   20.0
source constraints/control_ports.sdc
source constraints/scan_ports.sdc
