# ======================================================================
# synth.tcl    Yosys synthesis of a design.json top
# ======================================================================

yosys -import
package require json

set build     $::env(BUILD)
set reports   $build/reports
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set cells     $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
file mkdir $reports

set json   [open $::env(DESIGN_JSON)]
set design [json::json2dict [read $json]]
close $json
set top    [dict get $design top]

# ----------------------------------------------------------------------
# Kit cells and macros as black boxes
# ----------------------------------------------------------------------

read_liberty -lib $cells
read_liberty -lib $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty -lib $sram_dir/lib/${sram}_slow_1p08V_125C.lib
}

# ----------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------

set slang_args {}
foreach folder [expr {[dict exists $design inc] && [dict get $design inc] ne "null" ? [dict get $design inc] : {}}] {
    lappend slang_args -I $folder
}
if {[dict exists $design defines] && [dict get $design defines] ne "null"} {
    dict for {name value} [dict get $design defines] {
        lappend slang_args -D $name=$value
    }
}
read_slang --top $top {*}$slang_args {*}[dict get $design files]
hierarchy -check -top $top

# Scan input pads drive nothing until the flow stitches the chains, so
# every pad is kept here.
setattr -set keep 1 t:sg13g2_IOPad*

# ----------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------

synth -top $top -flatten -noabc
chformal -remove
delete t:\$print

# Registers take the names of the signals they drive, for equivalence.
splitnets
yosys rename -wire t:\$_*DFF*
opt -purge

# ----------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------

# Pads, clock gates and spare flop drives stay out of the mapped cell set:
# ABC would use an input pad as a buffer, and gates come from the icg wrapper.
set dont_use {}
foreach cell {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_antennanp} {
    lappend dont_use -dont_use $cell
}

dfflibmap -liberty $cells {*}$dont_use
opt

# The area script maps against a delay target of the core period less
# 0.5 ns; the slow path of the plain delay script missed the period. Its
# buffers are removed at the floorplan.
set core_period_ns {}
foreach clock [dict get $design clocks] {
    if {[dict get $clock port] eq "clk_core"} {
        set core_period_ns [dict get $clock period_ns]
    }
}
if {$core_period_ns eq ""} {
    error "$::env(DESIGN_JSON) gives no clk_core period"
}
set abc_target_ps [expr {round(1000.0 * $core_period_ns) - 500}]
set abc_script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
abc -liberty $cells {*}$dont_use -D $abc_target_ps -script $abc_script
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# ----------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------

tee -o $reports/synth_check.txt check -mapped
tee -o $reports/synth_stat.txt stat -liberty $cells
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
