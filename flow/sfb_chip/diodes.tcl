# ======================================================================
# diodes.tcl    Antenna diodes beside the SRAMs' pins and their loads
# ======================================================================

# check_antennas reads the SRAMs' pins as gates with the LEF's partial
# metal area, but the kit's antenna rules, measured on the GDS, also count
# the metal inside each macro: up to 41% of the limit on an address pin.
# repair_antennas then leaves some SRAM inputs above the limit, and a new
# route moves the misses to other nets. A diode counts only from the metal
# that joins it, so each SRAM input gets a diode beside the pin, and each
# gate that an SRAM output drives gets one beside that gate, where the
# macro's driver lies at the far end of the net. Pins of one net within
# reach share a diode.
#
# The procedure adds a diode only where the net has none within the given
# reach of the pin. The route stage calls it after its repairs with 20 um,
# and each ECO round after its buffers with no bound. Diodes are placed
# beside the pin and legalized by the next detailed_placement.

set block_diode_cell   sg13g2_antennanp
set block_diode_reach  20.0

# The pins that need a diode beside them: each SRAM input, and each
# standard cell input that an SRAM output drives, as a list of ITerms
proc block_diode_pins {} {
    global block_diode_cell
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            switch [[$iterm getMTerm] getIoType] {
                INPUT {
                    lappend pins $iterm
                }
                OUTPUT {
                    foreach load [$net getITerms] {
                        set master [[$load getInst] getMaster]
                        if {[$master isBlock] || [$master getName] eq $block_diode_cell} continue
                        if {[[$load getMTerm] getIoType] ne "INPUT"} continue
                        lappend pins $load
                    }
                }
            }
        }
    }
    return $pins
}

# The point beside a pin where its diode goes, in microns
proc block_diode_point {iterm} {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        return [beside_macro_pin $iterm 6.0]
    }
    return [center [$iterm getInst]]
}

# The distance in microns from a pin's diode point to the nearest diode on
# its net, or -1 if the net has none
proc block_diode_distance {iterm} {
    global block_diode_cell
    lassign [block_diode_point $iterm] x y
    set best -1
    foreach other [[$iterm getNet] getITerms] {
        set inst [$other getInst]
        if {[[$inst getMaster] getName] ne $block_diode_cell} continue
        lassign [center $inst] dx dy
        set distance [expr {hypot($dx - $x, $dy - $y)}]
        if {$best < 0 || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

# Adds a diode beside each pin of block_diode_pins whose net has none
# within reach microns, and returns the number added
proc block_diodes {reach} {
    global block_diode_cell
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $block_diode_cell]
    if {$master eq "NULL"} {
        error "no master $block_diode_cell"
    }
    set index 0
    while {[$block findInst block_diode$index] ne "NULL"} {
        incr index
    }
    set added 0
    foreach iterm [block_diode_pins] {
        set distance [block_diode_distance $iterm]
        if {$distance >= 0 && $distance <= $reach} continue
        lassign [block_diode_point $iterm] x y
        set diode [odb::dbInst_create $block $master block_diode$index]
        [$diode findITerm A] connect [$iterm getNet]
        $diode setLocation [expr {round(($x - [$master getWidth] / 2.0 / $units) * $units)}] \
                           [expr {round(($y - [$master getHeight] / 2.0 / $units) * $units)}]
        $diode setPlacementStatus PLACED
        incr index
        incr added
    }
    return $added
}
