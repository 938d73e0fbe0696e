# ======================================================================
# pdn.tcl    Core ring, straps and macro grids of sfb_chip
# ======================================================================

source flow/sfb_chip/setup.tcl
open_stage $build/2_1_scan_cells.odb

# ----------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------

add_global_connection -net VDD   -pin_pattern {^VDD$}       -power
add_global_connection -net VDD   -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VDD   -pin_pattern {^vdd$}       -power
add_global_connection -net VSS   -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS   -pin_pattern {^VSS!$}      -ground
add_global_connection -net VSS   -pin_pattern {^vss$}       -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$}     -power
add_global_connection -net IOVSS -pin_pattern {^iovss$}     -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

# VSS forms the inner ring and VDD the outer one, in the gap between the
# core and the pads. The rings are wider than 5 um and run side by side for
# the core's whole side, so the TopMetal2 rings above and below the core
# keep the kit's wide-line spacing of TopMetal2 (TM2.bR, 5.0 um beside a
# line wider than 5.0 um over a run of more than 50 um).
set ring_offset   4.0
set ring_width    10.0
set ring_spacing  5.0
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_offset -starts_with GROUND
# The rails stop short of the ring. Joined to it, the rails beside a pad's
# feed point carried part of that pad's current and passed the Metal1
# current density limit, so cells draw only through the strap stacks.
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
set strap_width   3.2
set strap_pitch   60.48
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset 15.12 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset 15.12 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------

# The SRAMs take supply on upright Metal4 pins only, so Metal5 straps cross
# them and climb to the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $srams -grid_over_pg_pins -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 10.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------
# Straps on the feed points
# ----------------------------------------------------------------------

# Where a pad's feed lands beside a core strap, that strap's stack draws
# the Metal1 rails around it from most of a strap pitch, so a feed off its
# net's straps gets a strap of its own. The feeds are found by drawing the
# pad straps once on this grid, then the grid is built again with the
# extra straps.
set feeds [join_supply_pads $ring_offset $ring_width $ring_spacing]
set extra_straps [feed_straps $feeds $strap_width $strap_pitch]
foreach net {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        odb::dbSWire_destroy $swire
    }
}
foreach strap $extra_straps {
    lassign $strap net layer offset
    add_pdn_stripe -grid core -layer $layer -width $strap_width -pitch $strap_pitch -offset $offset \
        -number_of_straps 1 -nets $net -extend_to_core_ring
}
pdngen

# pdngen drops a strap that it cannot fit without a warning, so each one
# is looked up in the database.
foreach strap $extra_straps {
    lassign $strap net layer offset
    if {![strap_built $net $layer $offset]} {
        error "pdngen left out the $net strap on $layer at offset $offset"
    }
    puts [format "feed strap %-4s %-10s offset %9.2f" $net $layer $offset]
}

# ----------------------------------------------------------------------
# Supply pads
# ----------------------------------------------------------------------

# The pads' supply pins lie inside the cells, out of pdngen's reach, so the
# straps are drawn here and a second pass adds their vias.
set trial_feeds $feeds
set feeds [join_supply_pads $ring_offset $ring_width $ring_spacing]
if {[lsort $feeds] ne [lsort $trial_feeds]} {
    error "the extra straps moved the pads' feed points"
}
set sources [open $reports/power_sources.txt w]
foreach feed [lsort -index 0 $feeds] {
    lassign $feed net layer x y
    puts $sources [format "%-4s %-10s %9.2f %9.2f" $net $layer $x $y]
}
close $sources

# An existing grid also takes the pins of every fixed instance, and would
# stack its own via arrays on the vias inside the pads and bond pads. The
# ring's cells are held as placed for this pass alone.
set ring_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isPad] || [[$inst getMaster] isCover]} {
        lappend ring_cells $inst [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
    }
}
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name pad_straps -existing
add_pdn_connect -grid pad_straps -layers {TopMetal1 TopMetal2}
pdngen
foreach {inst status} $ring_cells {
    $inst setPlacementStatus $status
}

foreach joint [fill_pad_joints] {
    lassign $joint pad before after
    puts [format "pad joint %-14s TopVia2 cuts %4d, were %4d" $pad $after $before]
}

gate_supplies 0
close_stage pdn $build/3_pdn.odb
