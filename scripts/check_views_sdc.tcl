# ======================================================================
# check_views_sdc.tcl    Hand-off SDC against its mode's constraints
# ======================================================================

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    if {$default eq ""} {
        fail "$name is not set"
    }
    return $default
}

# SPEF capacitance unit in pF of each corner
set spef_scales {slow 1.12 typ 1 fast 0.88}
set corner [setting CORNER slow]
if {![dict exists $spef_scales $corner]} {
    fail "CORNER is $corner, not one of [join [dict keys $spef_scales] {, }]"
}

set build   [setting BUILD build/sfb_chip]
set top     [setting TOP sfb_chip]
set mode    [setting MODE func]
set side    [setting SDC_SIDE source]
set threads [setting THREADS 8]
set handoff $build/handoff
set odb     [setting ODB $build/8_final.odb]
set spef    [setting SPEF $handoff/${top}_$corner.spef]
set source  [setting SOURCE constraints/${top}_$mode.sdc]
set sdc     [setting SDC $handoff/${top}_$mode.sdc]
set work    [file normalize $build/check_views_sdc]
set figures_file $work/${top}_${mode}_$corner.figures

foreach file [list $odb $spef $source $sdc] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# ----------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------

set ::env(VIEW_CORNER) $corner
source flow/sfb_chip/setup.tcl
read_db $odb

set spef_unit ""
set stream [open $spef]
while {[gets $stream line] >= 0 && ![string match {\*D_NET*} $line]} {
    if {[regexp {^\*C_UNIT\s+([0-9.]+)\s+PF\s*$} $line -> spef_unit]} {
        break
    }
}
close $stream
if {$spef_unit eq ""} {
    fail "$spef has no capacitance unit in pF"
}
if {abs($spef_unit - [dict get $spef_scales $corner]) > 1e-6} {
    fail "$spef has a capacitance unit of $spef_unit pF, the $corner corner's is [dict get $spef_scales $corner] pF"
}
read_spef $spef

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# The hand-off file is read as a tool outside the repository reads it:
# from an empty folder, without CORE_PERIOD_NS and without the flow's
# ::clock_tree_built, so any shared file or variable that it still needs
# stops the read.
if {$side eq "handoff"} {
    set empty $work/${top}_${mode}_$corner.empty
    file delete -force $empty
    file mkdir $empty
    unset -nocomplain ::env(CORE_PERIOD_NS) ::clock_tree_built
    set checkout [pwd]
    set sdc_path [file normalize $sdc]
    cd $empty
    if {[catch {read_constraints $sdc_path} message]} {
        fail "$sdc does not read on its own: $message"
    }
    cd $checkout
} elseif {$side eq "source"} {
    set ::clock_tree_built 1
    if {[catch {read_constraints $source} message]} {
        fail "$source does not read: $message"
    }
} else {
    fail "SDC_SIDE is $side, not source or handoff"
}

# ----------------------------------------------------------------------
# Timing figures
# ----------------------------------------------------------------------

# An endpoint counts as timed for setup or hold when its slack is finite.
# The pin slacks are OpenSTA's text, to 1 fs or INF.
proc timing_figures {} {
    set figures [dict create \
        worst_setup [sta::worst_slack -max] \
        worst_hold  [sta::worst_slack -min] \
        setup_endpoints 0 \
        hold_endpoints 0 \
        unconstrained_endpoints 0]

    set slacks {}
    foreach pin [sta::endpoints] {
        set setup [get_property $pin slack_max]
        set hold  [get_property $pin slack_min]
        if {$setup ne "INF"} {
            dict incr figures setup_endpoints
        }
        if {$hold ne "INF"} {
            dict incr figures hold_endpoints
        }
        dict set slacks [get_full_name $pin] [list $setup $hold]
    }
    dict set figures slacks $slacks

    foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
        dict incr figures unconstrained_endpoints [llength [lrange $error 1 end]]
    }

    # A case value or clock that changes no slack still counts.
    set clocks {}
    foreach clock [all_clocks] {
        set sources {}
        foreach source [get_property $clock sources] {
            lappend sources [get_full_name $source]
        }
        set edges {}
        foreach edge [$clock waveform] {
            lappend edges [format %.4f [expr {$edge * 1e9}]]
        }
        set latency [expr {[get_property $clock is_propagated] ? "propagated" : "ideal"}]
        set kind [expr {[get_property $clock is_generated] ? "generated on" : "on"}]
        dict set clocks [get_name $clock] \
            "[get_property $clock period] ns, edges [join $edges { and }] ns, $latency, $kind [join [lsort $sources] {, }]"
    }
    dict set figures clocks $clocks

    set top_instance [sta::top_instance]
    set case_values {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set value [sta::pin_case_logic_value [$top_instance find_pin $name]]
        if {$value ne "X"} {
            dict set case_values $name $value
        }
    }
    dict set figures case_values $case_values
    return $figures
}

set figures [timing_figures]

# The hand-off session hands its figures to the source session and ends.
if {$side eq "handoff"} {
    set stream [open $figures_file w]
    puts $stream $figures
    close $stream
    exit 0
}

