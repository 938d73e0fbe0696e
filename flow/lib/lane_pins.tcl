# ======================================================================
# lane_pins.tcl    Cells kept beside the lane pads
# ======================================================================

# A point inside the core straight in from a pad, depth microns from the
# core edge
proc beside_pad {pad depth} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set box [$pad getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    if {[$box yMax] <= [$core yMin]} {
        set y [expr {[$core yMin] / double($units) + $depth}]
    } elseif {[$box yMin] >= [$core yMax]} {
        set y [expr {[$core yMax] / double($units) - $depth}]
    } elseif {[$box xMin] >= [$core xMax]} {
        set x [expr {[$core xMax] / double($units) - $depth}]
    } else {
        set x [expr {[$core xMin] / double($units) + $depth}]
    }
    return [list $x $y]
}

# Delay cells in series ahead of an output pad, placed beside it and kept
# from repair, and the names of the cells. The tool appends a number to
# the name it is given, so each new cell is found as the pad's driver. The
# mark is kept in the database, since timing repair at later stages
# otherwise removes the cells as buffers. It is set once the chain is
# complete and its supply pins joined, since a marked cell takes neither a
# buffer after it nor a global connection.
proc delay_before_pad {port cell count} {
    set pad [ring_pad $port]
    set insts {}
    for {set stage 0} {$stage < $count} {incr stage} {
        set net [[$pad findITerm c2p] getNet]
        set name [regsub -all {[\[\]]} "${port}_delay$stage" _]
        insert_buffer -buffer_cell $cell -net [$net getName] -location [beside_pad $pad [expr {10.0 + 8.0 * $stage}]] \
            -buffer_name $name -net_name ${name}_net
        set inst [[[[$pad findITerm c2p] getNet] getFirstOutput] getInst]
        if {[[$inst getMaster] getName] ne $cell} {
            error "no $cell drives the pad of $port"
        }
        lappend insts $inst
    }
    global_connect
    foreach inst $insts {
        $inst setDoNotTouch 1
    }
    return [lmap inst $insts {$inst getName}]
}

# The first register behind an input pad, through buffers
proc capture_register {port} {
    set net [[[ring_pad $port] findITerm p2c] getNet]
    for {set hop 0} {$hop < 8} {incr hop} {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential]} {
                return $inst
            }
            if {[string match sg13g2_buf* [$master getName]]} {
                set next [[$inst findITerm X] getNet]
            }
        }
        if {$next eq ""} break
        set net $next
    }
    error "no capture register found behind $port"
}

# The capture register of an input pad, moved beside the pad
proc capture_beside_pad {port depth} {
    set inst [capture_register $port]
    lassign [beside_pad [ring_pad $port] $depth] x y
    place_inst -name [$inst getName] -location [list $x $y] -status PLACED
    return [$inst getName]
}
