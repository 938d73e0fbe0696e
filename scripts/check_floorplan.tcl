# ======================================================================
# check_floorplan.tcl    Placed design held to the floorplan targets
# ======================================================================

source flow/sfb_chip/setup.tcl
read_db $build/4_1_scan_chains.odb

set block    [ord::get_db_block]
set units    [$block getDbUnitsPerMicron]
set core     [$block getCoreArea]
set failures 0

proc fail {message} {
    global failures
    puts "FAIL  $message"
    incr failures
}

proc pass {message} {
    puts "ok    $message"
}

proc um {value} {
    global units
    return [expr {$value / double($units)}]
}

# A deliberate fault, to see the check fail: FLOORPLAN_FAULT=turn turns one
# macro, FLOORPLAN_FAULT=swap trades two pads between sides.
set fault [expr {[info exists ::env(FLOORPLAN_FAULT)] ? $::env(FLOORPLAN_FAULT) : ""}]
if {$fault eq "turn"} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
            $inst setOrient R90
            break
        }
    }
} elseif {$fault eq "swap"} {
    foreach iterm [[[$block findBTerm rst_n] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getType] eq "PAD_INPUT"} { set moved [$iterm getInst] }
    }
    foreach iterm [[[$block findBTerm rx_sym\[0\]] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getType] eq "PAD_INPUT"} { set other [$iterm getInst] }
    }
    lassign [$moved getLocation] x1 y1
    lassign [$other getLocation] x2 y2
    $moved setPlacementStatus PLACED
    $other setPlacementStatus PLACED
    set orient [$moved getOrient]
    $moved setOrient [$other getOrient]
    $other setOrient $orient
    $moved setLocation $x2 $y2
    $other setLocation $x1 $y1
}

# ----------------------------------------------------------------------
# Core and utilization
# ----------------------------------------------------------------------

set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore] && ![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

if {[$core dx] != [$core dy]} {
    fail "core is [um [$core dx]] x [um [$core dy]] um, not square"
} else {
    pass "core is square, [um [$core dx]] um a side"
}

# Tree, hold cells, scan and repair still add 15 to 25 points of cell area
# after global placement, so the placed design sits below the final 52%.
if {$utilization > 52.0 || $utilization < 38.0} {
    fail [format "utilization %.1f%% lies outside 38 to 52%% at global placement" $utilization]
} else {
    pass [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2)" $utilization $cell_area $macro_area]
}

# ----------------------------------------------------------------------
# Macros: orientation, channels and the clock corridor
# ----------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 9} {
    fail "[llength $macros] macros, not 9"
}

# Pins lie on the bottom edge in R0 and on the top edge in MX.
proc pin_edge {inst} {
    return [expr {[$inst getOrient] eq "R0" ? "bottom" : "top"}]
}

foreach inst $macros {
    set name [$inst getName]
    if {[$inst getOrient] ni {R0 MX}} {
        fail "macro $name is [$inst getOrient]; its pin edge must face north or south"
        continue
    }
    set box [$inst getBBox]
    set edge [pin_edge $inst]

    # Distance from the pin edge to the core edge or the nearest macro it faces
    if {$edge eq "bottom"} {
        set room [um [expr {[$box yMin] - [$core yMin]}]]
    } else {
        set room [um [expr {[$core yMax] - [$box yMax]}]]
    }
    set facing_pins 0
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$other_box xMax] <= [$box xMin] || [$other_box xMin] >= [$box xMax]} continue
        if {$edge eq "bottom" && [$other_box yMax] <= [$box yMin]} {
            set gap [um [expr {[$box yMin] - [$other_box yMax]}]]
            set other_facing [expr {[$other getOrient] eq "MX"}]
        } elseif {$edge eq "top" && [$other_box yMin] >= [$box yMax]} {
            set gap [um [expr {[$other_box yMin] - [$box yMax]}]]
            set other_facing [expr {[$other getOrient] eq "R0"}]
        } else {
            continue
        }
        if {$gap < $room} {
            set room $gap
            set facing_pins $other_facing
        }
    }
    set needed [expr {$facing_pins ? 120.0 : 60.0}]
    if {$room < $needed} {
        fail [format "macro %s has a %.1f um channel at its pins, needs %.0f" $name $room $needed]
    } else {
        pass [format "macro %s %s, pin channel %.1f um" $name [$inst getOrient] $room]
    }
}

