# ======================================================================
# views_case.sdc    Clocks and ports of views_case.v
# ======================================================================

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name clk -period 10.0 [get_ports clk]
set_clock_uncertainty -setup 0.2  [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_case_analysis 0 [get_ports mode]

# ----------------------------------------------------------------------
# Board and derates
# ----------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_IOPadOut16mA -pin pad -from_pin c2p [get_ports {clk data[*]}]
set_driving_cell -lib_cell sg13g2_IOPadOut4mA  -pin pad -from_pin c2p [get_ports {mode async_in}]
set_load 1.0 [get_ports result]
set_load 5.0 [get_ports flag]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

set_input_delay -clock clk -max 4.0 [get_ports {data[*]}]
set_input_delay -clock clk -min 1.0 [get_ports {data[*]}]

set_max_delay 3.0 -ignore_clock_latency -from [get_ports async_in]
set_false_path -hold -from [get_ports async_in]

set_output_delay -clock clk -max 4.5 [get_ports result]
set_output_delay -clock clk -min 0.0 [get_ports result]

set_max_delay 7.5 -ignore_clock_latency -to [get_ports flag]
set_false_path -hold -to [get_ports flag]
