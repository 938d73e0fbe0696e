# ======================================================================
# views.tcl    Hand-off views of one corner
# ======================================================================

source flow/sfb_chip/setup.tcl
set corner $::env(VIEW_CORNER)
set views  $build/handoff
file mkdir $views

set ::clock_tree_built 1
open_stage $build/8_final.odb

# ----------------------------------------------------------------------
# Parasitics and timing model
# ----------------------------------------------------------------------

# The corner's SPEF carries sign-off's capacitance scale, and the timing
# model is written from it.
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $views/sfb_chip_$corner.nominal.spef
write_corner_spef $views/sfb_chip_$corner.nominal.spef $corner $views/sfb_chip_$corner.spef
file delete $views/sfb_chip_$corner.nominal.spef
read_spef $views/sfb_chip_$corner.spef

# The model writer relates a clocked output to the clock defined on it, so
# the generated clock would time tx_clk_fwd from itself. It is deleted to
# let clk_tx reach the pin, and the integrator declares it on the model.
delete_generated_clock [get_clocks tx_clk_fwd]
set model $views/sfb_chip_$corner.lib
write_timing_model -library_name sfb_chip_$corner -cell_name sfb_chip $model

# The writer also fills the opposite transition of both tx_clk_fwd arcs,
# which no path reaches, and a reader then launches a tx_clk_fwd rise from
# a clk_tx fall and times tx_sym against it. Those four tables are removed.
set opposite {
    rising_edge   {cell_fall fall_transition}
    falling_edge  {cell_rise rise_transition}
}
set file [open $model]
set lines [split [read $file] \n]
close $file
set kept {}
set pin ""
set type ""
set removed 0
set skipping 0
foreach line $lines {
    if {$skipping} {
        set skipping [expr {[string trim $line] ne "\}"}]
        continue
    }
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    regexp {^\s*timing_type : (\w+);} $line -> type
    if {$pin eq "tx_clk_fwd" && [dict exists $opposite $type]
            && [regexp {^\s*(\w+)\(\w+\)\s*\{$} $line -> table] && $table in [dict get $opposite $type]} {
        set skipping 1
        incr removed
        continue
    }
    lappend kept $line
}
if {$removed != 4} {
    error "$model has $removed opposite tables on tx_clk_fwd, not 4"
}
set file [open $model w]
puts -nonewline $file [join $kept \n]
close $file

# ----------------------------------------------------------------------
# Abstract and netlist, once
# ----------------------------------------------------------------------

if {$corner eq "slow"} {
    write_abstract_lef $views/sfb_chip.lef
    write_verilog $views/sfb_chip.v
    foreach mode {func bist shift} {
        file copy -force constraints/sfb_chip_$mode.sdc $views/sfb_chip_$mode.sdc
    }
}
