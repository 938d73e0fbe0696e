# ======================================================================
# cts.tcl    Clock trunk, trees and timing repair of sfb_chip
# ======================================================================

source flow/sfb_chip/setup.tcl
open_stage $build/5_place.odb
set_dont_use $dont_use
estimate_parasitics -placement

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------
# Register domains
# ----------------------------------------------------------------------

set sinks [dict create clk_core {} clk_tx {} clk_rx {}]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    dict lappend sinks [clock_port [$inst findITerm CLK]] $inst
}

# ----------------------------------------------------------------------
# Lane clock roots
# ----------------------------------------------------------------------

# The test clock multiplexers stand beside the lane clock pads, so the
# short trees below them start at the pad.
foreach {port mux} {clk_tx u_tx_clk_mux clk_rx u_rx_clk_mux} {
    set inst [find_macro sg13g2_mux2_2 $mux]
    lassign [beside_pad [ring_pad $port] 8.0] x y
    place_inst -name [$inst getName] -location [list $x $y] -status PLACED
    dict set lane_root $port [[$inst findITerm X] getNet]
}

# Output register behind a pad, through the delay cells in front of it
proc register_before_pad {port} {
    set net [[[ring_pad $port] findITerm c2p] getNet]
    for {set hop 0} {$hop < 8} {incr hop} {
        set inst [[$net getFirstOutput] getInst]
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    error "no register found before $port"
}

# The rx_sym capture registers and the tx_sym output registers hang on
# buffers right after their multiplexer, in two groups of five, so that
# their clock stays within the pad budget. tx_clk_fwd leaves from a buffer
# of the same level and type, so it tracks the tx_sym registers.
set local_cell sg13g2_buf_8
foreach {port bus} {clk_rx rx_sym clk_tx tx_sym} {
    set groups {}
    set places {}
    foreach half {{0 1 2 3 4} {5 6 7 8 9}} {
        set pins {}
        set registers {}
        foreach bit $half {
            if {$bus eq "rx_sym"} {
                set register [capture_register rx_sym\[$bit\]]
            } else {
                set register [register_before_pad tx_sym\[$bit\]]
            }
            lappend registers $register
            lappend pins [$register findITerm CLK]
        }
        lappend groups [lmap pin $pins {get_pins [[$pin getInst] getName]/CLK}]
        lappend places [mean_place $registers]
    }
    set root [dict get $lane_root $port]
    if {$bus eq "tx_sym"} {
        set fwd_pin [[ring_pad tx_clk_fwd] findITerm c2p]
        lappend groups [get_pins [[$fwd_pin getInst] getName]/c2p]
        lappend places [beside_pad [ring_pad tx_clk_fwd] 8.0]
    }
    split_loads [$root getName] $local_cell ${bus}_clock $groups $places

    # The rest of clk_rx sits about 0.5 ns deeper than the capture
    # registers, so one more buffer ahead of their group buffers keeps them
    # within the port skew limit of the domain's mean arrival.
    if {$bus eq "rx_sym"} {
        set group_inputs {}
        foreach iterm [$root getITerms] {
            if {[$iterm isInputSignal] && [string match ${bus}_clock* [[$iterm getInst] getName]]} {
                lappend group_inputs [get_pins [[$iterm getInst] getName]/A]
            }
        }
        insert_buffer -net [$root getName] -buffer_cell sg13g2_buf_4 -load_pins $group_inputs \
            -location [beside_pad [ring_pad $port] 12.0] -buffer_name ${bus}_clock_delay -net_name ${bus}_clock_delay
    }

    # The rest of the domain gets its tree below one more buffer, next to
    # the multiplexer.
    set rest {}
    foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal] && ![string match ${bus}_clock* [[$iterm getInst] getName]]} {
            lappend rest [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    split_loads [$root getName] $local_cell ${port}_tree [list $rest] \
        [list [beside_pad [ring_pad $port] 20.0]]
}

# ----------------------------------------------------------------------
# clk_core trunk
# ----------------------------------------------------------------------

# The root sits at the centroid of the clk_core registers. The trunk runs
# straight from the pad along the macro-free corridor to the root, with a
# large buffer about every 400 um.
lassign [mean_place [dict get $sinks clk_core]] root_x root_y
set pad [ring_pad clk_core]
lassign [beside_pad $pad 8.0] start_x start_y
set path [list [list $start_x $start_y] [list $root_x $root_y]]

set trunk_cell sg13g2_buf_16
set trunk_step 400.0
set points [list [list $start_x $start_y]]
set travelled 0.0
set next_stop $trunk_step
for {set leg 0} {$leg < [llength $path] - 1} {incr leg} {
    lassign [lindex $path $leg] x0 y0
    lassign [lindex $path [expr {$leg + 1}]] x1 y1
    set leg_length [expr {hypot($x1 - $x0, $y1 - $y0)}]
    while {$next_stop < $travelled + $leg_length - 0.5 * $trunk_step} {
        set share [expr {($next_stop - $travelled) / $leg_length}]
        lappend points [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
        set next_stop [expr {$next_stop + $trunk_step}]
    }
    set travelled [expr {$travelled + $leg_length}]
}
lappend points [list $root_x $root_y]

# Trunk buffers must not land on a macro.
foreach point $points {
    lassign $point x y
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$x * $units > [$box xMin] - 10 * $units && $x * $units < [$box xMax] + 10 * $units
            && $y * $units > [$box yMin] - 10 * $units && $y * $units < [$box yMax] + 10 * $units} {
            error [format "trunk buffer at (%.0f, %.0f) falls on macro %s" $x $y [$inst getName]]
        }
    }
}

