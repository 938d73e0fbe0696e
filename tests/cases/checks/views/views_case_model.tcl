# ======================================================================
# views_case_model.tcl    Timing model of views_case at one corner
# ======================================================================

# Written as views.tcl writes the chip's model: one corner loaded and the
# corner's capacitance scale in the SPEF unit. MODEL names the Liberty
# file, and the corner's SPEF is written beside it.
source flow/sfb_chip/setup.tcl
set corner $::env(VIEW_CORNER)
set case   tests/cases/checks/views
set top    [expr {[info exists ::env(TOP)] ? $::env(TOP) : "views_case"}]
set sdc    [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$case/$top.sdc"}]
set model  $::env(MODEL)
set spef   [file rootname $model].spef
file mkdir [file dirname $model]

foreach lef $lefs {
    read_lef $lef
}
read_verilog $case/$top.v
link_design $top

write_corner_spef $case/$top.spef $corner $spef
read_spef $spef
set ::clock_tree_built 1
read_constraints $sdc

# A forwarded clock is written as the chip's view session writes it,
# unless KEEP_GENERATED asks for the writer's own model.
source flow/sfb_chip/forwarded_model.tcl
set forwarded {}
foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
        lappend forwarded [get_name $clock]
    }
}
if {[llength $forwarded] == 1 && ![info exists ::env(KEEP_GENERATED)]} {
    write_forwarded_model $forwarded ${top}_$corner $top $model
} else {
    write_timing_model -library_name ${top}_$corner -cell_name $top $model
}
