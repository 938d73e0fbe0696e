# ======================================================================
# clock_tree.tcl    clk_core insertion, skew and trunk width
# ======================================================================

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    if {$default eq ""} {
        fail "$name is not set"
    }
    return $default
}

set odb_file  [setting ODB ""]
set spef_file [setting SPEF ""]
set sdc_file  [setting SDC constraints/sfb_chip_func.sdc]
set clock     [setting CLOCK clk_core]
set corner    [setting CORNER slow]
set max_insertion_ns 3.5
set max_skew_ns      0.6
set trunk_factor     2.0

# Cells, pads, SRAMs and the SPEF's capacitance unit in pF. The kit ships
# the SRAMs' fast view at -55 C only, so it stands in for -40 C.
set corners {
    slow  {sg13g2_stdcell_slow_1p08V_125C  sg13g2_io_slow_1p08V_3p0V_125C  slow_1p08V_125C  1.12}
    typ   {sg13g2_stdcell_typ_1p20V_25C    sg13g2_io_typ_1p2V_3p3V_25C     typ_1p20V_25C    1}
    fast  {sg13g2_stdcell_fast_1p32V_m40C  sg13g2_io_fast_1p32V_3p6V_m40C  fast_1p32V_m55C  0.88}
}
if {![dict exists $corners $corner]} {
    fail "CORNER is $corner, not one of [join [dict keys $corners] {, }]"
}
lassign [dict get $corners $corner] cell_view pad_view sram_view spef_scale

foreach file [list $odb_file $spef_file $sdc_file] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# The hand-off SPEF of each corner carries that corner's capacitance scale
# in its unit, so a SPEF of another corner is refused.
set spef_unit ""
set file [open $spef_file]
while {[gets $file line] >= 0 && ![string match {\*D_NET*} $line]} {
    if {[string match {\*C_UNIT*} $line]} {
        if {![regexp {^\*C_UNIT\s+([0-9.]+)\s+PF\s*$} $line - spef_unit]} {
            close $file
            fail "cannot parse '$line' in $spef_file"
        }
        break
    }
}
close $file
if {$spef_unit eq ""} {
    fail "$spef_file has no capacitance unit"
}
if {abs($spef_unit - $spef_scale) > 1e-6} {
    fail "$spef_file has a capacitance unit of $spef_unit pF, the $corner corner's is $spef_scale pF"
}
puts "$clock at the $corner corner: $cell_view, $pad_view, SRAMs at $sram_view, $spef_file"
puts ""

# ----------------------------------------------------------------------
# One corner alone
# ----------------------------------------------------------------------

read_db $odb_file
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libraries [list \
    $kit/sg13g2_stdcell/lib/$cell_view.lib \
    $kit/sg13g2_io/lib/$pad_view.lib]
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        lappend libraries $kit/sg13g2_sram/lib/[$master getName]_$sram_view.lib
    }
}
foreach library [lsort -unique $libraries] {
    if {![file readable $library]} {
        fail "cannot read $library"
    }
    read_liberty $library
}

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef_file
if {[get_clocks -quiet $clock] eq ""} {
    fail "$sdc_file defines no clock $clock"
}

# ----------------------------------------------------------------------
# Arrivals at registers and macro clock pins
# ----------------------------------------------------------------------

proc arrival {pin} {
    global clock
    set names {}
    foreach found [get_property $pin clocks] {
        lappend names [get_name $found]
    }
    if {[lsearch -exact $names $clock] < 0} {
        fail "[get_full_name $pin] is not clocked by $clock"
    }
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || $value > 1e9} {
        fail "no arrival at [get_full_name $pin]"
    }
    return $value
}

# all_registers also returns registers behind the test clock multiplexers,
# which case analysis holds on their own clocks; those are left out here.
proc clocked_by {pin} {
    global clock
    foreach found [get_property $pin clocks] {
        if {[get_name $found] eq $clock} {
            return 1
        }
    }
    return 0
}

# Each sink is kept as arrival, pin name, kind and database pin.
set arrivals {}
set sinks {}
foreach pin [get_pins -quiet [all_registers -clock $clock -edge_triggered -clock_pins]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        continue
    }
    if {![clocked_by $pin]} {
        continue
    }
    set value [arrival $pin]
    dict lappend arrivals registers $value
    lappend sinks [list $value [get_full_name $pin] register $iterm]
}
if {![dict exists $arrivals registers]} {
    fail "no register is clocked by $clock"
}

set macro_lines {}
foreach inst $macros {
    foreach name {A_CLK B_CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm eq "NULL"} {
            continue
        }
        set pin [get_pins [$inst getName]/$name]
        set value [arrival $pin]
        dict lappend arrivals "macro pins" $value
        lappend sinks [list $value [get_full_name $pin] macro $iterm]
        lappend macro_lines [format "  %-40s %8.3f" [get_full_name $pin] $value]
    }
}