# Each buffer goes in between the last one and the register net, which
# stays the root net. The tool appends a number to the names it is given.
set root_net [[$pad findITerm p2c] getNet]
set trunk_nets {}
set trunk_buffers {}
set stage 0
foreach point $points {
    insert_buffer -net [$root_net getName] -buffer_cell $trunk_cell -location $point \
        -buffer_name clk_core_trunk$stage -net_name clk_core_trunk$stage
    foreach inst [$block getInsts] {
        if {[string match clk_core_trunk$stage* [$inst getName]] && $inst ni $trunk_buffers} {
            lappend trunk_buffers $inst
            lappend trunk_nets [[$inst findITerm A] getNet]
        }
    }
    incr stage
}
# The tree builder skips a net that a buffer of its own list drives, unless
# the buffer counts as part of the netlist.
foreach net [concat [list $root_net] [dict values $lane_root]] {
    foreach iterm [$net getITerms] {
        [$iterm getInst] setSourceType NETLIST
    }
}
foreach inst [$block getInsts] {
    if {[string match clk_*_tree* [$inst getName]]} {
        $inst setSourceType NETLIST
    }
}
if {[llength $trunk_buffers] != [llength $points]} {
    error "[llength $trunk_buffers] trunk buffers for [llength $points] places"
}

set trunk_report [open $reports/clock_trunk.txt w]
foreach inst $trunk_buffers net $trunk_nets {
    puts $trunk_report [format "%-22s %9.1f %9.1f  input %s" [$inst getName] {*}[center $inst] [$net getName]]
}
puts $trunk_report "root net [$root_net getName]"
close $trunk_report

# Twice the minimum width and spacing on the trunk, whose wires climb to
# Metal4 and Metal5 as non-leaf clock nets. The root net gets the same
# rule once the tree is built below it.
create_ndr -name clock_trunk -width {Metal2:Metal5 *2} -spacing {Metal2:Metal5 *2}
foreach net $trunk_nets {
    $net setSigType CLOCK
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# ----------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------

# Every net that clocks a register, latch, clock gate or macro below the
# trunk and the lane roots is named, so that the builder leaves the
# trunk and the local lane buffers alone.
set kept [concat $trunk_nets [dict values $lane_root]]
foreach net [$block getNets] {
    if {[string match *_sym_clock* [$net getName]]} {
        lappend kept $net
    }
}

# Macros with a 10 um halo, in um
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] / double($units) - 10.0}] [expr {[$box yMin] / double($units) - 10.0}] \
                                  [expr {[$box xMax] / double($units) + 10.0}] [expr {[$box yMax] / double($units) + 10.0}]]
    }
}

# Every datapath and bank gate stands at the leaves of the tree and drives
# at most eight registers, the kit's fanout limit, as a leaf buffer would.
# A gate with more registers, or with registers spread over more than
# 100 um (200 um for four or fewer), is cloned, one clone for each group of
# neighbours, found by halving the group across its longer side. A group
# whose mean place lies on a macro is halved too, since its registers lie
# on either side of the macro: at the grade a gate clone and its buffer
# drove such a pair round the retry buffer SRAM with 213.7 ps of slew
# through a sg13g2_buf_2 (run 46) and 222.0 ps through a sg13g2_buf_4
# (run 48), over the 150 ps limit.
proc neighbour_groups {loads} {
    global macro_boxes
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set span [expr {$width + $height}]
    set x 0.0
    set y 0.0
    foreach load $loads {
        set x [expr {$x + [lindex $load 1] / [llength $loads]}]
        set y [expr {$y + [lindex $load 2] / [llength $loads]}]
    }
    set on_macro 0
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set on_macro 1
        }
    }
    if {[llength $loads] == 1 || !$on_macro && ([llength $loads] <= 8 && $span <= 100.0 || [llength $loads] <= 4 && $span <= 200.0)} {
        return [list $loads]
    }
    set index [expr {$width >= $height ? 1 : 2}]
    set loads [lsort -real -index $index $loads]
    set half [expr {[llength $loads] <= 8 ? [llength $loads] / 2 : (([llength $loads] + 15) / 16) * 8}]
    return [concat [neighbour_groups [lrange $loads 0 [expr {$half - 1}]]] \
                   [neighbour_groups [lrange $loads $half end]]]
}

