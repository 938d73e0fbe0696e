# ======================================================================
# views_case_sdc.tcl    Database and hand-off SDC of views_case
# ======================================================================

# The database holds the linked netlist alone, and the SDC is written from
# it as sdc.tcl writes the chip's, into BUILD.
source flow/sfb_chip/setup.tcl
set case tests/cases/checks/views

foreach lef $lefs {
    read_lef $lef
}
read_verilog $case/views_case.v
link_design views_case
write_db $build/views_case.odb

set ::clock_tree_built 1
read_constraints $case/views_case.sdc
write_sdc -no_timestamp $build/views_case_func.sdc
