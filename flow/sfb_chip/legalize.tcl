# ======================================================================
# legalize.tcl    Repair and detailed placement of sfb_chip
# ======================================================================

source flow/sfb_chip/setup.tcl
open_stage $build/4_1_scan_chains.odb
set_dont_use $dont_use
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Lane pins
# ----------------------------------------------------------------------

# Two delay cells ahead of each tx_sym pad mend the fast corner's hold
# against tx_clk_fwd, which misses by about 0.15 ns without them; setup
# keeps over 4 ns. The rx_sym capture registers sit beside their pads so that the
# local clk_rx tree reaching them stays short.
set lane_delays {}
for {set bit 0} {$bit < 10} {incr bit} {
    lappend lane_delays {*}[delay_before_pad tx_sym\[$bit\] sg13g2_dlygate4sd3_1 2]
    capture_beside_pad rx_sym\[$bit\] 12.0
}

# The tx_sym registers hang on the short local clk_tx tree, ahead of the
# registers that follow them in chain 3, and their scan paths missed hold
# at the fast corner by 0.07 ns. Each scan input fed by one gets a delay
# cell of its own.
set block [ord::get_db_block]
set scan_delays 0
foreach inst [$block getInsts] {
    if {![string match {u_core.u_lane.u_tx.tx_sym*} [$inst getName]]} continue
    set net [[$inst findITerm Q] getNet]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] ne "SCD"} continue
        cell_before_pin [$iterm getInst] SCD sg13g2_dlygate4sd1_1 tx_sym_scan_delay$scan_delays
        incr scan_delays
    }
}
puts "delay cells on tx_sym scan paths: $scan_delays"

# ----------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------

repair_design -slew_margin 20 -cap_margin 20

# At 150 MHz weak drivers on long placed wires (descriptor writes, the
# lane_tx_cdc word, the last register of a chain into its pad) miss by up
# to 1.1 ns, so setup is repaired here on the placement estimate rather
# than first after the tree.
if {$placement_repair} {
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
}

# ----------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------

set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Gates and reports
# ----------------------------------------------------------------------

gate_constrained $reports/legalize_unconstrained.txt
gate_macros
gate_supplies

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/legalize_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/legalize_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/legalize_drv.txt
close_stage legalize $build/5_place.odb