# A gate stands at the mean place of its registers. Where that place lies
# on a macro (or its halo), as for a pair of registers on either side of
# the grade's retry buffer (run 43), the legalizer pushed the gate to one
# side and its buffer to the other, 132 um apart, and the gate's single
# drive put its registers 0.6 ns after every other sink. Such a gate
# stands at its register nearest the mean place instead.
# The gates so placed are marked by name in off_macro.
array set off_macro {}
proc gate_place {name insts} {
    global macro_boxes off_macro
    lassign [mean_place $insts] x y
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set best 1e30
            foreach inst $insts {
                lassign [center $inst] ix iy
                set distance [expr {abs($ix - $x) + abs($iy - $y)}]
                if {$distance < $best} {
                    set best $distance
                    set place [list $ix $iy]
                }
            }
            set off_macro($name) 1
            return $place
        }
    }
    return [list $x $y]
}

set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set clones 0
set leaf_gates {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
    if {![string match *_gate* [$inst getName]]} continue
    lappend leaf_gates $inst
    set output [[$inst findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list $iterm {*}[center [$iterm getInst]]]
        }
    }
    set groups [neighbour_groups $loads]
    lassign [gate_place [$inst getName] [lmap load [lindex $groups 0] {[lindex $load 0] getInst}]] x y
    place_inst -name [$inst getName] -location [list $x $y] -status PLACED
    foreach group [lrange $groups 1 end] {
        set name "[$inst getName]_clone$clones"
        set clone [odb::dbInst_create $block $gate_master $name]
        set net [odb::dbNet_create $block clk_gate_clone$clones]
        $net setSigType CLOCK
        foreach pin {CLK GATE SCE} {
            [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        [$clone findITerm GCLK] connect $net
        foreach load $group {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $net
        }
        lassign [gate_place $name [lmap load $group {[lindex $load 0] getInst}]] x y
        place_inst -name $name -location [list $x $y] -status PLACED
        lappend leaf_gates $clone
        incr clones
    }
}
puts "leaf gates: [llength $leaf_gates], of them clones: $clones, placed at a register off a macro: [array size off_macro]"

# The kit's clock gate has one drive strength. Behind a gate or clone, its
# registers' clock pins reached 150 to 250 ps of slew at the typical
# corner, over sign-off's 150 ps (runs 39 and 40: 2,432 of 7,507 pins at
# 133 MHz). Each gate therefore drives one buffer, which drives its
# registers. With a sg13g2_buf_4 behind every gate the worst of these pins
# came to 67 ps routed, at the typical corner, and the buffers' 25,764 um2
# took the 133 MHz part to 53.10% of its core (run 42), over the point
# around 52%. A gate of up to four registers, 1,527 of the 1,775 gates,
# therefore takes a sg13g2_buf_2, of half the drive and 63% of the area;
# its pins came to at most 63 ps behind a sg13g2_buf_4. A gate placed off
# a macro keeps the sg13g2_buf_4 whatever its loads: its registers lie on
# either side of the macro, and at the grade a sg13g2_buf_2 before such a
# pair (y 990 and 1,142 um, beside the retry buffer) gave 213.7 ps at the
# typical corner (run 46).
set gate_buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set small_buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set gate_outputs {}
set index 0
set small_buffers 0
foreach gate $leaf_gates {
    set output [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set master [expr {[llength $loads] <= 4 && ![info exists off_macro([$gate getName])] \
                          ? $small_buffer_master : $gate_buffer_master}]
    if {$master eq $small_buffer_master} {
        incr small_buffers
    }
    set buffer [odb::dbInst_create $block $master clk_gate_buffer$index]
    # The net's name differs from its driver's: a SPEF reader takes a
    # node "name:N" of a net named like an instance for a pin of that
    # instance, and left these nets partly unannotated.
    set net [odb::dbNet_create $block clk_gate_buffered$index]
    $net setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $output
    [$buffer findITerm X] connect $net
    lassign [center $gate] x y
    place_inst -name [$buffer getName] -location [list $x [expr {$y + 3.78}]] -status PLACED
    lappend gate_outputs $net
    incr index
}
puts "buffers behind leaf gates: $index, of them sg13g2_buf_2: $small_buffers"
global_connect

foreach gate $leaf_gates {
    lappend kept [[$gate findITerm GCLK] getNet]
}
lappend kept {*}$gate_outputs
set tree_nets {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {CLK GATE_N A_CLK B_CLK A_BIST_CLK B_BIST_CLK}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || $net in $kept || $net in $tree_nets} continue
        lappend tree_nets $net
    }
}
puts "clock nets for the tree builder: [llength $tree_nets]"

# The builder finds its nets by name and cannot read the escaped brackets
# of generate blocks' names, so those nets take plain names.
foreach net $tree_nets {
    set name [$net getName]
    if {[string first "\\" $name] >= 0} {
        $net rename [string map {"\\\[" _ "\\\]" _} $name]
    }
}

