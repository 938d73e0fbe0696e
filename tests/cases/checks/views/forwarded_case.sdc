# ======================================================================
# forwarded_case.sdc    Clocks and ports of forwarded_case.v
# ======================================================================

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name clk -period 10.0 [get_ports clk]
create_generated_clock -name clk_fwd -source [get_ports clk] -divide_by 1 [get_ports clk_fwd]
set_clock_uncertainty -setup 0.3  [get_clocks {clk clk_fwd}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk clk_fwd}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Board
# ----------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_IOPadOut16mA -pin pad -from_pin c2p [get_ports {clk data_in}]
set_load 1.0 [get_ports {clk_fwd data_out}]

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

set_input_delay -clock clk -max 4.0 [get_ports data_in]
set_input_delay -clock clk -min 1.0 [get_ports data_in]

set_output_delay -clock clk_fwd -max 4.5 [get_ports data_out]
set_output_delay -clock clk_fwd -min 0.0 [get_ports data_out]
