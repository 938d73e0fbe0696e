# ======================================================================
# check_views_lib.tcl    Liberty model against flat timing, one corner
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

# SPEF capacitance unit in pF and the nominal voltage and temperature that
# the corner's cell library gives its model
set corners {
    slow  {1.12  1.08  125}
    typ   {1     1.20  25}
    fast  {0.88  1.32  -40}
}
set corner [setting CORNER slow]
if {![dict exists $corners $corner]} {
    fail "CORNER is $corner, not one of [join [dict keys $corners] {, }]"
}
lassign [dict get $corners $corner] spef_scale nominal_voltage nominal_temperature

set build   [setting BUILD build/sfb_chip]
set top     [setting TOP sfb_chip]
set handoff $build/handoff
set liberty [setting LIBERTY $handoff/${top}_$corner.lib]
set netlist [setting NETLIST $handoff/$top.v]
set spef    [setting SPEF $handoff/${top}_$corner.spef]
set sdc     [setting SDC constraints/${top}_func.sdc]
set others {}
foreach other [dict keys $corners] {
    if {$other ne $corner} {
        lappend others $handoff/${top}_$other.lib
    }
}
set others [setting OTHER_LIBERTIES $others]

# The model holds the flat figures without the SDC's derates, printed to
# 0.01 ps, and a Liberty reader adds the model's output pin capacitance,
# the port net's own, to the board load as the flat timing does, so a
# true model agrees to within the print. 1 ps leaves room for rounding and
# still finds a model written from another netlist, SPEF or corner.
set tolerance_ns 0.001
set same_ns      0.0005

foreach file [list $liberty $netlist $spef $sdc {*}$others] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# ----------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------

# The arcs of a write_timing_model Liberty: a dict from pin, related pin
# and timing type to the rise and fall tables, each an axis and values.
# Any line outside the shapes that writer uses stops the check.
proc read_model {file} {
    set model [dict create cell "" voltage "" temperature "" pins {} arcs {}]
    set stream [open $file]
    set number 0
    set groups {}
    while {[gets $stream line] >= 0} {
        incr number
        set line [string trim $line]
        if {$line eq ""} {
            continue
        }
        if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> group name]} {
            lappend groups [list $group $name]
            switch -- $group {
                cell {
                    dict set model cell $name
                }
                pin {
                    set pin $name
                    dict set model pins $pin {direction "" capacitance 0}
                }
                timing {
                    set related ""
                    set type combinational
                    set tables {}
                }
                rise_constraint - cell_rise {
                    set table rise
                    set axis {}
                }
                fall_constraint - cell_fall {
                    set table fall
                    set axis {}
                }
                default {
                    set table ""
                }
            }
        } elseif {$line eq "\}"} {
            if {![llength $groups]} {
                close $stream
                fail "$file:$number closes a group that was never opened"
            }
            set group [lindex $groups end 0]
            set groups [lrange $groups 0 end-1]
            if {$group eq "timing"} {
                if {$related eq ""} {
                    set related $pin
                }
                dict set model arcs [list $pin $related $type] $tables
            }
        } elseif {[regexp {^(\w+)\s*:\s*"?([^";]*?)"?\s*;?$} $line -> key value]} {
            switch -- $key {
                nom_voltage     { dict set model voltage $value }
                nom_temperature { dict set model temperature $value }
                direction - capacitance {
                    if {[lindex $groups end 0] eq "pin"} {
                        dict set model pins $pin $key $value
                    }
                }
                related_pin     { set related $value }
                timing_type     { set type $value }
            }
        } elseif {[regexp {^(\w+)\s*\((.*)\)\s*;$} $line -> key value]} {
            set numbers [string map {\" "" , " "} $value]
            if {$key eq "index_1" && $table ne ""} {
                set axis $numbers
            } elseif {$key eq "values" && $table ne ""} {
                dict set tables $table [list $axis $numbers]
            }
        } else {
            close $stream
            fail "$file:$number cannot be parsed: $line"
        }
    }
    close $stream
    if {[llength $groups]} {
        fail "$file ends inside [lindex $groups end 0] [lindex $groups end 1]"
    }
    return $model
}