# Every net that reaches a sink carries parasitics from the SPEF
sta::with_output_to_variable report { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $report "\n"] {
    dict set unannotated [string trim $line] 1
}
foreach pin [get_pins [all_registers -clock $clock -edge_triggered -clock_pins]] {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        if {[dict exists $unannotated [get_full_name $driver]]} {
            fail "[get_full_name [get_nets -of_objects $pin]] has no parasitics in $spef_file"
        }
    }
}

# ----------------------------------------------------------------------
# Trunk from the pad to the first branch
# ----------------------------------------------------------------------

# The router writes a net as separate paths that meet only by position,
# so the wire is rebuilt as a graph of points on layers.
proc wire_graph {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        fail "[$net getName] has no routed wire"
    }
    set edges {}
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        set point [$path cget -point]
        set from [list [[$path cget -layer] getName] [$point getX] [$point getY]]
        while {[$iterator getNextShape $shape]} {
            # The iterator reuses its shape, so only its figures are kept.
            set box [$shape cget -shape]
            set box [list [$box isVia] [$box getDX] [$box getDY]]
            set point [$shape cget -point]
            set to [list [[$shape cget -layer] getName] [$point getX] [$point getY]]
            if {$to ne $from} {
                lappend edges [list $from $to $box]
            }
            set from $to
        }
    }
    # Split each segment where another path ends on it
    set points {}
    foreach edge $edges {
        dict set points [lindex $edge 0] 1
        dict set points [lindex $edge 1] 1
    }
    set graph {}
    foreach edge $edges {
        lassign $edge from to box
        lassign $from layer x0 y0
        lassign $to   other x1 y1
        set stops [list $from $to]
        if {$layer eq $other} {
            foreach point [dict keys $points] {
                lassign $point on x y
                if {$on eq $layer && $point ne $from && $point ne $to
                        && $x >= min($x0, $x1) && $x <= max($x0, $x1)
                        && $y >= min($y0, $y1) && $y <= max($y0, $y1)
                        && ($x - $x0) * ($y1 - $y0) == ($y - $y0) * ($x1 - $x0)} {
                    lappend stops $point
                }
            }
        }
        set stops [lsort -command [list by_distance $from] $stops]
        for {set i 1} {$i < [llength $stops]} {incr i} {
            set a [lindex $stops [expr {$i - 1}]]
            set b [lindex $stops $i]
            dict lappend graph $a [list $b $box]
            dict lappend graph $b [list $a $box]
        }
    }
    return $graph
}

proc by_distance {origin a b} {
    lassign $origin - x y
    set da [expr {abs([lindex $a 1] - $x) + abs([lindex $a 2] - $y)}]
    set db [expr {abs([lindex $b 1] - $x) + abs([lindex $b 2] - $y)}]
    return [expr {$da < $db ? -1 : ($da > $db ? 1 : 0)}]
}

proc points_on {graph iterm} {
    set found {}
    foreach {layer box} [join [$iterm getGeometries]] {
        foreach point [dict keys $graph] {
            lassign $point on x y
            if {$on eq [$layer getName] && $x >= [$box xMin] && $x <= [$box xMax]
                    && $y >= [$box yMin] && $y <= [$box yMax]} {
                lappend found $point
            }
        }
    }
    return [lsort -unique $found]
}

proc on_pin {point iterms} {
    lassign $point - x y
    foreach iterm $iterms {
        set box [$iterm getBBox]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            return 1
        }
    }
    return 0
}

# Each segment of the walk is kept as its layer, width and length. The
# router reaches a pin at the default width, so a stub of at most
# pin_stub_um that ends on a pin is listed but not judged.
set pin_stub_um 2.0

