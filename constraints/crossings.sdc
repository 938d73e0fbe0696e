# ======================================================================
# crossings.sdc    Bounds on paths between the three clocks
# ======================================================================

# The lane FIFOs pass Gray pointers through two-stage synchronizers, and
# their words are read only after the pointer has crossed. Every path between
# clk_core and a lane clock is bounded to the core period so that a pointer's
# bits arrive within one write cycle of each other, and carries no hold check
# because the receiving side never samples it in the launching cycle.
set_max_delay $core_period_ns -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks {clk_tx clk_rx}]
set_max_delay $core_period_ns -ignore_clock_latency -from [get_clocks {clk_tx clk_rx}] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks {clk_tx clk_rx}]
set_false_path -hold -from [get_clocks {clk_tx clk_rx}] -to [get_clocks clk_core]
