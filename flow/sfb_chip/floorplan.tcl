# ======================================================================
# floorplan.tcl    Die, pad ring, macros and rows of sfb_chip
# ======================================================================

source flow/sfb_chip/setup.tcl

foreach lef $lefs {
    read_lef $lef
}
read_verilog $build/1_synth.v
link_design $design
read_flow_constraints $constraints
read_wire_rc

# ----------------------------------------------------------------------
# Netlist clean-up
# ----------------------------------------------------------------------

# ABC's buffers go before placement, so repair buffers from real wire loads.
set_dont_use $dont_use
remove_buffers

# Yosys leaves a buffer between each output pad and its bus port bit, which
# the plain call keeps; the pad must drive the port itself.
set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
    foreach iterm [[$bterm getNet] getITerms] {
        if {[string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
            lappend port_buffers [[$iterm getInst] getName]
        }
    }
}
if {[llength $port_buffers]} {
    remove_buffers {*}$port_buffers
}
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]

# ----------------------------------------------------------------------
# Die and core
# ----------------------------------------------------------------------

# The core is square, sized for 52% of each part's routed design, in steps
# of 30.24 um, a whole number of sites (0.48 um) and rows (3.78 um). The
# grade's routed design filled 50.5% of 63 steps (run 53), about 52.1% of
# 62, so both parts take 62 steps (plan section 12.5).
set core_steps    62
set core_side     [expr {$core_steps * 30.24}]
set ring_offset   140.0
set pad_height    180.0
set core_origin   [expr {12 * 30.24}]
set die_side      [expr {2 * $core_origin + $core_side}]

initialize_floorplan \
    -die_area  [list 0 0 $die_side $die_side] \
    -core_area [list $core_origin $core_origin [expr {$core_origin + $core_side}] [expr {$core_origin + $core_side}]] \
    -site CoreSite

# Track pitches match the cells' pin grid rather than the LEF pitches.
make_tracks Metal1    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal2    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal3    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal4    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal5    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ----------------------------------------------------------------------
# Pad ring
# ----------------------------------------------------------------------

make_fake_io_site -name IOLibSite -width 1 -height $pad_height
make_fake_io_site -name IOLibCSite -width $pad_height -height $pad_height
make_io_sites \
    -horizontal_site IOLibSite \
    -vertical_site   IOLibSite \
    -corner_site     IOLibCSite \
    -offset          $ring_offset

# North and south run west to east, east and west run south to north.
# Lane pads start at the southeast corner, with the I/O supplies among the
# lane outputs, and the core supplies follow them.
set north {
    clk_core vdd_n0 vss_n0 rst_n spi_sck spi_cs_n spi_mosi spi_miso iovdd_n iovss_n
    spw3_din spw3_sin spw3_dout spw3_sout vdd_n1 vss_n1 test_mode scan_en scan_in[0] scan_out[0]
}
set east {
    tx_sym[0] tx_sym[1] tx_sym[2] iovdd_e tx_sym[3] tx_sym[4] tx_clk_fwd clk_tx tx_sym[5] tx_sym[6]
    iovss_e tx_sym[7] tx_sym[8] tx_sym[9] vdd_e vss_e scan_in[3] scan_out[3] scan_in[4] scan_out[4]
}
set south {
    scan_out[5] scan_in[5] iovss_s bist_fail bist_done iovdd_s bist_en vss_s vdd_s rx_sym[9]
    rx_sym[8] rx_sym[7] rx_sym[6] rx_sym[5] clk_rx rx_sym[4] rx_sym[3] rx_sym[2] rx_sym[1] rx_sym[0]
}
set west {
    spw0_din spw0_sin spw0_dout spw0_sout iovdd_w spw1_din spw1_sin spw1_dout spw1_sout vdd_w
    vss_w spw2_din spw2_sin spw2_dout spw2_sout iovss_w scan_in[1] scan_out[1] scan_in[2] scan_out[2]
}

set order_file [open $reports/pad_order.txt w]
place_ring_side IO_NORTH $north $order_file
place_ring_side IO_EAST  $east  $order_file
place_ring_side IO_SOUTH $south $order_file
place_ring_side IO_WEST  $west  $order_file
close $order_file

place_corners sg13g2_Corner

set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$io_fillers
}

# The ring's supply pins join the chip's supply nets before abutment.
# Otherwise connect_by_abutment makes nets of its own, named after the
# northwest corner, which the straps and the core grid then short to VDD
# and VSS.
add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
connect_by_abutment

set pads {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        lappend pads [$inst getName]
    }
}
place_bondpad -bond bondpad_70x70 $pads -offset {5.0 -70.0}
remove_io_rows

# place_bondpad gives each supply net a block terminal on its pads' bond
# pads. The supply nets are fed at the pads and take none, as the grid
# checks expect.
foreach net {VDD VSS IOVDD IOVSS} {
    foreach bterm [[[ord::get_db_block] findNet $net] getBTerms] {
        odb::dbBTerm_destroy $bterm
    }
}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# Frame buffers stand in two back-to-back pairs (R0 has its pins on the
# bottom edge, MX on the top), one row apart, since abutted members break
# the Metal2 and NWell spacing rules (M2.b, NW.b1) along the shared edge.
# Between facing pin edges the channel is 120 um, and 60 um where one pin
# edge faces logic.
set frame_buffer  RM_IHPSG13_2P_256x32_c2_bm_bist
set retry_buffer  RM_IHPSG13_1P_256x64_c2_bm_bist
set frame_width   702.83
set frame_height  136.97
set pair_gap      3.78
set pin_channel   60.0
set facing        120.0
set lane_band     60.48
set north_band    300.0
set west_band     150.0

# Lower edges of the four members of a stack, from the bottom one
proc stack_rows {bottom} {
    global frame_height pair_gap facing
    return [list \
        $bottom \
        [expr {$bottom + $frame_height + $pair_gap}] \
        [expr {$bottom + 2 * $frame_height + $pair_gap + $facing}] \
        [expr {$bottom + 3 * $frame_height + 2 * $pair_gap + $facing}]]
}

# Transmit buffers on the east side, below the north band of port and SPI logic
set tx_x   [expr {$core_side - $lane_band - $frame_width}]
set tx_y   [expr {$core_side - $north_band - $pin_channel - $facing - 4 * $frame_height - 2 * $pair_gap}]
foreach name {u_txbuf0 u_txbuf1 u_txbuf2 u_txbuf3} y [stack_rows $tx_y] orientation {R0 MX R0 MX} {
    place_sram $frame_buffer $name $tx_x $y $orientation
}

# Retry buffer under them, its pins toward the lane logic in the southeast.
# The channel above it holds u_txbuf0's capture registers and the descriptor
# and word buses of all four transmit buffers, which overflowed global
# routing at 60 um, so it is 100 um.
set retry_width   784.48
set retry_height  118.78
set retry_channel 100.0
place_sram $retry_buffer u_retrybuf [expr {$core_side - $lane_band - $retry_width}] \
    [expr {$tx_y - $retry_channel - $retry_height}] R0

# Receive buffers on the south side, east of the band of SpaceWire ports
set rx_x   $west_band
set rx_y   $pin_channel
foreach name {u_rxbuf0 u_rxbuf1 u_rxbuf2 u_rxbuf3} y [stack_rows $rx_y] orientation {R0 MX R0 MX} {
    place_sram $frame_buffer $name $rx_x $y $orientation
}

# Rows stop 5 um short of every macro.
cut_rows -halo_width_x 5.04 -halo_width_y 3.78

gate_macros
close_stage floorplan $build/2_floorplan.odb
