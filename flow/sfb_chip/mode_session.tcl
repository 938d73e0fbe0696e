# ======================================================================
# mode_session.tcl    Timing of one mode at one corner on a saved database
# ======================================================================

# Run by mode_timing (flow/sfb_chip/mode_timing.tcl). VIEW_CORNER loads that
# corner alone, as sign-off does; TIMING_MODE names the mode whose
# constraints are read as they stand. TIMING_SPEF is the nominal
# extraction, which takes the corner's capacitance scale here. TIMING_OUT
# gets one line for each hold endpoint under TIMING_HOLD_MARGIN and each
# setup endpoint under TIMING_SETUP_MARGIN, and last the worst slacks.
source flow/sfb_chip/setup.tcl
source flow/sfb_chip/mode_timing.tcl
set mode   $::env(TIMING_MODE)
set corner $::env(VIEW_CORNER)
set out    $::env(TIMING_OUT)

read_db $::env(TIMING_ODB)
set ::clock_tree_built 1
read_constraints constraints/sfb_chip_$mode.sdc
read_wire_rc
set spef [file rootname $out].spef
write_corner_spef $::env(TIMING_SPEF) $corner $spef
read_spef $spef
file delete $spef

set lines {}
foreach {check delay margin} [list hold min $::env(TIMING_HOLD_MARGIN) setup max $::env(TIMING_SETUP_MARGIN)] {
    set report [file rootname $out]_$check.rpt
    report_checks -path_delay $delay -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 -digits 4 \
        -slack_max $margin -format end > $report
    foreach end [report_ends $report] {
        lappend lines "$check [lindex $end 0] [lindex $end 4]"
    }
}
set hold  [sta::worst_slack -min]
set setup [sta::worst_slack -max]
lappend lines "worst hold $hold setup $setup"

set file [open $out w]
puts $file [join $lines "\n"]
close $file
puts "$mode at $corner: worst hold $hold ns, setup $setup ns"
