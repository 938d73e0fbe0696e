# ======================================================================
# antennas.tcl    Antenna repair on a routed database
# ======================================================================

# Diodes need free sites, so the fill cells give way for each round, and
# each round routes the changed nets again.
proc repair_routed_antennas {report drc_report rounds} {
    set round 0
    while {[check_antennas -report_file $report] && $round < $rounds} {
        remove_fillers
        repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
        filler_placement $::fill_cells
        global_connect
        detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
        incr round
    }
    if {[check_antennas -report_file $report]} {
        puts "antenna violations remain after $rounds rounds, see $report"
    }
}
