# ======================================================================
# sfb_chip_func.sdc    Functional mode of sfb_chip
# ======================================================================

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# The core period is the grade's: the sign-off configuration and the flow
# give it as CORE_PERIOD_NS, from the design description's clk_core.
set core_period_ns $::env(CORE_PERIOD_NS)
create_clock -name clk_core -period $core_period_ns [get_ports clk_core]
set_clock_uncertainty -setup 0.2  [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]
source constraints/lane_clocks.sdc

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# test_mode selects the functional clocks and bist_en keeps the BIST idle.
# scan_en stays free here and is bounded as a static tester pin, since the
# scan enable inserted by the flow must switch in some mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports bist_en]

# ----------------------------------------------------------------------
# Board, derates and ports
# ----------------------------------------------------------------------

source constraints/board.sdc
source constraints/derates.sdc

set reset_max_ns $core_period_ns
source constraints/control_ports.sdc
source constraints/lane_ports.sdc
source constraints/scan_static.sdc
source constraints/crossings.sdc
