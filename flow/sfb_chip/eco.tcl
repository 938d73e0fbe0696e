# ======================================================================
# eco.tcl    Timing ECO on the routed database of sfb_chip
# ======================================================================

source flow/sfb_chip/setup.tcl
source flow/sfb_chip/mode_timing.tcl
source flow/sfb_chip/diodes.tcl
set ::clock_tree_built 1
open_stage $build/7_route.odb
set_dont_use $dont_use
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Findings
# ----------------------------------------------------------------------

# Drivers whose nets the parasitics reach only in part: a net that the
# router left in pieces
proc open_drivers {file} {
    sta::with_output_to_variable report { report_parasitic_annotation -report_unannotated }
    set out [open $file w]
    puts $out $report
    close $out
    set drivers {}
    set count -1
    set partial 0
    foreach line [split $report "\n"] {
        if {[regexp {^Found (\d+) partially unannotated drivers\.} $line -> count]} {
            set partial 1
        } elseif {[regexp {^Found } $line]} {
            set partial 0
        } elseif {$partial && [regexp {^ (\S+)$} $line -> name]} {
            lappend drivers $name
        }
    }
    if {$count < 0 || [llength $drivers] != $count} {
        error "partially annotated drivers in $file: $count reported, [llength $drivers] read"
    }
    return $drivers
}

# The database terminal of a cell pin, or nothing for a port
proc db_pin {name} {
    if {[llength [get_ports -quiet $name]]} {
        return ""
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        error "[llength $pin] pins named $name"
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm in {NULL {}}} {
        error "no database terminal for $name"
    }
    return $iterm
}

