# ======================================================================
# checks.tcl    Stage gates on constraints, macros and supplies
# ======================================================================

# Every endpoint constrained and every register clocked
proc gate_constrained {report} {
    if {[check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report]} {
        puts [read [open $report]]
        error "unconstrained endpoints or unclocked registers, see $report"
    }
}

# Macros placed, fixed, inside the core, unrotated and apart
proc gate_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
            error "macro $name is [$inst getPlacementStatus], not fixed"
        }
        if {[$inst getOrient] ni {R0 MX}} {
            error "macro $name is turned to [$inst getOrient]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name leaves the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            error "macro $name is off the manufacturing grid"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "macros $name and [$other getName] overlap"
            }
        }
        lappend macros $inst
    }
    if {![llength $macros]} {
        error "the design holds no macro"
    }
}

# Every supply pin on a net, each core supply pad joined by the ring's
# straps, and every instance reached by its grid
# No net may share its name with an instance: a SPEF reader takes an
# internal node "name:N" of such a net for a pin of the instance, leaves
# the net partly unannotated and times its pins on estimates.
proc gate_names {} {
    set block [ord::get_db_block]
    set insts [dict create]
    foreach inst [$block getInsts] {
        dict set insts [$inst getName] 1
    }
    set same {}
    foreach net [$block getNets] {
        if {[dict exists $insts [$net getName]]} {
            lappend same [$net getName]
        }
    }
    if {[llength $same]} {
        error "[llength $same] nets named like an instance, e.g. [lrange $same 0 4]"
    }
    puts "net names: none is an instance's"
}

proc gate_supplies {{placed 1}} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                incr open
            }
        }
    }
    if {$open} {
        error "$open supply pins on no net"
    }

    foreach {master net} {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS} {
        set shapes {}
        foreach swire [[$block findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia]} {
                    lappend shapes $wire
                }
            }
        }
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $master} continue
            set pad [$inst getBBox]
            set joined 0
            foreach box $shapes {
                if {[$box xMin] < [$pad xMax] && [$pad xMin] < [$box xMax]
                    && [$box yMin] < [$pad yMax] && [$pad yMin] < [$box yMax]} {
                    set joined 1
                    break
                }
            }
            if {!$joined} {
                error "supply pad [$inst getName] is not joined to the $net ring"
            }
        }
    }

    # The pads feed the grid, so the nets have no block terminals. Before
    # placement only the grid itself and the macros are judged.
    foreach net {VDD VSS} {
        if {$placed} {
            check_power_grid -net $net -dont_require_terminals
        } else {
            check_power_grid -net $net -dont_require_terminals -floorplanning
        }
    }
}