# ----------------------------------------------------------------------
# Hand-off session
# ----------------------------------------------------------------------

file mkdir $work
file delete -force $figures_file
set log $work/${top}_${mode}_$corner.handoff.log
set ::env(SDC_SIDE) handoff
set ::env(SDC)      [file normalize $sdc]
set command [list openroad -no_init -no_splash -exit -threads $threads [file normalize [info script]]]
if {[catch {exec {*}$command > $log 2>@1} message]} {
    set stream [open $log]
    set lines [split [string trim [read $stream]] \n]
    close $stream
    puts [join [lrange $lines end-9 end] \n]
    fail "the hand-off session stopped: [lindex [split $message \n] 0]"
}
if {![file readable $figures_file]} {
    fail "the hand-off session wrote no figures to $figures_file"
}
set stream [open $figures_file]
set handoff_figures [read $stream]
close $stream
foreach key [dict keys $figures] {
    if {[catch {dict get $handoff_figures $key}]} {
        fail "$figures_file has no $key"
    }
}

# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------

# Differences between two dicts of one kind of object
proc differences {kind source handoff} {
    set lines {}
    dict for {name value} $source {
        if {![dict exists $handoff $name]} {
            lappend lines "$kind $name is $value with the source and missing from the hand-off SDC"
        } elseif {[dict get $handoff $name] ne $value} {
            lappend lines "$kind $name is $value with the source and [dict get $handoff $name] with the hand-off SDC"
        }
    }
    dict for {name value} $handoff {
        if {![dict exists $source $name]} {
            lappend lines "$kind $name is $value with the hand-off SDC alone"
        }
    }
    return $lines
}

set differing {}
dict for {key name} {
    worst_setup              {worst setup slack}
    worst_hold               {worst hold slack}
    setup_endpoints          {setup endpoint count}
    hold_endpoints           {hold endpoint count}
    unconstrained_endpoints  {unconstrained endpoint count}
} {
    set value [dict get $figures $key]
    set other [dict get $handoff_figures $key]
    if {$value != $other} {
        lappend differing "the $name is $value with the source and $other with the hand-off SDC"
    }
}
lappend differing {*}[differences clock [dict get $figures clocks] [dict get $handoff_figures clocks]]
lappend differing {*}[differences "case value of" [dict get $figures case_values] [dict get $handoff_figures case_values]]

# Both sessions time one database with one SPEF, so equal constraints give
# equal slacks to the last digit, and no tolerance is allowed.
set slacks [dict get $figures slacks]
set handoff_slacks [dict get $handoff_figures slacks]
set other_slack 0
dict for {pin values} $slacks {
    if {![dict exists $handoff_slacks $pin]} {
        lappend differing "$pin is no endpoint with the hand-off SDC"
        incr other_slack
        continue
    }
    lassign $values setup hold
    lassign [dict get $handoff_slacks $pin] other_setup other_hold
    if {$setup ne $other_setup || $hold ne $other_hold} {
        lappend differing [format "%s setup %.4f and hold %.4f ns, %.4f and %.4f ns with the hand-off SDC" \
                               $pin $setup $hold $other_setup $other_hold]
        incr other_slack
    }
}
dict for {pin values} $handoff_slacks {
    if {![dict exists $slacks $pin]} {
        lappend differing "$pin is an endpoint with the hand-off SDC alone"
        incr other_slack
    }
}

puts "$top $mode mode at the $corner corner, $odb with $spef"
puts "    source    $source"
puts "    hand-off  $sdc"
puts ""
puts [format "%-26s %12s %12s" Figure Source Hand-off]
foreach {key name} {worst_setup {Worst setup slack (ns)} worst_hold {Worst hold slack (ns)}} {
    puts [format "%-26s %+12.4f %+12.4f" $name [dict get $figures $key] [dict get $handoff_figures $key]]
}
foreach {key name} {setup_endpoints {Setup endpoints} hold_endpoints {Hold endpoints}
                    unconstrained_endpoints {Unconstrained endpoints}} {
    puts [format "%-26s %12d %12d" $name [dict get $figures $key] [dict get $handoff_figures $key]]
}
foreach {key name} {slacks Endpoints clocks Clocks case_values {Ports with a case value}} {
    puts [format "%-26s %12d %12d" $name [dict size [dict get $figures $key]] [dict size [dict get $handoff_figures $key]]]
}
puts [format "%-26s %25d" "Endpoints of other slack" $other_slack]
puts ""

foreach line [lrange $differing 0 9] {
    puts "FAIL $line"
}
if {[llength $differing] > 10} {
    puts "FAIL and [expr {[llength $differing] - 10}] more differences"
}
if {[llength $differing]} {
    puts "SDC FAIL $mode $corner: [llength $differing] differences, $other_slack endpoints of other slack"
    exit 1
}
puts "SDC PASS $mode $corner: [dict size $slacks] endpoints of equal setup and hold slack,\
      and equal clocks ([dict size [dict get $figures clocks]]) and case values ([dict size [dict get $figures case_values]])"
