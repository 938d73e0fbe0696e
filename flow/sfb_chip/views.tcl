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

# The kit ships one set of nominal extraction rules. As in sign-off, the
# slow corner takes 1.12 times their capacitance and the fast one 0.88,
# through the SPEF's capacitance unit, and the timing model is written
# from the scaled file.
set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $views/sfb_chip_$corner.nominal.spef
set file [open $views/sfb_chip_$corner.nominal.spef]
set text [read $file]
close $file
if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text] != 1} {
    error "the extracted SPEF has no capacitance unit of 1 PF"
}
set file [open $views/sfb_chip_$corner.spef w]
puts -nonewline $file $text
close $file
file delete $views/sfb_chip_$corner.nominal.spef
read_spef $views/sfb_chip_$corner.spef
write_timing_model -library_name sfb_chip_$corner -cell_name sfb_chip $views/sfb_chip_$corner.lib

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
