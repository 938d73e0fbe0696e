# ======================================================================
# mode_timing.tcl    Timing of every sign-off mode at every corner
# ======================================================================

# Endpoint lines of a report in the end format: pin, cell, required,
# actual and slack. Each table runs from its dashed rule to a blank line,
# and every line in it must parse with its check state, so a change of
# format or a damaged state word stops the stage rather than hiding a
# violation. Outside the tables only titles and headings may stand.
proc report_ends {file} {
    set ends {}
    set in_table 0
    set report [open $file]
    while {[gets $report line] >= 0} {
        if {[regexp {^-+$} $line]} {
            set in_table 1
            continue
        }
        if {[string trim $line] eq ""} {
            set in_table 0
            continue
        }
        if {!$in_table} {
            if {[regexp {[0-9]\s+\(\S*\)\s*$} $line]} {
                close $report
                error "endpoint line outside a table in $file: $line"
            }
            continue
        }
        if {![regexp {^(\S+)\s+(?:\((\S+)\)\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((?:VIOLATED|MET)\)\s*$} \
                  $line -> name cell required actual slack]} {
            close $report
            error "unparsed line in $file: $line"
        }
        lappend ends [list $name $cell $required $actual $slack]
    }
    close $report
    return $ends
}

# Sign-off times each mode at each corner in a session with that corner
# alone. The stages time the functional mode with the slow and fast
# corners loaded together, where the clock crossings have no hold check,
# while in scan shift both sides of each crossing run on clk_core. So the
# ECO and the timing stage also time a saved database in every mode at
# every corner, one session each (flow/sfb_chip/mode_session.tcl, nine
# sessions side by side, one thread each), and read back:
#   worst  {mode corner} -> {hold slack, setup slack}
#   hold   pin -> lowest hold slack under hold_margin in any session
#   setup  pin -> lowest setup slack under setup_margin in any session
# A session that fails, or a result file without its closing line, stops
# the caller.
set timing_modes   {func shift bist}
set timing_corners {slow typ fast}

proc mode_timing {odb spef tag hold_margin setup_margin} {
    global reports timing_modes timing_corners
    set runs {}
    foreach corner $timing_corners {
        foreach mode $timing_modes {
            set out $reports/${tag}_${mode}_${corner}.txt
            set log $reports/${tag}_${mode}_${corner}.log
            file delete $out
            set command [list env VIEW_CORNER=$corner TIMING_MODE=$mode TIMING_ODB=$odb TIMING_SPEF=$spef \
                             TIMING_OUT=$out TIMING_HOLD_MARGIN=$hold_margin TIMING_SETUP_MARGIN=$setup_margin \
                             openroad -no_init -no_splash -exit -threads 1 flow/sfb_chip/mode_session.tcl]
            lappend runs [list $mode $corner $out $log [open "|$command >& $log" w]]
        }
    }
    set failed {}
    foreach run $runs {
        lassign $run mode corner out log channel
        if {[catch {close $channel} message]} {
            lappend failed "$mode at $corner ($log): $message"
        }
    }
    if {[llength $failed]} {
        error "mode timing failed: [join $failed {; }]"
    }
    set worst [dict create]
    set hold [dict create]
    set setup [dict create]
    foreach run $runs {
        lassign $run mode corner out
        set file [open $out]
        set done 0
        while {[gets $file line] >= 0} {
            if {$done} {
                close $file
                error "line after the closing line of $out: $line"
            }
            if {[regexp {^(hold|setup) (\S+) (-?[0-9.]+(?:e[-+]?[0-9]+)?)$} $line -> check pin slack]} {
                if {![dict exists [set $check] $pin] || $slack < [dict get [set $check] $pin]} {
                    dict set $check $pin $slack
                }
            } elseif {[regexp {^worst hold (\S+) setup (\S+)$} $line -> worst_hold worst_setup]
                      && [string is double -strict $worst_hold] && [string is double -strict $worst_setup]} {
                dict set worst [list $mode $corner] [list $worst_hold $worst_setup]
                set done 1
            } else {
                close $file
                error "unparsed line in $out: $line"
            }
        }
        close $file
        if {!$done} {
            error "$out has no closing line"
        }
    }
    return [dict create worst $worst hold $hold setup $setup]
}

# One line a mode and corner, the worst first
proc mode_timing_lines {timing} {
    set lines {}
    dict for {key slacks} [dict get $timing worst] {
        lassign $key mode corner
        lassign $slacks hold setup
        lappend lines [format "%-5s %-4s hold %9.4f ns  setup %9.4f ns" $mode $corner $hold $setup]
    }
    return $lines
}

# Lowest hold and setup slack over all modes and corners
proc mode_timing_worst {timing} {
    set hold Inf
    set setup Inf
    foreach slacks [dict values [dict get $timing worst]] {
        set hold [expr {min($hold, [lindex $slacks 0])}]
        set setup [expr {min($setup, [lindex $slacks 1])}]
    }
    return [list $hold $setup]
}