# Table entry at a load, linear between the axis points and held at the
# ends, or the single value of a scalar table
proc table_value {table load} {
    lassign $table axis values
    if {[llength $values] == 1} {
        return [lindex $values 0]
    }
    if {[llength $axis] != [llength $values]} {
        fail "a table of [llength $values] values has an axis of [llength $axis]"
    }
    if {$load <= [lindex $axis 0]} {
        return [lindex $values 0]
    }
    for {set i 1} {$i < [llength $axis]} {incr i} {
        set high [lindex $axis $i]
        if {$load <= $high} {
            set low [lindex $axis [expr {$i - 1}]]
            set share [expr {($load - $low) / ($high - $low)}]
            set below [lindex $values [expr {$i - 1}]]
            return [expr {$below + $share * ([lindex $values $i] - $below)}]
        }
    }
    return [lindex $values end]
}

set model [read_model $liberty]
if {[dict get $model cell] ne $top} {
    fail "$liberty models the cell '[dict get $model cell]', not $top"
}
puts "$top at the $corner corner: $liberty against $netlist, $spef and $sdc"
puts ""

# ----------------------------------------------------------------------
# Flat netlist of the corner
# ----------------------------------------------------------------------

set ::env(VIEW_CORNER) $corner
source flow/sfb_chip/setup.tcl
foreach lef $lefs {
    read_lef $lef
}
read_verilog $netlist
link_design $top

# The SPEF carries its corner's capacitance scale in the unit.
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
if {abs($spef_unit - $spef_scale) > 1e-6} {
    fail "$spef has a capacitance unit of $spef_unit pF, the $corner corner's is $spef_scale pF"
}
read_spef $spef

set ::clock_tree_built 1
read_constraints $sdc

set port_names {}
foreach port [get_ports *] {
    lappend port_names [get_full_name $port]
}
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}

# ----------------------------------------------------------------------
# Flat figures
# ----------------------------------------------------------------------

# The model's own definitions, taken from the flat paths: setup is the
# data delay from the pin less the capture clock's insertion plus the
# setup time, hold the insertion less the data delay plus the hold time,
# both the worst over every register; clock-to-output is the arrival at
# the pin after the launching clock's edge at its pin.
proc source_pins {clock} {
    set pins {}
    foreach source [get_property $clock sources] {
        lappend pins [get_full_name $source]
    }
    return $pins
}

proc keep_worst {figures key rf value {sense max}} {
    upvar $figures kept
    if {![dict exists $kept $key $rf]} {
        dict set kept $key $rf $value
    } elseif {$sense eq "max" ? $value > [dict get $kept $key $rf] : $value < [dict get $kept $key $rf]} {
        dict set kept $key $rf $value
    }
}

proc flat_figures {} {
    global clock_sources port_names bounded
    set figures [dict create]
    set many 1000000
    set top_instance [sta::top_instance]
    sta::worst_slack -max

    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[get_property $port direction] ne "input" || $name in $clock_sources} {
            continue
        }
        foreach rf {rise fall} {
            foreach {kind delay} {setup max hold min} {
                foreach end [find_timing_paths -${rf}_from $port -path_delay $delay \
                                 -group_path_count $many -endpoint_path_count 1] {
                    set points [get_property $end points]
                    set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
                    set endpoint [get_property [lindex $points end] pin]
                    if {[$end is_output_delay] || [get_full_name $endpoint] in $port_names} {
                        if {$kind eq "setup"} {
                            keep_worst figures [list [get_full_name $endpoint] $name combinational] \
                                [expr {[$end end_transition] eq "^" ? "rise" : "fall"}] $data
                        }
                        continue
                    }
                    set clock [$end target_clk]
                    if {$clock eq "NULL" || $clock eq ""} {
                        continue
                    }
                    if {[$end is_path_delay]} {
                        lappend bounded $name
                    }
                    set latency [expr {[$end target_clk_delay] * 1e9}]
                    set margin  [expr {[$end margin] * 1e9}]
                    set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
                    if {$kind eq "setup"} {
                        set value [expr {$data - $latency + $margin}]
                    } else {
                        set value [expr {$latency - $data + $margin}]
                    }
                    foreach related [source_pins $clock] {
                        keep_worst figures [list $name $related ${kind}_$edge] $rf $value
                    }
                }
            }
        }
    }

    # Outputs, from the launching clock's rising edge, since every register
    # of the design takes the rising edge. A forwarded clock is timed from
    # the clock at its pad's input.
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[get_property $port direction] ne "output"} {
            continue
        }
        set pin [$top_instance find_pin $name]
        if {[llength [get_property $pin clocks]]} {
            set driver [get_pins -of_objects [get_nets $name] -filter "direction == output"]
            set inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
            foreach input $inputs {
                foreach clock [get_property $input clocks] {
                    lassign [$clock waveform] rise_time fall_time
                    foreach related [source_pins $clock] {
                        keep_worst figures [list $name $related rising_edge] rise \
                            [expr {[get_property $pin arrival_max_rise] - $rise_time * 1e9}]
                        keep_worst figures [list $name $related falling_edge] fall \
                            [expr {[get_property $pin arrival_max_fall] - $fall_time * 1e9}]
                    }
                }
            }
            continue
        }
        foreach rf {rise fall} {
            foreach {type delay sense} {rising_edge max max early_edge min min} {
                foreach end [find_timing_paths -${rf}_to $port -path_delay $delay \
                                 -group_path_count $many -endpoint_path_count 100 -unique_paths_to_endpoint] {
                    set clock [get_property $end startpoint_clock]
                    if {$clock eq "NULL" || $clock eq ""} {
                        continue
                    }
                    set points [get_property $end points]
                    set edge_time [expr {[lindex [$clock waveform] 0] * 1e9}]
                    foreach related [source_pins $clock] {
                        keep_worst figures [list $name $related $type] $rf \
                            [expr {[get_property [lindex $points end] arrival] - $edge_time}] $sense
                    }
                }
            }
        }
    }
    return $figures
}

