# ======================================================================
# timing.tcl    Last setup repair on the routed database
# ======================================================================

source flow/sfb_chip/setup.tcl
set ::clock_tree_built 1
open_stage $build/8_eco.odb
set_dont_use $dont_use
set block [ord::get_db_block]

# The ECO's last round routes nets again and is not timed after them. In
# run 19 that left the link_tx queue word select 0.46 ns short, behind two
# one-drive fanout buffers on long nets. This stage times the database on
# its own extraction, sizes gates on failing paths as the ECO does, routes
# what changed and times it again, which must then meet setup.
set setup_margin_ns 0.05

proc extracted_setup {odb spef} {
    global threads reports
    set ::env(EXTRACT_ODB) $odb
    set ::env(EXTRACT_SPEF) $spef
    exec openroad -no_init -no_splash -exit -threads $threads flow/sfb_chip/extract.tcl \
        >& $reports/[file rootname [file tail $spef]]_extract.log
    foreach corner {slow fast} {
        write_corner_spef $spef $corner [file rootname $spef]_$corner.spef
        read_spef -corner $corner [file rootname $spef]_$corner.spef
    }
    sta::with_output_to_variable report { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found 0 partially unannotated drivers\.} $report]} {
        error "nets left in pieces in $odb:\n$report"
    }
    set name [file rootname [file tail $spef]]
    report_checks -path_delay max -sort_by_slack -group_path_count 20 -format end > $reports/${name}_setup.txt
    report_checks -path_delay min -sort_by_slack -group_path_count 20 -format end > $reports/${name}_hold.txt
    return [expr {min([sta::worst_slack -max -corner slow], [sta::worst_slack -max -corner fast])}]
}

# ----------------------------------------------------------------------
# Timing after the ECO
# ----------------------------------------------------------------------

set setup [extracted_setup $build/8_eco.odb $build/8_timing0.spef]
puts [format "after the ECO: setup %.3f ns" $setup]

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
    set setup [extracted_setup $build/8_timing1.odb $build/8_timing1.spef]
    puts [format "after the repair: setup %.3f ns" $setup]
    if {$setup < 0} {
        error [format "setup %.3f ns after the repair" $setup]
    }
}

# ----------------------------------------------------------------------
# Gates and reports
# ----------------------------------------------------------------------

check_placement -verbose
gate_macros
gate_supplies
close_stage timing $build/8_final.odb
