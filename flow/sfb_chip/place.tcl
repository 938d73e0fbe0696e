# ======================================================================
# place.tcl    Global placement of sfb_chip
# ======================================================================

source flow/sfb_chip/setup.tcl
open_stage $build/3_pdn.odb
set_dont_use $dont_use

# ----------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------

# Ports are not buffered: every port already ends on a pad cell.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1
estimate_parasitics -placement

# Buffers added by timing-driven placement join the supply nets here.
global_connect

# ----------------------------------------------------------------------
# Shared tie cells
# ----------------------------------------------------------------------

# The floorplan gives every tied pin a tie cell of its own, about 3,900
# cells and 0.7% of the core, most of them on the SRAMs' BIST and spare
# pins. Ties of one kind placed within one 30 um tile now share a cell,
# up to the Liberty fanout limit of 8. A pad's tie is kept, since the scan
# chains stage looks for it.
set block [ord::get_db_block]
set tile  [expr {30 * [$block getDbUnitsPerMicron]}]
set ties  0
array unset tie_groups
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    incr ties
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set loads [lmap iterm [$net getITerms] {expr {$iterm eq $output ? [continue] : $iterm}}]
    if {[llength $loads] != 1} continue
    if {[string match PAD* [[[[lindex $loads 0] getInst] getMaster] getType]]} continue
    lassign [$inst getLocation] x y
    lappend tie_groups([[$inst getMaster] getName],[expr {$x / $tile}],[expr {$y / $tile}]) \
        [list $inst $net [lindex $loads 0]]
}

set shared 0
foreach key [array names tie_groups] {
    set count 0
    foreach entry $tie_groups($key) {
        lassign $entry inst net load
        if {$count % 8 == 0} {
            set kept_net $net
        } else {
            $load disconnect
            $load connect $kept_net
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr shared
        }
        incr count
    }
}
puts "tie cells: $ties, [expr {$ties - $shared}] after sharing"

# ----------------------------------------------------------------------
# Gates and reports
# ----------------------------------------------------------------------

gate_constrained $reports/place_unconstrained.txt
gate_macros
gate_supplies 0

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/place_hold.txt
close_stage place $build/4_gplace.odb
