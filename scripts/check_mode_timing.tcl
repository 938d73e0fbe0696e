# ======================================================================
# check_mode_timing.tcl    Flow's own hold and setup in every mode
# ======================================================================

# Extracts a routed database (ODB) as the flow does and times it in each
# sign-off mode at each corner, one session each, with the procedures that
# the ECO and the timing stage use (flow/sfb_chip/mode_timing.tcl). Prints
# one line a mode and corner and each endpoint under zero slack, and fails
# on any negative hold or setup slack, or when a session cannot run. Run
# 63's final database, whose shift hold at the fast corner sign-off read as
# -0.008 ns, is the input on which it was seen to fail.
source flow/lib/stage.tcl
source flow/sfb_chip/mode_timing.tcl
set odb     $::env(ODB)
set reports $::env(CHECK_DIR)
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
file mkdir $reports

set spef $reports/final.spef
set ::env(EXTRACT_ODB) $odb
set ::env(EXTRACT_SPEF) $spef
exec openroad -no_init -no_splash -exit -threads $threads flow/sfb_chip/extract.tcl >& $reports/extract.log
set timing [mode_timing $odb $spef mode 0.0 0.0]
file delete $spef

foreach line [mode_timing_lines $timing] {
    puts $line
}
set failed 0
foreach check {hold setup} {
    dict for {pin slack} [dict get $timing $check] {
        if {$slack < 0} {
            puts [format "%s miss %9.4f ns at %s" $check $slack $pin]
            incr failed
        }
    }
}
lassign [mode_timing_worst $timing] hold setup
set verdict [expr {$failed || $hold < 0 || $setup < 0 ? "FAIL" : "PASS"}]
puts [format "%s mode timing of %s: worst hold %.4f ns, setup %.4f ns, %d endpoints under zero" \
          $verdict $odb $hold $setup $failed]
if {$verdict eq "FAIL"} {
    exit 1
}
