# ======================================================================
# pin_cells.tcl    Cells inserted ahead of single input pins
# ======================================================================

# A cell between an input pin and the rest of its net, placed beside the
# pin's instance, or just outside it for a macro
proc cell_before_pin {inst pin cell name} {
    set iterm [$inst findITerm $pin]
    if {[[$inst getMaster] isBlock]} {
        set location [beside_macro_pin $iterm 6.0]
    } else {
        set location [center $inst]
    }
    set net [$iterm getNet]
    insert_buffer -net [$net getName] -buffer_cell $cell \
        -load_pins [get_pins [$inst getName]/$pin] -location $location \
        -buffer_name $name -net_name $name
}

# A point outside a macro, distance microns from the middle of one pin's
# shape, on the side of the macro edge nearest the pin
proc beside_macro_pin {iterm distance} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set pin [$iterm getBBox]
    set macro [[$iterm getInst] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $units}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $units}]
    set gaps [list \
        [expr {$y - [$macro yMin] / double($units)}] [list $x [expr {[$macro yMin] / double($units) - $distance}]] \
        [expr {[$macro yMax] / double($units) - $y}] [list $x [expr {[$macro yMax] / double($units) + $distance}]] \
        [expr {$x - [$macro xMin] / double($units)}] [list [expr {[$macro xMin] / double($units) - $distance}] $y] \
        [expr {[$macro xMax] / double($units) - $x}] [list [expr {[$macro xMax] / double($units) + $distance}] $y]]
    set best ""
    set best_gap 1e30
    foreach {gap point} $gaps {
        if {$gap < $best_gap} {
            set best $point
            set best_gap $gap
        }
    }
    return $best
}