# The builder puts the SRAM port gates on an early tree of their own,
# which would clock the SRAMs behind them about 2 ns ahead of the
# registers. These gates are taken off for the build and hung on the
# register tree afterwards.
set gates {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
    if {$inst in $leaf_gates} continue
    set pin [$inst findITerm CLK]
    lappend gates [list $inst [$pin getNet]]
    $pin disconnect
}

# ----------------------------------------------------------------------
# Channels beside the macros
# ----------------------------------------------------------------------

# The builder's branch points fall on the macro stacks and are pushed out
# to a macro edge, so registers in a narrow channel beside a macro were
# clocked through branch nets that cross the stack, up to 0.5 ns late.
# Each channel, up to 160 um across (the receive stack's west strip is
# 150 um), gets a tree of its own below one buffer, which is taken off
# for the build and tapped into the register tree by timing, as the clock
# gates are. The leaf gates in a channel join its tree: on the main tree
# the gates in the receive stack's west strip and the channels between its
# macros hung on one branch buffer north of the stack, 400 to 800 um away,
# and their registers came up to 0.55 ns after the median, so that the
# balance delayed 1,827 of 2,061 leaves in its first round (run 49).
set channel_width 160.0
set channel_min_sinks 16
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($units)}}]
    }
}
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / double($units)}}] \
    core_x0 core_y0 core_x1 core_y1

# Gaps below, left and right of each macro, to the next macro that faces
# it or to the core edge
set channels {}
foreach macro $macro_boxes {
    lassign $macro x0 y0 x1 y1
    set below $core_y0
    set left  $core_x0
    set right $core_x1
    foreach other $macro_boxes {
        lassign $other ox0 oy0 ox1 oy1
        if {$ox1 > $x0 && $ox0 < $x1 && $oy1 <= $y0} {
            set below [expr {max($below, $oy1)}]
        }
        if {$oy1 > $y0 && $oy0 < $y1 && $ox1 <= $x0} {
            set left [expr {max($left, $ox1)}]
        }
        if {$oy1 > $y0 && $oy0 < $y1 && $ox0 >= $x1} {
            set right [expr {min($right, $ox0)}]
        }
    }
    foreach {gap box} [list \
            [expr {$y0 - $below}] [list $x0 $below $x1 $y0] \
            [expr {$x0 - $left}]  [list $left $y0 $x0 $y1] \
            [expr {$right - $x1}] [list $x1 $y0 $right $y1]] {
        if {$gap > 10.0 && $gap <= $channel_width} {
            lappend channels $box
        }
    }
}

# Strips beside a stack of macros join into one channel
set merged 1
while {$merged} {
    set merged 0
    for {set i 0} {$i < [llength $channels] && !$merged} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $channels] && !$merged} {incr j} {
            lassign [lindex $channels $i] ax0 ay0 ax1 ay1
            lassign [lindex $channels $j] bx0 by0 bx1 by1
            if {abs($ax0 - $bx0) < 1.0 && abs($ax1 - $bx1) < 1.0
                    && $by0 <= $ay1 + $channel_width && $ay0 <= $by1 + $channel_width} {
                set box [list $ax0 [expr {min($ay0, $by0)}] $ax1 [expr {max($ay1, $by1)}]]
                set channels [lreplace [lreplace $channels $j $j] $i $i $box]
                set merged 1
            }
        }
    }
}

set channel_index 0
set channel_buffers {}
array set is_leaf_gate {}
foreach gate $leaf_gates {
    set is_leaf_gate([$gate getName]) 1
}
foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    set members {}
    foreach iterm [$root_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]] && ![info exists is_leaf_gate([$inst getName])]} continue
        lassign [center $inst] x y
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            lappend members $inst
        }
    }
    if {[llength $members] < $channel_min_sinks} continue
    set name clk_channel$channel_index
    insert_buffer -net [$root_net getName] -buffer_cell sg13g2_buf_16 \
        -load_pins [lmap inst $members {get_pins [$inst getName]/CLK}] \
        -location [mean_place $members] -buffer_name $name -net_name $name
    set buffer [[[[lindex $members 0] findITerm CLK] getNet] getFirstOutput]
    set buffer [$buffer getInst]
    $buffer setSourceType NETLIST
    lappend gates [list $buffer $root_net]
    [$buffer findITerm A] disconnect
    set gated 0
    foreach inst $members {
        incr gated [info exists is_leaf_gate([$inst getName])]
    }
    puts [format "channel %s (%.0f %.0f %.0f %.0f): %d registers and %d leaf gates" [$buffer getName] $x0 $y0 $x1 $y1 \
        [expr {[llength $members] - $gated}] $gated]
    lappend channel_buffers $buffer
    incr channel_index
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match clk_channel* [$net getName]] && $net ni $tree_nets} {
            lappend tree_nets $net
        }
    }
}