proc walk_trunk {driver} {
    global block pin_stub_um
    set segments {}
    set tech [ord::get_db_tech]
    while {1} {
        set net [$driver getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {$iterm ne $driver && [$iterm getIoType] eq "INPUT"} {
                lappend loads $iterm
            }
        }
        set graph [wire_graph $net]
        set ends {}
        foreach load $loads {
            foreach point [points_on $graph $load] {
                dict lappend ends $point $load
            }
        }
        set visited [points_on $graph $driver]
        if {$visited eq ""} {
            fail "the wire of [$net getName] does not reach [[$driver getInst] getName]"
        }
        set current $visited
        while {1} {
            set next {}
            foreach point $current {
                foreach link [dict get $graph $point] {
                    lassign $link to box
                    if {[lsearch -exact $visited $to] < 0} {
                        lappend next [list $point $to $box]
                    }
                }
            }
            set taps 0
            foreach point $current {
                if {[dict exists $ends $point]} {
                    incr taps [llength [dict get $ends $point]]
                }
            }
            if {[llength $next] != 1 || $taps > 0} {
                break
            }
            lassign [lindex $next 0] from to box
            lappend visited $to
            set current [list $to]
            lassign $box via dx dy
            if {!$via} {
                set layer [$tech findLayer [lindex $to 0]]
                set length [expr {abs([lindex $to 1] - [lindex $from 1]) + abs([lindex $to 2] - [lindex $from 2])}]
                set pins [concat [list $driver] $loads]
                set stub [expr {$length <= $pin_stub_um * [$block getDbUnitsPerMicron]
                                && ([on_pin $from $pins] || [on_pin $to $pins])}]
                lappend segments [list [$net getName] [$layer getName] [expr {min($dx, $dy)}] [$layer getWidth] $length $stub]
            }
        }
        # Go on through a buffer that is the net's only load
        if {[llength $loads] != 1 || [llength $next] != 0} {
            return $segments
        }
        set inst [[lindex $loads 0] getInst]
        set outputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
                lappend outputs $iterm
            }
        }
        set inputs 0
        foreach iterm [$inst getITerms] {
            incr inputs [expr {[$iterm getIoType] eq "INPUT"}]
        }
        if {[llength $outputs] != 1 || $inputs != 1} {
            return $segments
        }
        set driver [lindex $outputs 0]
    }
}

set port [$block findBTerm $clock]
if {$port eq "NULL"} {
    fail "no port $clock"
}
set driver ""
foreach iterm [[$port getNet] getITerms] {
    if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} {
        foreach other [[$iterm getInst] getITerms] {
            if {[$other getIoType] eq "OUTPUT" && [$other getNet] ne "NULL"} {
                set driver $other
            }
        }
    }
}
if {$driver eq ""} {
    fail "no pad drives $clock into the core"
}
set segments [walk_trunk $driver]
if {$segments eq ""} {
    fail "no trunk wire between the $clock pad and the first branch"
}

# ----------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------

# The database escapes the brackets of generate blocks in its names.
proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

