# ======================================================================
# forwarded_model.tcl    Timing model with a forwarded clock output
# ======================================================================

# The model writer relates a clocked output to the clock defined on it, so
# a generated clock on a forwarded clock port would time the port from
# itself. The clock is deleted to let its master reach the pin, and the
# integrator declares it on the model. The writer also fills the opposite
# transition of both of the port's arcs, which no path reaches, and a
# reader then launches a forwarded rise from a master fall. Those four
# tables are removed.
proc write_forwarded_model {clock_name library cell model} {
    set clock [get_clocks $clock_name]
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    delete_generated_clock $clock
    write_timing_model -library_name $library -cell_name $cell $model

    set opposite {
        rising_edge   {cell_fall fall_transition}
        falling_edge  {cell_rise rise_transition}
    }
    set file [open $model]
    set lines [split [read $file] \n]
    close $file
    set kept {}
    set pin ""
    set type ""
    set removed 0
    set skipping 0
    foreach line $lines {
        if {$skipping} {
            set skipping [expr {[string trim $line] ne "\}"}]
            continue
        }
        regexp {^\s*pin\("([^"]+)"\)} $line -> pin
        regexp {^\s*timing_type : (\w+);} $line -> type
        if {$pin eq $port && [dict exists $opposite $type]
                && [regexp {^\s*(\w+)\(\w+\)\s*\{$} $line -> table] && $table in [dict get $opposite $type]} {
            set skipping 1
            incr removed
            continue
        }
        lappend kept $line
    }
    if {$removed != 4} {
        error "$model has $removed opposite tables on $port, not 4"
    }
    set file [open $model w]
    puts -nonewline $file [join $kept \n]
    close $file
}