# With the SDC's derates, for the record only: the model leaves them out.
set bounded {}
set derated [flat_figures]
unset_timing_derate
set flat [flat_figures]

# ----------------------------------------------------------------------
# Model against flat
# ----------------------------------------------------------------------

set failures 0
proc failure {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

if {abs([dict get $model voltage] - $nominal_voltage) > 1e-3 || abs([dict get $model temperature] - $nominal_temperature) > 1e-3} {
    failure "$liberty is at [dict get $model voltage] V and [dict get $model temperature] C, the $corner corner is at $nominal_voltage V and $nominal_temperature C"
}

# Kinds of arc, by the timing types that the model uses for them
set kinds {
    setup_rising      setup
    setup_falling     setup
    hold_rising       hold
    hold_falling      hold
    rising_edge       clock-to-output
    falling_edge      clock-to-output
    combinational     combinational
    early_edge        early
}
set worst [dict create]
set counts [dict create]
set ocv [dict create]
foreach kind [lsort -unique [dict values $kinds]] {
    dict set worst $kind {0 ""}
    dict set counts $kind 0
    dict set ocv $kind 0
}

# The model holds one clock-to-output, the late one, so the early flat
# figure is set against it for the record and never fails.
dict for {key values} $flat {
    lassign $key pin related type
    set kind [dict get $kinds $type]
    if {$kind eq "early"} {
        set key [list $pin $related rising_edge]
        if {![dict exists $model arcs $key]} {
            continue
        }
    } elseif {![dict exists $model arcs $key]} {
        set figures {}
        dict for {rf value} $values {
            lappend figures [format "%s %.4f ns" $rf $value]
        }
        failure "$pin has no $type arc from $related in the model, which the flat timing has ([join $figures {, }])"
        continue
    }
    set tables [dict get $model arcs $key]
    set load 0.0
    if {$kind in {clock-to-output combinational early}} {
        set port [get_ports $pin]
        set load [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e12
                        + [dict get $model pins $pin capacitance]}]
    }
    dict for {rf value} $values {
        if {![dict exists $tables $rf]} {
            failure "$pin $type arc from $related has no $rf table in the model"
            continue
        }
        set modelled [table_value [dict get $tables $rf] $load]
        set difference [expr {$modelled - $value}]
        dict incr counts $kind
        if {abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
            dict set worst $kind [list $difference "$pin $rf"]
        }
        if {abs($difference) > $tolerance_ns && $kind ne "early"} {
            failure [format "%s %s %s from %s: model %.4f ns, flat %.4f ns, %+.4f ns off" \
                         $pin $rf $type $related $modelled $value $difference]
        }
        set gap [expr {$modelled - [dict get $derated [list $pin $related $type] $rf]}]
        if {abs($gap) > abs([dict get $ocv $kind])} {
            dict set ocv $kind $gap
        }
    }
}

