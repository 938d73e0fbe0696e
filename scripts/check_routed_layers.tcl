# ======================================================================
# check_routed_layers.tcl    Routed signal wiring held to its layers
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
set limits_file [expr {[info exists ::env(LIMITS)] ? $::env(LIMITS) : "signoff/sfb_chip.limits.toml"}]
set limits [read [open $limits_file]]
if {![regexp {\ntop_layer\s*=\s*"(\w+)"} $limits -> top_layer]} {
    puts "FAIL  no top_layer in $limits_file"
    exit 1
}

read_db $::env(ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

# ----------------------------------------------------------------------
# Fault
# ----------------------------------------------------------------------

# ROUTED_LAYERS_FAULT=top redraws the first routed signal net as one
# TopMetal1 segment, to see the check fail.
if {[info exists ::env(ROUTED_LAYERS_FAULT)] && $::env(ROUTED_LAYERS_FAULT) eq "top"} {
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            set encoder [odb::dbWireEncoder]
            $encoder begin [$net getWire]
            $encoder newPath [$tech findLayer TopMetal1] ROUTED
            $encoder addPoint 1000000 1000000
            $encoder addPoint 1010000 1000000
            $encoder end
            puts "fault top: [$net getName] redrawn on TopMetal1"
            break
        }
    }
}

# ----------------------------------------------------------------------
# Signal wires and vias
# ----------------------------------------------------------------------

# A via counts at its upper layer.
proc via_top_layer {decoder} {
    set via [$decoder getTechVia]
    if {$via eq "NULL"} {
        set via [$decoder getVia]
    }
    return [$via getTopLayer]
}

set segments [dict create]
set routed_nets 0
set unrouted_nets 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    # A port's net joins its pad cell to the bond pad by their overlap, so
    # a net of pad ring cells alone has no wire.
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        set ring_only 1
        foreach iterm [$net getITerms] {
            set type [[[$iterm getInst] getMaster] getType]
            if {![string match PAD* $type] && $type ne "COVER"} {
                set ring_only 0
            }
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && !$ring_only} {
            incr unrouted_nets
        }
    } else {
        incr routed_nets
        $decoder begin $wire
        while {1} {
            set opcode [$decoder next]
            if {$opcode == $odb::dbWireDecoder_END_DECODE} {
                break
            }
            if {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
                set layer [via_top_layer $decoder]
            } elseif {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
                      || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE
                      || $opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_RECT} {
                set layer [$decoder getLayer]
            } else {
                continue
            }
            set name [$layer getName]
            dict incr segments $name
            if {[$layer getRoutingLevel] > $top_level} {
                fail "signal net [$net getName] is routed on $name"
            }
        }
    }

    # Special wiring of a signal net, such as a drawn clock trunk
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set layer [expr {[$box getTechVia] ne "NULL" ? [[$box getTechVia] getTopLayer]
                                                              : [[$box getBlockVia] getTopLayer]}]
            } else {
                set layer [$box getTechLayer]
            }
            dict incr segments "[$layer getName] (special)"
            if {[$layer getRoutingLevel] > $top_level} {
                fail "signal net [$net getName] has special wiring on [$layer getName]"
            }
        }
    }
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

if {$routed_nets == 0} {
    fail "$::env(ODB) holds no routed signal net"
}
if {$unrouted_nets > 0} {
    fail "$unrouted_nets signal nets with two or more pins have no wire"
}
puts [format "%-22s %10s" "Layer" "Items"]
foreach name [lsort [dict keys $segments]] {
    puts [format "%-22s %10d" $name [dict get $segments $name]]
}
if {$failures > 0} {
    puts "ROUTED LAYERS FAIL: $failures findings on $routed_nets routed signal nets"
    exit 1
}
puts "ROUTED LAYERS PASS: $routed_nets routed signal nets, every shape and via on $top_layer or below"
