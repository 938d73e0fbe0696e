# ======================================================================
# check_block_diodes.tcl    Diodes beside SRAM pins and their loads
# ======================================================================

proc fail {message} {
    global failures
    puts "FAIL  $message"
    incr failures
}

set failures 0
if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
    puts "FAIL  set ODB to a readable routed database"
    exit 1
}
foreach library {flow/lib/clocks.tcl flow/lib/pin_cells.tcl flow/sfb_chip/diodes.tcl} {
    source $library
}
read_db $::env(ODB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Fault
# ----------------------------------------------------------------------

# BLOCK_DIODES_FAULT=remove takes every diode off the net of the first
# SRAM input, to see the check fail.
set pins [block_diode_pins]
if {[info exists ::env(BLOCK_DIODES_FAULT)] && $::env(BLOCK_DIODES_FAULT) eq "remove"} {
    foreach iterm $pins {
        if {[[[$iterm getInst] getMaster] isBlock]} break
    }
    set net [$iterm getNet]
    foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] getName] eq $block_diode_cell} {
            $other disconnect
        }
    }
    puts "fault remove: no diode left on [$net getName] at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ----------------------------------------------------------------------
# Diodes
# ----------------------------------------------------------------------

# Every pin must have a diode on its net. The flow puts each within 20 um
# of its pin, and the legalizer moves some further beside crowded pin
# edges, so those are counted and the farthest is given. The antenna rules
# on the GDS judge whether each diode protects its gate.
set inputs 0
set loads 0
set far 0
set farthest 0.0
foreach iterm $pins {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[[[$iterm getInst] getMaster] isBlock]} {
        incr inputs
    } else {
        incr loads
    }
    set distance [block_diode_distance $iterm]
    if {$distance < 0} {
        fail "no diode on [[$iterm getNet] getName] for $name"
    } elseif {$distance > $block_diode_reach} {
        incr far
    }
    set farthest [expr {max($farthest, $distance)}]
}
set diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $block_diode_cell} {
        incr diodes
    }
}
if {$inputs == 0} {
    fail "no SRAM inputs found in $::env(ODB)"
}
puts [format "SRAM inputs %d, loads of SRAM outputs %d, %s cells %d" $inputs $loads $block_diode_cell $diodes]
puts [format "note  %d pins have their nearest diode over %.1f um away, the farthest %.1f um" $far $block_diode_reach $farthest]
if {$failures} {
    puts "FAIL  $failures pins without a diode on their net"
    exit 1
}
puts "ok    every SRAM input and every load of an SRAM output has a diode on its net"
