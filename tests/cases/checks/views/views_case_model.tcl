# ======================================================================
# views_case_model.tcl    Timing model of views_case at one corner
# ======================================================================

# Written as views.tcl writes the chip's model: one corner loaded and the
# corner's capacitance scale in the SPEF unit. MODEL names the Liberty
# file, and the corner's SPEF is written beside it.
source flow/sfb_chip/setup.tcl
set corner $::env(VIEW_CORNER)
set case   tests/cases/checks/views
set sdc    [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$case/views_case.sdc"}]
set model  $::env(MODEL)
set spef   [file rootname $model].spef
file mkdir [file dirname $model]

foreach lef $lefs {
    read_lef $lef
}
read_verilog $case/views_case.v
link_design views_case

write_corner_spef $case/views_case.spef $corner $spef
read_spef $spef
set ::clock_tree_built 1
read_constraints $sdc
write_timing_model -library_name views_case_$corner -cell_name views_case $model
