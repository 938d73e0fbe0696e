# ======================================================================
# clocks.tcl    Clock sources and places of registers
# ======================================================================

# The clock port behind a clock pin, through buffers, clock gates and the
# functional input of the test clock multiplexers
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set hop 0} {$hop < 32} {incr hop} {
        if {$net eq "NULL"} break
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            foreach candidate [$net getITerms] {
                if {[[[$candidate getInst] getMaster] getName] eq "sg13g2_IOPadIn"
                    && [[$candidate getMTerm] getName] eq "p2c"} {
                    set driver $candidate
                }
            }
            if {$driver eq "NULL"} break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        switch -glob $master {
            sg13g2_IOPadIn {
                foreach bterm [[[$inst findITerm pad] getNet] getBTerms] {
                    return [$bterm getName]
                }
                break
            }
            sg13g2_mux2* { set net [[$inst findITerm A0] getNet] }
            sg13g2_*lgcp* { set net [[$inst findITerm CLK] getNet] }
            sg13g2_buf* - sg13g2_inv* - sg13g2_dlygate* { set net [[$inst findITerm A] getNet] }
            default { break }
        }
    }
    error "no clock port found behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc center {inst} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

# Buffers on one net, each driving the given groups of its load pins from
# a place, with names stem0, stem1 and so on
proc split_loads {net cell stem groups locations} {
    set index 0
    foreach pins $groups location $locations {
        insert_buffer -net $net -buffer_cell $cell -load_pins $pins -location $location \
            -buffer_name $stem$index -net_name $stem$index
        incr index
    }
}

# Mean place of a list of instances, in microns
proc mean_place {insts} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        lassign [center $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# ----------------------------------------------------------------------
# Leaves of a clock tree
# ----------------------------------------------------------------------

# The clock tree stage balances its leaves on placement estimates, which
# differ from the routed delays by 0.18 to 0.65 ns a register at 133 MHz
# (run 38), so the routed spread came out 0.2 ns wider than the stage's.
# Global route parasitics came within 0.17 ns of the routed figures, and
# extracted ones are the routed figures. Each sink of a clock (a register's
# or an SRAM's clock pin) belongs to the nearest clock gate or free leaf
# buffer above it; that leaf is where a delay cell can go without moving
# any other sink.
proc clock_leaf {iterm} {
    set net [$iterm getNet]
    for {set hop 0} {$hop < 16 && $net ne "NULL"} {incr hop} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp* $master] || [string match clk_free_leaf* [$inst getName]]} {
            return $inst
        }
        if {![string match sg13g2_buf* $master] && ![string match sg13g2_dlygate* $master]} break
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Latest arrival of each leaf's sinks, the latest and the earliest sink
# overall, and the count of sinks that no leaf reaches. With both corners
# loaded, the arrival is the slow corner's, where the spread is widest.
proc leaf_arrivals {clock} {
    set block [ord::get_db_block]
    set pins {}
    foreach pin [get_pins [all_registers -clock $clock -edge_triggered -clock_pins]] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        lappend pins $pin
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach name {A_CLK B_CLK} {
            if {[$inst findITerm $name] ne "NULL"} {
                lappend pins [get_pins [$inst getName]/$name]
            }
        }
    }
    set leaves [dict create]
    set top -1e30
    set bottom 1e30
    set loose 0
    foreach pin $pins {
        set names [lmap found [get_property $pin clocks] {get_name $found}]
        if {[lsearch -exact $names $clock] < 0} continue
        set value [get_property $pin arrival_max_rise]
        if {![string is double -strict $value] || $value > 1e9} {
            error "no arrival at [get_full_name $pin]"
        }
        set top [expr {max($top, $value)}]
        set bottom [expr {min($bottom, $value)}]
        set leaf [clock_leaf [sta::sta_to_db_pin $pin]]
        if {$leaf eq ""} {
            incr loose
            continue
        }
        if {![dict exists $leaves $leaf] || [dict get $leaves $leaf] < $value} {
            dict set leaves $leaf $value
        }
    }
    return [list $leaves $top $bottom $loose]
}

# Leaves whose latest sink comes more than window ns ahead of the latest
# sink of all, by over 0.05 ns more, each with its gap (how far it lies
# ahead of the window), after a line on the spread. None while the spread
# is at most spread_limit.
proc early_leaves {clock window title {spread_limit 0.0}} {
    lassign [leaf_arrivals $clock] leaves top bottom loose
    set early {}
    dict for {leaf latest} $leaves {
        set gap [expr {$top - $window - $latest}]
        if {$gap > 0.05 && $top - $bottom > $spread_limit} {
            lappend early [list $leaf $gap]
        }
    }
    puts [format "%s: %s sinks %.3f to %.3f ns (spread %.3f), %d leaves, %d sinks on no leaf, %d leaves early by over %.2f ns" \
        $title $clock $bottom $top [expr {$top - $bottom}] [dict size $leaves] $loose [llength $early] [expr {$window + 0.05}]]
    return $early
}

# One delay cell ahead of each early leaf's clock pin: a delay gate for a
# gap over 0.25 ns, a weak buffer below.
# Chains of delay gates overshot by up to 0.3 ns on the grade's global
# route (run 38), so a leaf takes one cell a round, and a later round
# times it again. Returns the count.
proc delay_leaves {early stem} {
    set count 0
    foreach entry $early {
        lassign $entry leaf gap
        set cell [expr {$gap > 0.25 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_1"}]
        set pin [expr {[string match sg13g2_*lgcp* [[$leaf getMaster] getName]] ? "CLK" : "A"}]
        cell_before_pin $leaf $pin $cell ${stem}_$count
        incr count
    }
    return $count
}