# The trunk runs from the northwest corner to the clock root at the core's
# centre, in a band 100 um wide that no macro may touch.
set x0 [um [$core xMin]]
set y0 [um [$core yMax]]
set x1 [expr {[um [$core xMin]] + [um [$core dx]] / 2.0}]
set y1 [expr {[um [$core yMin]] + [um [$core dy]] / 2.0}]
set corridor_ok 1
for {set step 0} {$step <= 200} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / 200.0}]
    set y [expr {$y0 + ($y1 - $y0) * $step / 200.0}]
    foreach inst $macros {
        set box [$inst getBBox]
        if {$x + 50 > [um [$box xMin]] && $x - 50 < [um [$box xMax]]
            && $y + 50 > [um [$box yMin]] && $y - 50 < [um [$box yMax]]} {
            fail [format "macro %s lies in the clock corridor at (%.0f, %.0f)" [$inst getName] $x $y]
            set corridor_ok 0
            break
        }
    }
    if {!$corridor_ok} break
}
if {$corridor_ok} {
    pass "clock corridor from the northwest corner to the core centre is free of macros"
}

# ----------------------------------------------------------------------
# Pads: sides and order
# ----------------------------------------------------------------------

proc pad_side {inst} {
    global core
    set box [$inst getBBox]
    if {[$box yMin] >= [$core yMax]} { return north }
    if {[$box yMax] <= [$core yMin]} { return south }
    if {[$box xMin] >= [$core xMax]} { return east }
    return west
}

# Pads of each side from the corner that the rules count from: north from
# the northwest corner, east and south from the southeast corner.
set sides {north {} east {} south {} west {}}
foreach inst [$block getInsts] {
    if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set side [pad_side $inst]
    switch $side {
        north { set key [$box xMin] }
        east  { set key [$box yMin] }
        south { set key [expr {-[$box xMin]}] }
        west  { set key [$box yMin] }
    }
    dict lappend sides $side [list $key $inst]
}

# Ring entry of a pad: its port, or its supply kind
proc pad_entry {inst} {
    set master [[$inst getMaster] getName]
    switch $master {
        sg13g2_IOPadVdd   { return VDD }
        sg13g2_IOPadVss   { return VSS }
        sg13g2_IOPadIOVdd { return IOVDD }
        sg13g2_IOPadIOVss { return IOVSS }
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad"} {
            foreach bterm [[$iterm getNet] getBTerms] {
                return [regsub {\[\d+\]$} [$bterm getName] ""]
            }
        }
    }
    return unknown
}

set plan {
    north {clk_core rst_n spi_sck spi_cs_n spi_mosi spi_miso spw3_din spw3_sin spw3_dout spw3_sout test_mode scan_en scan_in scan_out}
    west  {spw0_din spw0_sin spw0_dout spw0_sout spw1_din spw1_sin spw1_dout spw1_sout spw2_din spw2_sin spw2_dout spw2_sout scan_in scan_out}
    east  {tx_sym tx_clk_fwd clk_tx scan_in scan_out}
    south {rx_sym clk_rx scan_in scan_out bist_en bist_done bist_fail}
}
set supplies {north {VDD 2 VSS 2 IOVDD 1 IOVSS 1} west {VDD 1 VSS 1 IOVDD 1 IOVSS 1}
              east {VDD 1 VSS 1 IOVDD 1 IOVSS 1} south {VDD 1 VSS 1 IOVDD 1 IOVSS 1}}

