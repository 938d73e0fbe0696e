# ======================================================================
# sdc.tcl    Hand-off constraints of one mode
# ======================================================================

source flow/sfb_chip/setup.tcl
set mode  $::env(VIEW_MODE)
set views $build/handoff
file mkdir $views

read_db $build/8_final.odb
set ::clock_tree_built 1
read_constraints constraints/sfb_chip_$mode.sdc

# The writer resolves the core period, the shared files and the propagated
# clocks, so the file reads without a checkout or CORE_PERIOD_NS. Its own
# banner carries no date, and the first line names this script.
set written $views/sfb_chip_$mode.written.sdc
write_sdc -no_timestamp $written
set file [open $written]
set text [read $file]
close $file
file delete $written

set file [open $views/sfb_chip_$mode.sdc w]
puts $file "# Written by flow/sfb_chip/sdc.tcl from 8_final.odb, $mode mode"
puts -nonewline $file $text
close $file