# The kit's fanout limit of 8 binds clock nets too, so leaves hold 8 sinks.
set_routing_layers -signal $signal_layers -clock $clock_layers
clock_tree_synthesis \
    -clk_nets [lmap net $tree_nets {$net getName}] \
    -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 100 \
    -distance_between_buffers 250 \
    -repair_clock_nets \
    -apply_ndr none

# The builder once left one leaf gate of 1,716 off its tree (a clone beside
# a register). Such a gate takes the leaf net of the nearest clocked gate.
set orphans 0
foreach gate $leaf_gates {
    set pin [$gate findITerm CLK]
    if {[$pin getNet] ne "NULL"} continue
    lassign [center $gate] x y
    set nearest ""
    set best 1e30
    foreach other $leaf_gates {
        set net [[$other findITerm CLK] getNet]
        if {$net eq "NULL"} continue
        lassign [center $other] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$distance < $best} {
            set nearest $net
            set best $distance
        }
    }
    if {$nearest eq ""} {
        error "[$gate getName] has no clock and no clocked gate near it"
    }
    $pin connect $nearest
    incr orphans
}
puts "leaf gates the builder left off its tree: $orphans"

# The builder's sink clusters take a few leaf gates from far off: on the
# 62-step core about twenty gates hung 150 to 400 um from their leaf
# buffer, and their registers came last on the tree (0.3 to 0.45 ns after
# the median at the slow corner, routed). Each such gate moves to the
# nearest leaf buffer of the same tree that has a load to spare under the
# kit's fanout limit of 8.
set far_leaf_um 120.0
set leaf_buffers {}
foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_leaf_[0-9]+_(.*)$} [$inst getName] - tree]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    dict lappend leaf_buffers $tree [list $net {*}[center $inst]]
}
proc input_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}
set far_moved 0
set far_kept 0
foreach gate $leaf_gates {
    set pin [$gate findITerm CLK]
    set net [$pin getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    if {![regexp {^clkbuf_leaf_[0-9]+_(.*)$} [[$driver getInst] getName] - tree]} continue
    lassign [center $gate] x y
    lassign [center [$driver getInst]] driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) <= $far_leaf_um} continue
    set nearest ""
    set best $far_leaf_um
    foreach entry [dict get $leaf_buffers $tree] {
        lassign $entry other other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$other ne $net && $distance < $best && [input_loads $other] < 8} {
            set nearest $other
            set best $distance
        }
    }
    if {$nearest eq ""} {
        incr far_kept
        continue
    }
    $pin disconnect
    $pin connect $nearest
    incr far_moved
}
puts "leaf gates moved to a nearer leaf buffer: $far_moved, left with no leaf buffer to spare within $far_leaf_um um: $far_kept"

# The builder hangs a few registers of the register tree straight on
# branch buffers, where they are clocked about 0.1 ns ahead of every leaf.
# Each gets a leaf buffer of its own. A register behind a leaf gate is
# driven by its gate and is left alone.
proc behind_gate {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp* $master]} {
            return 1
        }
        if {![string match sg13g2_buf* $master]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

set free_registers {}
foreach inst [dict get $sinks clk_core] {
    if {![behind_gate [$inst findITerm CLK]]} {
        lappend free_registers $inst
    }
}

set branch_leaves 0
foreach inst $free_registers {
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set name [[$driver getInst] getName]
    if {![string match clkbuf_* $name] || [string match clkbuf_leaf_* $name]} continue
    cell_before_pin $inst CLK sg13g2_buf_4 clk_branch_leaf$branch_leaves
    incr branch_leaves
}
puts "registers given a leaf of their own: $branch_leaves"

# A register behind a gate is clocked through the gate and its buffer in
# place of a leaf buffer, about 0.5 ns after a free register on a leaf
# buffer. Each leaf's free registers take one more buffer, so that both
# arrive nearer together; a weak buffer there left 479 of 729 clock pins
# over 150 ps of slew at the typical corner (run 39), so it is a
# sg13g2_buf_4, and the balance adds the rest of the delay.
set free_leaves {}
foreach inst $free_registers {
    set iterm [$inst findITerm CLK]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set name [[$driver getInst] getName]
    if {![string match clkbuf_leaf_* $name] && ![string match clk_branch_leaf* $name]} continue
    dict lappend free_leaves [[$iterm getNet] getName] $inst
}
set index 0
dict for {net insts} $free_leaves {
    insert_buffer -net $net -buffer_cell sg13g2_buf_4 -load_pins [lmap inst $insts {get_pins [$inst getName]/CLK}] \
        -location [mean_place $insts] -buffer_name clk_free_leaf$index -net_name clk_free_leaf$index
    incr index
}
puts "free leaves given a buffer: $index"

# Each SRAM clock gate and each channel buffer is fed by a buffer of its
# own, which taps the register tree beside the driver of one net on the
# way up from the leaf nearest the gate, so that the long wire to the gate
# loads no tree net. A gate with the SRAM clock buffers behind it, or a
# channel's tree, is shallower than the register tree, so the tap is
# chosen by timing: each round times every gate where it stands and moves
# its tap one level up or down while that brings the latest pin behind it
# nearer the registers' median.
proc tap_candidates {gate source} {
    global block
    lassign [center $gate] x y
    set best ""
    set best_distance 1e30
    foreach inst [$block getInsts] {
        if {![string match clkbuf_leaf_*[$source getName]* [$inst getName]]} continue
        lassign [center $inst] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        return [list $source]
    }
    set net [[$best findITerm A] getNet]
    # The climb may pass the root into the trunk's last two nets, which a
    # gate with a deep tree behind it needs to tap early enough.
    set candidates {}
    set above_root -1
    for {set level 0} {$level < 10} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        if {$net eq $::root_net} {
            set above_root 0
        }
        if {[llength [$net getITerms]] < 9 || $above_root >= 0} {
            lappend candidates $net
        }
        if {$above_root >= 0 && [incr above_root] > 2} break
        set inst [$driver getInst]
        if {![string match sg13g2_buf* [[$inst getMaster] getName]]} break
        set net [[$inst findITerm A] getNet]
    }
    return $candidates
}

