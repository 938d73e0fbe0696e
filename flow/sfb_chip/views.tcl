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

# The forwarded clock's generated clock is deleted before the model is
# written, and the integrator declares it on the model.
source flow/sfb_chip/forwarded_model.tcl
set model $views/sfb_chip_$corner.lib
write_forwarded_model tx_clk_fwd sfb_chip_$corner sfb_chip $model

# ----------------------------------------------------------------------
# Abstract and netlist, once
# ----------------------------------------------------------------------

if {$corner eq "slow"} {
    write_abstract_lef $views/sfb_chip.lef
    write_verilog $views/sfb_chip.v
}
