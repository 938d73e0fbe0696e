# ======================================================================
# timing.tcl    Last setup repair on the routed database
# ======================================================================

source flow/sfb_chip/setup.tcl
source flow/sfb_chip/mode_timing.tcl
set ::clock_tree_built 1
open_stage $build/8_eco.odb
set_dont_use $dont_use
set block [ord::get_db_block]

# The ECO's last round routes nets again and is not timed after them. In
# run 19 that left the link_tx queue word select 0.46 ns short, behind two
# one-drive fanout buffers on long nets. This stage times the database on
# its own extraction, sizes gates on failing paths as the ECO does, routes
# what changed and times it again, which must then meet setup.
#
# The repair runs only on a setup miss. Sized on global route parasitics,
# it can lose slack once the changed nets are routed: in run 66 it was
# started at +0.038 ns, under a margin of 0.05 ns, sized gates on the
# retry timer's paths, and left them at -0.068 ns, which stopped the
# stage. A database that meets setup is kept as the ECO left it; sign-off
# and this stage's timing of every mode judge it as it is.
set setup_margin_ns 0.0

# Setup slack and the drivers of nets left in pieces, on the extraction of
# a saved database
proc extracted_timing {odb spef} {
    global threads reports
    set ::env(EXTRACT_ODB) $odb
    set ::env(EXTRACT_SPEF) $spef
    set name [file rootname [file tail $spef]]
    exec openroad -no_init -no_splash -exit -threads $threads flow/sfb_chip/extract.tcl >& $reports/${name}_extract.log
    foreach corner {slow fast} {
        write_corner_spef $spef $corner [file rootname $spef]_$corner.spef
        read_spef -corner $corner [file rootname $spef]_$corner.spef
    }
    sta::with_output_to_variable report { report_parasitic_annotation -report_unannotated }
    set opens {}
    set count -1
    set partial 0
    foreach line [split $report "\n"] {
        if {[regexp {^Found (\d+) partially unannotated drivers\.} $line -> count]} {
            set partial 1
        } elseif {[regexp {^Found } $line]} {
            set partial 0
        } elseif {$partial && [regexp {^ (\S+)$} $line -> driver]} {
            lappend opens $driver
        }
    }
    if {$count < 0 || [llength $opens] != $count} {
        error "partially annotated drivers in $odb: $count reported, [llength $opens] read"
    }
    report_checks -path_delay max -sort_by_slack -group_path_count 20 -format end > $reports/${name}_setup.txt
    report_checks -path_delay min -sort_by_slack -group_path_count 20 -format end > $reports/${name}_hold.txt
    set setup [expr {min([sta::worst_slack -max -corner slow], [sta::worst_slack -max -corner fast])}]
    puts [format "%s: setup %.3f ns, %d nets in pieces" $name $setup [llength $opens]]
    return [list $setup $opens]
}

# ----------------------------------------------------------------------
# Timing after the ECO
# ----------------------------------------------------------------------

lassign [extracted_timing $build/8_eco.odb $build/8_timing0.spef] setup opens
set timed_odb  $build/8_eco.odb
set timed_spef $build/8_timing0.spef

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

if {$setup < $setup_margin_ns} {
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    remove_fillers
    global_route -start_incremental

    # Sizing and pin swaps only, as in the ECO (buffering on the routed
    # database stops with RSZ-0074)
    repair_timing -setup -setup_margin 0.15 -repair_tns 100 -skip_buffering -skip_buffer_removal -skip_gate_cloning

    set_placement_padding -global -left 1 -right 1
    detailed_placement

    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]
            && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $net in $touched} continue
            lappend touched $net
        }
    }
    foreach net $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "nets routed again: [llength $touched]"
    global_route -end_incremental -congestion_report_file $reports/timing_congestion.rpt

    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $reports/timing_drc.rpt -droute_end_iter 64 -verbose 1
    repair_routed_antennas $reports/timing_antennas.txt $reports/timing_drc.rpt 3

    write_db $build/8_timing1.odb
    lassign [extracted_timing $build/8_timing1.odb $build/8_timing1.spef] setup opens
    set timed_odb  $build/8_timing1.odb
    set timed_spef $build/8_timing1.spef
}

# The detailed router's repair has left the trunk net into the fourth
# trunk buffer in pieces after every incremental route (runs 14 to 19).
# Such nets lose their wires and are routed again, twice at most.
for {set pass 2} {[llength $opens] && $pass < 4} {incr pass} {
    global_route -start_incremental
    foreach driver $opens {
        set pin [get_pins -quiet $driver]
        if {[llength $pin] == 1} {
            set net [[sta::sta_to_db_pin $pin] getNet]
        } else {
            set net [$block findNet $driver]
        }
        if {$net eq "NULL"} {
            error "no net found for $driver"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/timing${pass}_drc.rpt -droute_end_iter 64 -verbose 1
    write_db $build/8_timing$pass.odb
    lassign [extracted_timing $build/8_timing$pass.odb $build/8_timing$pass.spef] setup opens
    set timed_odb  $build/8_timing$pass.odb
    set timed_spef $build/8_timing$pass.spef
}
if {[llength $opens]} {
    error "nets still in pieces: $opens"
}
if {$setup < 0} {
    error [format "setup %.3f ns after the repair" $setup]
}

# Every mode at every corner, each in a session of its own as sign-off
# times it: a hold or setup miss in any of them stops the flow here.
set timing [mode_timing $timed_odb $timed_spef timing_mode 0.0 0.0]
set modes [open $reports/timing_modes.txt w]
foreach line [mode_timing_lines $timing] {
    puts $line
    puts $modes $line
}
close $modes
lassign [mode_timing_worst $timing] worst_hold worst_setup
if {$worst_hold < 0 || $worst_setup < 0} {
    error [format "worst hold %.4f ns, setup %.4f ns over the modes and corners (%s)" \
               $worst_hold $worst_setup $reports/timing_modes.txt]
}

# ----------------------------------------------------------------------
# Gates and reports
# ----------------------------------------------------------------------

check_placement -verbose
gate_macros
gate_supplies
gate_names
close_stage timing $build/8_timed.odb