# Macro stacks by instance name, each as its macros' bounding box
set stack_margin_um 160
set stack_names {
    "receive buffer stack"   {u_rxbuf[0-9]+}
    "transmit buffer stack"  {u_txbuf[0-9]+}
    "retry buffer"           {u_retrybuf}
}
set stacks {}
foreach inst $macros {
    set found {}
    dict for {region pattern} $stack_names {
        if {[regexp "(^|\\.)${pattern}(\\.|$)" [plain_name $inst]]} {
            lappend found $region
        }
    }
    if {[llength $found] != 1} {
        fail "macro [$inst getName] belongs to [llength $found] stacks"
    }
    set box [$inst getBBox]
    set region [lindex $found 0]
    if {[dict exists $stacks $region]} {
        lassign [dict get $stacks $region] count x0 y0 x1 y1
        dict set stacks $region [list [incr count] [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
        dict set stacks $region [list 1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
dict for {region pattern} $stack_names {
    if {![dict exists $stacks $region]} {
        fail "no macro is named like $pattern for the $region"
    }
}

# Registers outside every grown stack box, by hierarchy
set groups {
    "lane logic"                   {{(^|\.)u_lane\.} {(^|\.)u_link_layer\.}}
    "SpaceWire ports and switch"   {{(^|\.)g_port\[[0-9]+\]\.u_spw_port\.} {(^|\.)u_spw_switch\.}}
}
set regions [concat [dict keys $stack_names] [list "SRAM clock pins"] [dict keys $groups] [list rest]]

# A sink in several grown boxes goes to the stack nearest to it.
proc stack_of {x y} {
    global stacks stack_margin_um units
    set margin [expr {$stack_margin_um * $units}]
    set best ""
    dict for {region box} $stacks {
        lassign $box - x0 y0 x1 y1
        if {$x < $x0 - $margin || $x > $x1 + $margin || $y < $y0 - $margin || $y > $y1 + $margin} {
            continue
        }
        set distance [expr {hypot(max(0, $x0 - $x, $x - $x1), max(0, $y0 - $y, $y - $y1))}]
        if {$best eq "" || $distance < $nearest} {
            set best $region
            set nearest $distance
        }
    }
    return $best
}

set matched {}
set by_region {}
set placed {}
foreach sink $sinks {
    lassign $sink value name kind iterm
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set region ""
    if {$kind eq "macro"} {
        set region "SRAM clock pins"
    } else {
        set instance [plain_name [$iterm getInst]]
        dict for {group patterns} $groups {
            foreach pattern $patterns {
                if {[regexp $pattern $instance]} {
                    dict set matched $pattern 1
                    if {$region eq ""} {
                        set region $group
                    }
                }
            }
        }
        set stack [stack_of $x $y]
        if {$stack ne ""} {
            set region $stack
        } elseif {$region eq ""} {
            set region rest
        }
    }
    dict lappend by_region $region $value
    lappend placed [list $value $name $region $x $y $iterm]
}
dict for {group patterns} $groups {
    foreach pattern $patterns {
        if {![dict exists $matched $pattern]} {
            fail "no $clock register of the $group is named like $pattern"
        }
    }
}

proc clock_driver {iterm} {
    set net [$iterm getNet]
    foreach other [$net getITerms] {
        if {[$other getIoType] eq "OUTPUT"} {
            set inst [$other getInst]
            return "[$inst getName]/[[$other getMTerm] getName] ([[$inst getMaster] getName])"
        }
    }
    foreach port [$net getBTerms] {
        return "port [$port getName]"
    }
    fail "[$net getName] has no driver"
}

# ----------------------------------------------------------------------
# Arrival tables
# ----------------------------------------------------------------------

puts [format "%-14s %6s %8s %8s" sinks pins min_ns max_ns]
set all {}
dict for {kind values} $arrivals {
    set values [lsort -real $values]
    puts [format "%-14s %6d %8.3f %8.3f" $kind [llength $values] [lindex $values 0] [lindex $values end]]
    lappend all {*}$values
}
set all [lsort -real $all]
set insertion [lindex $all end]
set skew [expr {$insertion - [lindex $all 0]}]
puts [format "%-14s %6d %8.3f %8.3f" all [llength $all] [lindex $all 0] $insertion]
foreach line $macro_lines {
    puts $line
}

puts ""
puts [format "%-28s %6s %8s %8s %8s  %s" region sinks min_ns mean_ns max_ns "stack box grown by $stack_margin_um um"]
foreach region $regions {
    set box ""
    if {[dict exists $stacks $region]} {
        lassign [dict get $stacks $region] count x0 y0 x1 y1
        set margin [expr {$stack_margin_um * $units}]
        set box [format "%d macro%s, x %.0f to %.0f um, y %.0f to %.0f um" $count [expr {$count == 1 ? "" : "s"}] \
            [expr {double($x0 - $margin) / $units}] [expr {double($x1 + $margin) / $units}] \
            [expr {double($y0 - $margin) / $units}] [expr {double($y1 + $margin) / $units}]]
    }
    if {![dict exists $by_region $region]} {
        puts [format "%-28s %6d %8s %8s %8s  %s" $region 0 - - - $box]
        continue
    }
    set values [lsort -real [dict get $by_region $region]]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    puts [format "%-28s %6d %8.3f %8.3f %8.3f  %s" $region [llength $values] [lindex $values 0] \
        [expr {$sum / [llength $values]}] [lindex $values end] $box]
}

set placed [lsort -real -index 0 [lsort -index 1 $placed]]
foreach {title first last} [list earliest 0 4 latest end-4 end] {
    puts ""
    puts [format "%-8s %8s %9s %9s  %-28s %-64s %s" $title arrival_ns x_um y_um region pin "clock net driver"]
    foreach sink [lrange $placed $first $last] {
        lassign $sink value name region x y iterm
        puts [format "%-8s %8.3f %9.2f %9.2f  %-28s %-64s %s" "" $value [expr {double($x) / $units}] \
            [expr {double($y) / $units}] $region $name [clock_driver $iterm]]
    }
}

# ----------------------------------------------------------------------
# Trunk table
# ----------------------------------------------------------------------

set narrow 0
set judged 0
puts ""
puts [format "%-28s %-10s %9s %9s %6s %9s  %s" net layer width_um min_um ratio length_um note]
foreach segment $segments {
    lassign $segment net layer width minimum length stub
    set note ""
    if {$stub} {
        set note "pin stub"
    } else {
        incr judged
        if {$width < $trunk_factor * $minimum} {
            incr narrow
            set note narrow
        }
    }
    puts [format "%-28s %-10s %9.3f %9.3f %6.2f %9.2f  %s" $net $layer \
        [expr {double($width) / $units}] [expr {double($minimum) / $units}] [expr {double($width) / $minimum}] \
        [expr {double($length) / $units}] $note]
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

puts ""
set failed 0
foreach {name value limit} [list insertion $insertion $max_insertion_ns skew $skew $max_skew_ns] {
    set result [expr {$value < $limit ? "PASS" : "FAIL"}]
    incr failed [expr {$result eq "FAIL"}]
    puts [format "%s %s %s %.3f ns, limit %.3f ns" $result $clock $name $value $limit]
}
set result [expr {$narrow == 0 && $judged > 0 ? "PASS" : "FAIL"}]
incr failed [expr {$result eq "FAIL"}]
puts [format "%s %s trunk: %d of %d segments under %.0f times the minimum width" \
    $result $clock $narrow $judged $trunk_factor]
exit [expr {$failed > 0}]