# Clock domains of the registers in the fan-in of a register's data
# input, through at most depth cells
proc fan_in_domains {inst depth} {
    set found {}
    set nets [list [[$inst findITerm D] getNet]]
    for {set level 0} {$level < $depth && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set cell [$driver getInst]
            set master [[$cell getMaster] getName]
            if {[string match sg13g2_sdf* $master]} {
                lappend found [clock_port [$cell findITerm CLK]]
                continue
            }
            if {[[$cell getMaster] isBlock] || [[$cell getMaster] isPad]} continue
            foreach iterm [$cell getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set nets [lsort -unique $next]
    }
    return [lsort -unique $found]
}

# ----------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------

# Each round times the routed database on extracted parasitics at both
# corners, the route stage's at first and then its own, from a separate
# run on the saved database, repairs what it finds and routes the changed
# nets again. The rounds end when nothing is left to repair; an open net
# left after the last one stops the stage.
set sram_slew_ns   0.45
set hold_margin_ns 0.05
set spef $build/7_route.spef
set drive_buffers 0
set pin_buffers 0
set pad_buffers 0
set hold_delays 0
set clock_window_ns 0.45
set clock_delays 0
# After the first round the clock is balanced again only while its spread
# exceeds 0.55 ns, inside the 0.6 ns skew target. Each balance reroutes
# thousands of nets and moves the latest sink: in run 48 the fourth round
# delayed 341 leaves at a spread of 0.549 ns, after the latest sink had
# moved by 0.048 ns, and the hold miss that this made was left to no round.
set clock_spread_ns 0.55
# Five repairing rounds and a last one that only times: in run 42 three
# repairing rounds left two slow drivers to the timing stage, which does
# not mend them.
set last_round 5
for {set round 0} {1} {incr round} {
    if {$round > 0} {
        set spef $build/8_eco$round.spef
        write_db $build/8_eco$round.odb
        set ::env(EXTRACT_ODB) $build/8_eco$round.odb
        set ::env(EXTRACT_SPEF) $spef
        exec openroad -no_init -no_splash -exit -threads $threads flow/sfb_chip/extract.tcl >& $reports/eco${round}_extract.log
    }
    foreach corner {slow fast} {
        write_corner_spef $spef $corner [file rootname $spef]_$corner.spef
        read_spef -corner $corner [file rootname $spef]_$corner.spef
    }
    set setup_slack [expr {min([sta::worst_slack -max -corner slow], [sta::worst_slack -max -corner fast])}]
    report_checks -path_delay max -sort_by_slack -group_path_count 20 -format end > $reports/eco${round}_setup.txt
    report_checks -path_delay min -sort_by_slack -group_path_count 20 -format end > $reports/eco${round}_hold.txt

    # Findings
    set opens [open_drivers $reports/eco${round}_annotation.txt]

    # The estimates of electrical repair missed slews of 3 to 4 ns on the
    # bus nets into link_tx's word select (behind one-drive gates,
    # sg13g2_a22oi_1 having no stronger size). Every driver that the
    # extracted loads leave over 1.5 ns gets a buffer beside it, or beside
    # its pad for an input pad.
    set_max_transition 1.5 [current_design]
    report_check_types -max_slew -violators > $reports/eco${round}_slow_pins.txt
    set drivers {}
    foreach end [report_ends $reports/eco${round}_slow_pins.txt] {
        set iterm [db_pin [lindex $end 0]]
        if {$iterm eq ""} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue
        if {[[[$driver getInst] getMaster] isPad] && [[$driver getMTerm] getName] ne "p2c"} continue
        if {[lsearch -exact $drivers $driver] < 0} {
            lappend drivers $driver
        }
    }

    # The SRAM inputs allow 0.595 ns at the slow corner. Each input over
    # 0.45 ns gets a buffer of its own just outside the macro, so the long
    # wire ends on a standard cell, whose limit is far higher.
    set sram_pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[[$iterm getNet] getSigType] ne "SIGNAL"} continue
            set slew [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max]
            if {![string is double -strict $slew]} {
                error "no slew at [$inst getName]/[[$iterm getMTerm] getName]"
            }
            if {$slew > $sram_slew_ns} {
                lappend sram_pins $iterm
            }
        }
    }

    # Hold misses at cell pins (the macros' BIST inputs among them), to be
    # mended by a delay cell where setup keeps 1 ns. The ports are left to
    # the tx_sym delay cells: with both corners loaded the flow times
    # tx_clk_fwd at fast with slow latencies, so its port hold figures are
    # not real. Sign-off times each corner alone.
    report_checks -path_delay min -sort_by_slack -group_path_count 500 -endpoint_path_count 1 \
        -slack_max $hold_margin_ns -format end > $reports/eco${round}_hold_pins.txt
    set hold_pins {}
    foreach end [report_ends $reports/eco${round}_hold_pins.txt] {
        lassign $end name cell required actual slack
        set iterm [db_pin $name]
        if {$iterm eq "" || $slack >= $hold_margin_ns} continue
        set setup [get_property [get_pins $name] slack_max]
        if {![string is double -strict $setup] || $setup < 1.0} {
            puts "hold at $name left: setup slack $setup"
            continue
        }
        lappend hold_pins $iterm
    }

    # Hold in every mode at every corner, each timed in a session of its
    # own as sign-off times it (flow/sfb_chip/mode_timing.tcl). The functional
    # timing above has both corners loaded and no hold check on the clock
    # crossings, which in shift run on clk_core at both ends. Each cell pin
    # under the margin in any mode gets the same delay cell, unless some
    # mode at some corner has it within 1 ns of setup. In the first round
    # the crossing registers are left to their delay gates below.
    set round_odb [expr {$round ? "$build/8_eco$round.odb" : "$build/7_route.odb"}]
    set timing [mode_timing $round_odb $spef eco${round}_mode $hold_margin_ns 1.0]
    foreach line [mode_timing_lines $timing] {
        puts "round $round: $line"
    }
    set mode_hold_pins {}
    dict for {name slack} [dict get $timing hold] {
        set iterm [db_pin $name]
        if {$iterm eq "" || $iterm in $hold_pins} continue
        if {[dict exists [dict get $timing setup] $name]} {
            puts "hold at $name left: setup slack [dict get $timing setup $name] in some mode"
            continue
        }
        lappend mode_hold_pins $iterm
    }

    # clk_core leaves whose latest sink comes over 0.5 ns (the window and
    # the 0.05 ns tolerance) ahead of the latest sink of all, at the slow
    # corner
    set early_leaves [early_leaves clk_core $clock_window_ns "round $round" \
                          [expr {$round ? $clock_spread_ns : 0.0}]]

    puts [format "round %d: setup %.3f ns, %d open nets, %d slow drivers, %d slow SRAM inputs, %d hold misses, %d more in the modes, %d early clock leaves" \
        $round $setup_slack [llength $opens] [llength $drivers] [llength $sram_pins] [llength $hold_pins] \
        [llength $mode_hold_pins] [llength $early_leaves]]
    if {$setup_slack >= 0 && ![llength $opens] && ![llength $drivers] && ![llength $sram_pins] && ![llength $hold_pins]
            && ![llength $mode_hold_pins] && ![llength $early_leaves]} {
        break
    }
    if {$round == $last_round} {
        if {[llength $opens]} {
            error "nets still open after $round rounds: $opens"
        }
        puts "repairs left after $round rounds"
        break
    }

    # ------------------------------------------------------------------
    # Repair
    # ------------------------------------------------------------------

    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    remove_fillers
    global_route -start_incremental

    foreach driver $drivers {
        set inst [$driver getInst]
        if {[[$inst getMaster] isPad]} {
            set location [beside_pad $inst 10.0]
            incr pad_buffers
        } else {
            set location [center $inst]
        }
        insert_buffer -net [[$driver getNet] getName] -buffer_cell sg13g2_buf_8 -location $location \
            -buffer_name eco_drive$drive_buffers -net_name eco_drive$drive_buffers
        incr drive_buffers
    }
    foreach iterm $sram_pins {
        cell_before_pin [$iterm getInst] [[$iterm getMTerm] getName] sg13g2_buf_4 eco_pin_buffer$pin_buffers
        incr pin_buffers
    }
    # The clock's delay cells go in ahead of timing repair, which then
    # sees the clock that they make.
    incr clock_delays [delay_leaves $early_leaves clock_leaf_delay$round]
    # In run 42 the last repairing round's repair_design put a
    # sg13g2_buf_1 before 20 loads spread over 750 um (2.891 ns of slew,
    # 439 fF against its 300 fF), which no round was left to see. Its
    # buffers and sizes are therefore kept off sg13g2_buf_1.
    #
    # In run 60's round 3 repair_design stopped with RSZ-0074 at its
    # first iteration, on a net that no round had touched, so the global
    # router's incremental routes can disagree with the pins. That round's
    # electrical repair is then left out, and the next round's findings,
    # the timing stage and sign-off judge what it would have mended.
    set_dont_use sg13g2_buf_1
    if {[catch {repair_design -slew_margin 30 -cap_margin 30} message]} {
        if {![string match *RSZ-0074* $message]} {
            error $message
        }
        puts "round $round: repair_design left out after RSZ-0074: $message"
    }
    unset_dont_use sg13g2_buf_1

    # In shift, both sides of each clock crossing run on clk_core, the lane's
    # side behind its test multiplexer and its own tree, and hold missed by
    # up to 0.32 ns into the synchronizers' first stages behind one
    # sg13g2_dlygate4sd1_1, and by up to 0.23 ns into u_tx.word through the
    # FIFO's read multiplexer (run 39). Each register whose data input has
    # a register of another clock domain within eight cells of fan-in (the
    # synchronizers' first stages, u_tx.word and erx_word; 89 registers on
    # run 39's routed database) gets two delay gates ahead of it in the
    # first round, about 0.65 and 0.23 ns at the slow corner; each
    # crossing's bound is one core period. The later rounds' timing of
    # every mode adds a delay cell where these leave less than the margin.
    set crossing_insts {}
    if {$round == 0} {
        set crossing_delays 0
        foreach inst [$block getInsts] {
            if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
            if {[[$inst findITerm D] getNet] eq "NULL"} continue
            set own [clock_port [$inst findITerm CLK]]
            if {[lsearch -not -exact [fan_in_domains $inst 8] $own] < 0} continue
            lappend crossing_insts $inst
            cell_before_pin $inst D sg13g2_dlygate4sd3_1 crossing_delay$crossing_delays
            incr crossing_delays
            cell_before_pin $inst D sg13g2_dlygate4sd1_1 crossing_delay$crossing_delays
            incr crossing_delays
        }
        puts "delay cells ahead of crossing registers: $crossing_delays, two for each"
    }

    # Buffering by repair_timing on the routed database stops with RSZ-0074
    # (a net's global route reaches only one of its pins) and buffer
    # removal crashes in stitchTrees, so timing repair only sizes gates
    # and swaps pins. Its margin covers the change of the rerouted nets.
    repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffering -skip_buffer_removal -skip_gate_cloning

    foreach iterm [concat $hold_pins $mode_hold_pins] {
        if {[$iterm getInst] in $crossing_insts} continue
        cell_before_pin [$iterm getInst] [[$iterm getMTerm] getName] sg13g2_dlygate4sd1_1 hold_delay$hold_delays
        incr hold_delays
    }

    # A buffer ahead of an SRAM pin, or one that repair put on its net,
    # leaves the pin on a new net without a diode, so a diode goes in on
    # each such net. A pin whose diode the legalizer moved away gets no
    # second one, since new diodes at the crowded pin edges push others
    # out in turn and leave the SRAM inputs slow.
    puts "round $round: diodes on new nets of SRAM pins and their loads: [block_diodes Inf]"

    set_placement_padding -global -left 1 -right 1
    detailed_placement

    # Every net on a new, resized or moved cell, and every open one, loses
    # its wires and is routed again.
    set touched {}
    foreach name $opens {
        lappend touched [[db_pin $name] getNet]
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]
            && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $net in $touched} continue
            lappend touched $net
        }
    }
    foreach net $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "round $round: nets routed again: [llength $touched]"
    global_route -end_incremental -congestion_report_file $reports/eco${round}_congestion.rpt

    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $reports/eco${round}_drc.rpt -droute_end_iter 64 -verbose 1
    repair_routed_antennas $reports/eco${round}_antennas.txt $reports/eco${round}_drc.rpt 3
}
puts "buffers beside slow drivers: $drive_buffers, of them beside input pads: $pad_buffers"
puts "buffers ahead of SRAM inputs: $pin_buffers"
puts "delay cells ahead of hold misses: $hold_delays"
puts "delay cells ahead of early clk_core leaves: $clock_delays"

# ----------------------------------------------------------------------
# Gates and reports
# ----------------------------------------------------------------------

# Each tx_sym pad keeps its two delay cells, with at most a repair buffer
# or an inverter among them.
for {set bit 0} {$bit < 10} {incr bit} {
    set net [[[ring_pad tx_sym\[$bit\]] findITerm c2p] getNet]
    set delays 0
    for {set stage 0} {$stage < 4} {incr stage} {
        set inst [[$net getFirstOutput] getInst]
        set master [[$inst getMaster] getName]
        if {$master eq "sg13g2_dlygate4sd3_1"} {
            incr delays
        } elseif {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    if {$delays != 2} {
        error "tx_sym\[$bit\] is driven through $delays delay cells, not 2"
    }
}

check_placement -verbose
gate_macros
gate_supplies
gate_names
report_checks -path_delay max -sort_by_slack -group_path_count 20 -format end > $reports/eco_setup.txt
report_checks -path_delay min -sort_by_slack -group_path_count 20 -format end > $reports/eco_hold.txt
close_stage final $build/8_final.odb
