# ======================================================================
# route.tcl    Global route, antennas, fill and detailed route of sfb_chip
# ======================================================================

source flow/sfb_chip/setup.tcl
source flow/sfb_chip/diodes.tcl
set ::clock_tree_built 1
open_stage $build/6_cts.odb
set_dont_use $dont_use

# ----------------------------------------------------------------------
# clk_core pad pin
# ----------------------------------------------------------------------

# The pad's p2c pin is 0.29 um wide on Metal2, narrower than the trunk's
# wide rule, and the pad is a Metal2 obstruction above it. A trunk wire
# that enters the pin on Metal2 overhangs it and touches the obstruction,
# which sign-off counts as a short. A Metal2 keep-out below the pin makes
# the router enter through the pin's Metal3 shape, which is 0.5 um wide.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set pad [ring_pad clk_core]
set pin [[$pad findITerm p2c] getBBox]
set edge [[$pad getBBox] yMin]
if {[$pin yMin] != $edge} {
    error "the clk_core pad's pin does not start at its lower edge"
}
set margin [expr {round(0.3 * $units)}]
set keepout [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer Metal2] \
    [expr {[$pin xMin] - $margin}] [expr {$edge - 5 * $margin}] [expr {[$pin xMax] + $margin}] $edge]

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

# Lighter use of Metal2 and Metal3 keeps the detailed router quick on this
# kit; non-leaf clock nets, the trunk among them, take Metal4 and Metal5.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_iterations 100 -congestion_report_file $reports/route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/grt_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/grt_hold.txt

# ----------------------------------------------------------------------
# Repair on global route parasitics
# ----------------------------------------------------------------------

# Sign-off's delay calculation on the long bus nets from the transmit
# buffers gave slews of 3 to 4 ns where the flow saw them under the 2.5 ns
# limit, and setup 0.7 to 0.9 ns worse, so repair here keeps 30% margin on
# slew and capacitance and 0.2 ns on setup.
set_placement_padding -global -left 1 -right 1
global_route -start_incremental

# The clk_core leaves are balanced again on global route parasitics, to
# within 0.45 ns of the latest sink, 0.05 ns inside the ECO's window for
# the error of the estimate; the ECO balances them on extracted
# parasitics. A buffer put in ahead of one pin
# is legalised by the detailed placer, which stops with a floating point
# fault in a session where it has not yet run, so it runs first, on the
# clock tree stage's legal placement.
detailed_placement
set early [early_leaves clk_core 0.40 "global route"]
puts "delay cells ahead of early clk_core leaves: [delay_leaves $early clock_route_delay]"
repair_design -slew_margin 30 -cap_margin 30
repair_timing -setup -setup_margin 0.2 -repair_tns 100
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 30
puts "diodes beside SRAM pins and their loads: [block_diodes $block_diode_reach]"
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
global_connect
estimate_parasitics -global_routing
early_leaves clk_core 0.40 "global route, repaired"

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------

repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect

# ----------------------------------------------------------------------
# Fill cells
# ----------------------------------------------------------------------

# Fill goes in before detailed routing, which then keeps clear of it.
filler_placement $fill_cells
check_placement -verbose
global_connect

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

detailed_route \
    -output_drc $reports/route_drc.rpt \
    -output_maze $reports/route_maze.log \
    -droute_end_iter 64 \
    -verbose 1

repair_routed_antennas $reports/route_antennas.txt $reports/route_drc.rpt 3

# The keep-out has served once the trunk is routed, and it stays out of the
# database that the later stages and the views read.
odb::dbObstruction_destroy $keepout

# ----------------------------------------------------------------------
# Gates and reports
# ----------------------------------------------------------------------

gate_constrained $reports/route_unconstrained.txt
gate_macros
gate_supplies
gate_names
check_antennas -report_file $reports/route_antennas.txt
close_stage route $build/7_route.odb

# ----------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------

# Extraction drops the router's patches, so it follows the saved database.
# The ECO stage reads this SPEF back at both corners.
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/7_route.spef

# With corner estimates the extraction is timed as sign-off reads it, with
# each corner's capacitance scale.
if {$corner_estimates} {
    foreach corner {slow fast} {
        write_corner_spef $build/7_route.spef $corner $build/7_route_$corner.spef
        read_spef -corner $corner $build/7_route_$corner.spef
    }
}
report_checks -path_delay max -sort_by_slack -group_path_count 20 -format end > $reports/route_setup_rcx.txt
report_checks -path_delay min -sort_by_slack -group_path_count 20 -format end > $reports/route_hold_rcx.txt
foreach corner {slow fast} {
    puts [format "%-22s %12.3f" setup_wns_${corner}_ns [sta::worst_slack -max -corner $corner]]
    puts [format "%-22s %12.3f" hold_wns_${corner}_ns [sta::worst_slack -min -corner $corner]]
}