set order {}
dict for {side pads} $sides {
    set entries {}
    foreach pad [lsort -integer -index 0 $pads] {
        lappend entries [pad_entry [lindex $pad 1]]
    }
    dict set order $side $entries
    if {[llength $entries] != 20} {
        fail "$side side holds [llength $entries] pads, not 20"
    }
    foreach entry $entries {
        if {$entry in {VDD VSS IOVDD IOVSS}} continue
        if {$entry ni [dict get $plan $side]} {
            fail "$entry stands on the $side side"
        }
    }
    dict for {kind count} [dict get $supplies $side] {
        set found [llength [lsearch -all -exact $entries $kind]]
        if {$found != $count} {
            fail "$side side holds $found $kind pads, not $count"
        }
    }
}

if {[lindex [dict get $order north] 0] ne "clk_core"} {
    fail "clk_core is not in the north slot next to the northwest corner"
} else {
    pass "clk_core in the north slot next to the northwest corner"
}

# From the southeast corner: lane pads (with the I/O supplies among them on
# the east), then the core supply pads straight after.
foreach {side lane} {east {tx_sym tx_clk_fwd clk_tx IOVDD IOVSS} south {rx_sym clk_rx}} {
    set entries [dict get $order $side]
    set count 0
    while {$count < [llength $entries] && [lindex $entries $count] in $lane} {
        incr count
    }
    set lane_pads [expr {$side eq "east" ? 14 : 11}]
    set next [lsort [lrange $entries $count [expr {$count + 1}]]]
    if {$count != $lane_pads} {
        fail "$side side: the lane pads from the southeast corner stop after $count slots, not $lane_pads"
    } elseif {$next ne {VDD VSS}} {
        fail "$side side: [join $next {, }] follow the lane pads, not the core supplies"
    } else {
        pass "$side side: lane pads from the southeast corner, then VDD and VSS"
    }
    if {$side eq "east"} {
        set first [lsearch -exact $entries IOVDD]
        set last [lsearch -exact $entries IOVSS]
        set lane_entries [lrange $entries 0 [expr {$lane_pads - 1}]]
        if {[lindex $lane_entries 0] in {IOVDD IOVSS} || [lindex $lane_entries end] in {IOVDD IOVSS}} {
            fail "east side: an I/O supply pad ends the lane group instead of standing among the outputs"
        }
    }
}

set pad_report [open $reports/pad_sides.txt w]
dict for {side entries} $order {
    puts $pad_report [format "%-6s %s" $side $entries]
}
close $pad_report

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

set limits [read [open signoff/sfb_chip.limits.toml]]
regexp {top_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach setting [list $signal_layers $clock_layers] {
    set highest [lindex [split $setting -] end]
    if {[[$tech findLayer $highest] getRoutingLevel] > $top_level} {
        fail "the flow routes signals up to $highest, above $top_layer"
    }
}
set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $supply_level} {
                fail "[$net getName] has wiring on [[$box getTechLayer] getName]"
            }
        }
    }
}

# Routed signal wiring is held to top_layer on the final database by
# scripts/check_routed_layers.tcl.
pass "the flow routes signals up to $top_layer ($signal_layers), supplies up to $top_supply_layer"

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

set scan_cells 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        incr scan_cells
    }
}
if {$scan_cells} {
    set chains 0
    for {set chain 0} {$chain < 6} {incr chain} {
        set net [[$block findBTerm scan_out\[$chain\]] getNet]
        foreach iterm [$net getITerms] {
            set pad [$iterm getInst]
            if {![string match sg13g2_IOPadOut* [[$pad getMaster] getName]]} continue
            set driver [[[$pad findITerm c2p] getNet] getFirstOutput]
            while {$driver ne "NULL" && [string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
                set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
            }
            if {$driver ne "NULL" && [string match sg13g2_sdf* [[[$driver getInst] getMaster] getName]]} {
                incr chains
            }
        }
    }
    if {$chains != 6} {
        fail "$chains of 6 scan outputs end a chain of $scan_cells scan cells"
    } else {
        pass "6 scan chains over $scan_cells scan cells"
    }
} else {
    puts "note  no scan cells yet, so no chain is counted"
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {$failures} {
    puts "FLOORPLAN CHECK FAILED: $failures"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