# Arcs beyond the flat timing, on the ports that it constrains. The clock
# pins' insertion arcs have no counterpart here, and an arc on a port
# that the flat timing leaves free is only listed.
set flat_pins {}
dict for {key values} $flat {
    lappend flat_pins [lindex $key 0]
}
set uncompared {}
dict for {key tables} [dict get $model arcs] {
    lassign $key pin related type
    if {$type in {min_clock_tree_path max_clock_tree_path}} {
        continue
    }
    if {![dict exists $kinds $type]} {
        failure "$pin has an arc of type $type, which this check does not know"
    } elseif {$pin ni $flat_pins} {
        lappend uncompared "$pin $type from $related"
    } elseif {![dict exists $flat $key]} {
        failure "$pin has a $type arc from $related in the model, which the flat timing lacks"
    } else {
        foreach rf [dict keys $tables] {
            if {![dict exists $flat $key $rf]} {
                failure "$pin has a $rf table in its $type arc from $related, which the flat timing lacks"
            }
        }
    }
}

# Pins without an arc and the flat timing's constrained ports
set modelled_pins {}
dict for {key tables} [dict get $model arcs] {
    lappend modelled_pins [lindex $key 0]
}
set unmodelled {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![dict exists $model pins $name]} {
        failure "$name is a port of the netlist and no pin of the model"
    } elseif {$name ni $modelled_pins && $name ni $clock_sources} {
        lappend unmodelled $name
    }
}
dict for {pin direction} [dict get $model pins] {
    if {[get_ports -quiet $pin] eq ""} {
        failure "$pin is a pin of the model and no port of the netlist"
    }
}

# ----------------------------------------------------------------------
# Other corners
# ----------------------------------------------------------------------

# A session with several corners once wrote the slow clock-to-output into
# every view, so equal figures between corners mark a model of the wrong one.
foreach other $others {
    set other_model [read_model $other]
    set same 0
    set compared 0
    dict for {key tables} [dict get $model arcs] {
        if {[lindex $key 2] ni {rising_edge falling_edge} || ![dict exists $other_model arcs $key]} {
            continue
        }
        incr compared
        set spread 0.0
        dict for {rf table} $tables {
            if {![dict exists $other_model arcs $key $rf]} {
                set spread inf
                continue
            }
            foreach value [lindex $table 1] other_value [lindex [dict get $other_model arcs $key $rf] 1] {
                if {$value eq "" || $other_value eq ""} {
                    set spread inf
                } else {
                    set spread [expr {max($spread, abs($value - $other_value))}]
                }
            }
        }
        if {$spread < $same_ns} {
            failure "[lindex $key 0] has the same clock-to-output from [lindex $key 1] as in $other"
            incr same
        }
    }
    puts "$compared clock-to-output arcs compared with $other, $same the same"
}
puts ""

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------

puts [format "%-16s %6s %12s  %-22s %14s" "Arc kind" "Arcs" "Worst (ns)" "Pin" "Derated (ns)"]
foreach kind {setup hold clock-to-output combinational early} {
    lassign [dict get $worst $kind] difference where
    puts [format "%-16s %6d %+12.4f  %-22s %+14.4f" $kind [dict get $counts $kind] $difference \
              [expr {$where eq "" ? "-" : $where}] [dict get $ocv $kind]]
}
puts ""
puts "Worst is the model less the flat figure without derates, against a tolerance"
puts "of $tolerance_ns ns, and derated the model less the flat figure with the SDC's"
puts "derates. Early sets the model's clock-to-output against the earliest flat"
puts "arrival, which the model does not hold, and is not checked."
# A model arc counts the capture clock's insertion, which these bounds
# leave out, so a user who keeps the bound against the model is short by
# that insertion.
if {[llength $bounded]} {
    puts "Bounded by set_max_delay without clock latency, and modelled as register setup:"
    puts "    [join [lsort -unique $bounded] {, }]"
}
if {[llength $uncompared]} {
    puts "Not compared, as the flat timing constrains no path there: [join $uncompared {, }]"
}
if {[llength $unmodelled]} {
    puts "No arc, as the flat timing constrains none: [join $unmodelled {, }]"
}
puts ""

set pins [dict size [dict get $model pins]]
if {$failures} {
    puts "LIBERTY FAIL $corner: $failures failures, $pins pins"
    exit 1
}
puts "LIBERTY PASS $corner: $pins pins, every arc within $tolerance_ns ns of the flat timing"