# Clock pins of a gate or of a channel buffer
proc clock_input {gate} {
    if {[string match sg13g2_*lgcp* [[$gate getMaster] getName]]} {
        return CLK
    }
    return A
}

proc clock_output {gate} {
    if {[string match sg13g2_*lgcp* [[$gate getMaster] getName]]} {
        return GCLK
    }
    return X
}

# Latest arrival over the clock pins behind a gate, through its buffers
proc latest_behind {gate} {
    set latest 0.0
    set nets [list [[$gate findITerm [clock_output $gate]] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            # The builder's dummy loads are buffers with no output net.
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf* $master] || [string match sg13g2_*lgcp* $master]} {
                set output [[$inst findITerm [expr {[string match sg13g2_buf* $master] ? "X" : "GCLK"}]] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
                continue
            }
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
        }
    }
    return $latest
}

# Puts a gate's feed buffer on a tree net, next to that net's driver. The
# buffer is made once and then moved, since removing cells upsets the
# parasitics estimate.
proc feed_gate {gate net index} {
    set input [clock_input $gate]
    set pin [$gate findITerm $input]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "tap net [$net getName] of [$gate getName] has no driver"
    }
    lassign [center [$driver getInst]] x y
    set location [list $x [expr {$y + 4.0}]]
    if {[$pin getNet] eq "NULL"} {
        $pin connect $net
        insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_8 -load_pins [get_pins [$gate getName]/$input] \
            -location $location -buffer_name clk_gate_feed$index -net_name clk_gate_feed$index
        return
    }
    set feed [[[$pin getNet] getFirstOutput] getInst]
    set feed_input [$feed findITerm A]
    $feed_input disconnect
    $feed_input connect $net
    place_inst -name [$feed getName] -location $location -status PLACED
}

set ::clock_tree_built 1
read_flow_constraints $constraints
set choice [dict create]
set index 0
foreach entry $gates {
    lassign $entry gate source
    set candidates [tap_candidates $gate $source]
    set level [expr {min(2, [llength $candidates] - 1)}]
    dict set choice $gate [list $candidates $level {} $index]
    incr index
}

set arrivals {}
set taps [open $reports/clock_gate_taps.txt w]
for {set round 0} {$round < 8} {incr round} {
    dict for {gate entry} $choice {
        lassign $entry candidates level tried index
        feed_gate $gate [lindex $candidates $level] $index
    }
    estimate_parasitics -placement
    if {$round == 0} {
        foreach inst [dict get $sinks clk_core] {
            lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
        }
        set arrivals [lsort -real $arrivals]
        set target [lindex $arrivals [expr {[llength $arrivals] / 2}]]
        puts $taps [format "register median arrival %.3f ns" $target]
    }
    set moved 0
    dict for {gate entry} $choice {
        lassign $entry candidates level tried index
        set latest [latest_behind $gate]
        dict set tried $level $latest
        puts $taps [format "round %d  %-50s level %d  %-44s %.3f" $round [$gate getName] $level \
            [[lindex $candidates $level] getName] $latest]
        set next $level
        if {$latest > $target + 0.05 && $level + 1 < [llength $candidates]} {
            set next [expr {$level + 1}]
        } elseif {$latest < $target - 0.15 && $level > 0} {
            set next [expr {$level - 1}]
        }
        if {$round == 7 || [dict exists $tried $next]} {
            set best_error 1e30
            dict for {tried_level arrival} $tried {
                if {abs($arrival - $target) < $best_error} {
                    set next $tried_level
                    set best_error [expr {abs($arrival - $target)}]
                }
            }
        }
        if {$next != $level} {
            incr moved
        }
        dict set choice $gate [list $candidates $next $tried $index]
    }
    flush $taps
    if {!$moved} break
}
if {$moved} {
    dict for {gate entry} $choice {
        lassign $entry candidates level tried index
        feed_gate $gate [lindex $candidates $level] $index
    }
    estimate_parasitics -placement
}
dict for {gate entry} $choice {
    set feed [[[[$gate findITerm [clock_input $gate]] getNet] getFirstOutput] getInst]
    puts $taps [format "final    %-50s on %-44s latest %.3f" [$gate getName] \
        [[[$feed findITerm A] getNet] getName] [latest_behind $gate]]
}
close $taps

