# ======================================================================
# stage.tcl    Loading, saving and summary of flow stages
# ======================================================================

# Database of the previous stage, with constraints and wire parasitics
proc open_stage {odb} {
    global constraints
    read_db $odb
    read_flow_constraints $constraints
    read_wire_rc
}

# The functional mode with bist_en left free, as the BIST mode has it. The
# case value changes no timed path: bist_en reaches only the D pin of its
# synchronizer in mbist_ctrl, and the macros' BIST pins come from the
# registered BIST command, so the func and bist modes time the same paths.
# A hand-off view (VIEW_CORNER) keeps the functional case value.
proc read_flow_constraints {sdc} {
    read_constraints $sdc
    if {![info exists ::env(VIEW_CORNER)]} {
        unset_case_analysis [get_ports bist_en]
    }
}

# Layer RC for estimates and extraction. The platform's script sets every
# via to a tenth of the kit's cut resistance and stores that in the
# database, which made extracted timing 0.4 ns kinder than sign-off's on
# long nets, so each cut layer takes its value from the kit's technology
# LEF again.
proc read_wire_rc {} {
    global platform corner_estimates
    source $platform/setRC.tcl
    if {[info exists corner_estimates] && $corner_estimates} {
        scale_wire_capacitance
    }
    set tech [ord::get_db_tech]
    set lef [open $platform/lef/sg13g2_tech.lef]
    set layer ""
    set restored 0
    while {[gets $lef line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
            [$tech findLayer $layer] setResistance $ohms
            set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
            incr restored
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
            set layer ""
        }
    }
    close $lef
    if {$restored < 7} {
        error "cut resistance found for $restored layers of the technology LEF"
    }
}

# The kit's extraction rules are nominal. Sign-off takes 1.12 times their
# capacitance at the slow corner and 0.88 times at the fast one, through
# the SPEF's capacitance unit, and the flow's corner copies do the same.
set capacitance_scales {slow 1.12 typ 1 fast 0.88}

proc write_corner_spef {nominal corner copy} {
    global capacitance_scales
    set scale [dict get $capacitance_scales $corner]
    set file [open $nominal]
    set text [read $file]
    close $file
    if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text] != 1} {
        error "$nominal has no capacitance unit of 1 PF"
    }
    set file [open $copy w]
    puts -nonewline $file $text
    close $file
}

# The platform's layer and wire values again at each loaded corner, with
# that corner's capacitance scale, so that placement, the tree and global
# route are repaired and timed on the capacitance that sign-off reads.
proc scale_wire_capacitance {} {
    global platform capacitance_scales
    set commands {set_layer_rc set_wire_rc}
    foreach command $commands {
        rename ::$command ::nominal_$command
    }
    try {
        foreach corner [sta::scenes] {
            set scale [dict get $capacitance_scales $corner]
            foreach command $commands {
                proc ::$command {args} "corner_rc $command $corner $scale \$args"
            }
            source $platform/setRC.tcl
        }
    } finally {
        foreach command $commands {
            rename ::$command {}
            rename ::nominal_$command ::$command
        }
    }
}

# One platform RC command at a corner, its capacitance scaled. A layer
# that the grade gives its own capacitance takes that value instead.
proc corner_rc {command corner scale arguments} {
    global layer_capacitance
    set index [lsearch -exact $arguments -capacitance]
    if {$index >= 0} {
        set capacitance [lindex $arguments [expr {$index + 1}]]
        set layer [lsearch -exact $arguments -layer]
        if {$layer >= 0 && [dict exists $layer_capacitance [lindex $arguments [expr {$layer + 1}]]]} {
            set capacitance [dict get $layer_capacitance [lindex $arguments [expr {$layer + 1}]]]
        }
        lset arguments [expr {$index + 1}] [expr {$capacitance * $scale}]
    }
    nominal_$command -corner $corner {*}$arguments
}

# Figures that every stage prints, then the database
proc close_stage {name odb} {
    global reports
    set block [ord::get_db_block]
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master isCore] && ![$master isFiller]} {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / 1e6}]
    set summary [open $reports/$name.summary w]
    puts $summary [format "%-22s %12d" cells $cells]
    puts $summary [format "%-22s %12.0f" cell_area_um2 $cell_area]
    puts $summary [format "%-22s %12.0f" macro_area_um2 $macro_area]
    puts $summary [format "%-22s %12.0f" core_area_um2 $core_area]
    puts $summary [format "%-22s %12.1f" utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    if {[sta::network_is_linked]} {
        foreach corner {slow fast} {
            puts $summary [format "%-22s %12.3f" setup_wns_${corner}_ns [sta::worst_slack -max -corner $corner]]
            puts $summary [format "%-22s %12.3f" hold_wns_${corner}_ns [sta::worst_slack -min -corner $corner]]
        }
        puts $summary [format "%-22s %12.3f" setup_tns_ns [sta::total_negative_slack -max]]
    }
    close $summary
    puts [read [open $reports/$name.summary]]
    write_db $odb
}