# Once every tree is joined, leaves whose registers come out early take
# delay cells ahead of them, a round at a time, until every leaf's latest
# register lies within 0.4 ns of the latest. A gate's delay varies with its
# loads by about 0.2 ns, and the builder's leaves by about 0.5 ns. The SRAM
# port gates count as leaves too, since their taps aimed at the registers'
# median before the balance moved it. A channel buffer does not: every
# sink behind it has a leaf gate or a free leaf buffer of its own, which
# a delay ahead of the channel would move a second time.
set leaves $leaf_gates
foreach gate [dict keys $choice] {
    if {$gate ni $channel_buffers} {
        lappend leaves $gate
    }
}
foreach inst [$block getInsts] {
    if {[string match clk_free_leaf* [$inst getName]]} {
        lappend leaves $inst
    }
}
#
# Each leaf is balanced against the latest leaf of its own clock. Run 39
# took one latest leaf over all clocks, so the elastic buffer's word gates
# on clk_rx, whose tree is about 1 ns shorter than clk_core's, took four
# delay cells each: clk_rx's mean arrival moved late, the rx_sym capture
# registers fell 0.77 ns ahead of it, and in shift, where clk_rx hangs on a
# clk_core leaf behind its test multiplexer, one of these words came
# 1.523 ns after clk_core's mean.
set leaf_clock [dict create]
foreach leaf $leaves {
    dict set leaf_clock $leaf [clock_port [$leaf findITerm [clock_input $leaf]]]
}
set balance_window 0.40
set delays 0
for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set latest {}
    set top [dict create]
    foreach leaf $leaves {
        set arrival [latest_behind $leaf]
        set clock [dict get $leaf_clock $leaf]
        lappend latest [list $leaf $arrival]
        if {![dict exists $top $clock] || [dict get $top $clock] < $arrival} {
            dict set top $clock $arrival
        }
    }
    set early 0
    foreach entry $latest {
        lassign $entry leaf arrival
        set gap [expr {[dict get $top [dict get $leaf_clock $leaf]] - $balance_window - $arrival}]
        if {$gap <= 0.0} continue
        set cell [expr {$gap > 0.2 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_1"}]
        set input [clock_input $leaf]
        set net [[$leaf findITerm $input] getNet]
        insert_buffer -net [$net getName] -buffer_cell $cell -load_pins [get_pins [$leaf getName]/$input] \
            -location [center $leaf] -buffer_name clk_leaf_delay$delays -net_name clk_leaf_delay$delays
        incr delays
        incr early
    }
    set tops [join [lmap {clock arrival} $top {format "%s %.3f" $clock $arrival}] ", "]
    puts [format "balance round %d: latest %s ns, %d leaves delayed" $round $tops $early]
    if {!$early} break
}

# The elastic buffer's words now sit behind bank gates and their buffers,
# deeper in clk_rx than before, and the rx_sym capture registers came
# 0.77 ns ahead of the domain's mean arrival at the slow corner, over
# sign-off's port skew limit of 0.5 ns (run 39). Delay cells go in ahead
# of the capture group's delay buffer until the group's mean lies within
# 0.2 ns of the domain's.
proc mean_arrival {insts} {
    set sum 0.0
    foreach inst $insts {
        set sum [expr {$sum + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
    }
    return [expr {$sum / [llength $insts]}]
}
set capture_registers {}
for {set bit 0} {$bit < 10} {incr bit} {
    lappend capture_registers [capture_register rx_sym\[$bit\]]
}
set capture_delay ""
foreach inst [$block getInsts] {
    if {[string match rx_sym_clock_delay* [$inst getName]]} {
        lappend capture_delay $inst
    }
}
if {[llength $capture_delay] != 1} {
    error "[llength $capture_delay] rx_sym_clock_delay buffers, not one"
}
for {set cell 0} {1} {incr cell} {
    estimate_parasitics -placement
    set domain_mean [mean_arrival [dict get $sinks clk_rx]]
    set capture_mean [mean_arrival $capture_registers]
    puts [format "clk_rx mean arrival %.3f ns, rx_sym capture registers %.3f ns after %d delay cells" \
        $domain_mean $capture_mean $cell]
    if {$domain_mean - $capture_mean <= 0.2 || $cell == 4} break
    set input [[$capture_delay findITerm A] getNet]
    insert_buffer -net [$input getName] -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [get_pins [$capture_delay getName]/A] \
        -location [center $capture_delay] -buffer_name rx_sym_clock_lag$cell -net_name rx_sym_clock_lag$cell
}

assign_ndr -ndr clock_trunk -net [$root_net getName]

set_placement_padding -global -left 1 -right 1
detailed_placement

# ----------------------------------------------------------------------
# Large clock buffers apart
# ----------------------------------------------------------------------

# The builder stacks sibling buffers in neighbouring rows, where they draw
# on one rail. At the grade two sg13g2_buf_16 of the tree's sixth level
# shared the Metal1 VDD rail 9 um from its strap's via, which carried
# 89.2% of the current density allowance on the traffic load (run 48).
# Each clock buffer of sg13g2_buf_8 or sg13g2_buf_16 that shares a rail
# with another one less than half a strap pitch away moves up to six
# rows up or down, to the nearest row where it shares none.
proc clock_buffers {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni {sg13g2_buf_8 sg13g2_buf_16}} continue
        set net [[$inst findITerm X] getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            lappend found $inst
        }
    }
    return $found
}

proc rail_clash {box others apart} {
    lassign $box x0 y0 x1 y1
    foreach other $others {
        lassign $other ox0 oy0 ox1 oy1
        if {$y0 != $oy0 && $y0 != $oy1 && $y1 != $oy0 && $y1 != $oy1} continue
        if {max($ox0 - $x1, $x0 - $ox1) < $apart} {
            return 1
        }
    }
    return 0
}

proc overlaps {box others} {
    lassign $box x0 y0 x1 y1
    foreach other $others {
        lassign $other ox0 oy0 ox1 oy1
        if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
            return 1
        }
    }
    return 0
}

proc rail_clashes {insts apart} {
    set boxes {}
    set count 0
    foreach inst $insts {
        set box [$inst getBBox]
        set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        incr count [rail_clash $box $boxes $apart]
        lappend boxes $box
    }
    return $count
}

set rail_apart [expr {round(30.24 * $units)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocked [list [expr {[$box xMin] - 10 * $units}] [expr {[$box yMin] - 10 * $units}] \
                              [expr {[$box xMax] + 10 * $units}] [expr {[$box yMax] + 10 * $units}]]
    }
}
set row_orient [dict create]
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set big_buffers [clock_buffers]
puts "clock buffers sharing a rail within 30.24 um: [rail_clashes $big_buffers $rail_apart] of [llength $big_buffers]"
set places [dict create]
foreach inst $big_buffers {
    set box [$inst getBBox]
    dict set places $inst [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set moved_buffers 0
foreach inst $big_buffers {
    lassign [dict get $places $inst] x0 y0 x1 y1
    set others [dict values [dict remove $places $inst]]
    set shift 0
    foreach rows {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
        set moved [list $x0 [expr {$y0 + $rows * $row_height}] $x1 [expr {$y1 + $rows * $row_height}]]
        if {[lindex $moved 1] < [$core yMin] || [lindex $moved 3] > [$core yMax]} continue
        if {$rows != 0 && [overlaps $moved [concat $blocked $others]]} continue
        if {![rail_clash $moved $others $rail_apart]} {
            set shift [expr {$rows * $row_height}]
            break
        }
    }
    if {$shift != 0} {
        lassign [$inst getLocation] location_x location_y
        $inst setOrient [dict get $row_orient [expr {$y0 + $shift}]]
        $inst setLocation $location_x [expr {$location_y + $shift}]
        dict set places $inst [list $x0 [expr {$y0 + $shift}] $x1 [expr {$y1 + $shift}]]
        incr moved_buffers
    }
}
puts "clock buffers moved to a rail of their own: $moved_buffers"

# The legalizer would move them back to the sites they left, so they stay
# put while the cells they now overlap move.
foreach inst $big_buffers {
    $inst setPlacementStatus FIRM
}
detailed_placement
foreach inst $big_buffers {
    $inst setPlacementStatus PLACED
}
puts "clock buffers sharing a rail within 30.24 um after legalization: [rail_clashes $big_buffers $rail_apart]"

# ----------------------------------------------------------------------
# Timing with propagated clocks
# ----------------------------------------------------------------------

estimate_parasitics -placement

report_clock_skew > $reports/cts_skew_before.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/cts_setup_before.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/cts_hold_before.txt

# Setup first, then hold at both corners. The macros' input hold of about
# 1.0 ns at the slow corner is met with delay cells.
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 30 -verbose

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Gates and reports
# ----------------------------------------------------------------------

gate_constrained $reports/cts_unconstrained.txt
gate_macros
gate_supplies
gate_names

report_clock_skew > $reports/cts_skew.txt
foreach corner {slow fast} {
    report_clock_latency -scenes $corner > $reports/cts_latency_$corner.txt
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_drv.txt
close_stage cts $build/6_cts.odb
