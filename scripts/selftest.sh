#!/usr/bin/env bash
# ======================================================================
# selftest.sh    Each own check fails on its bad case
# ======================================================================

set -uo pipefail

cases=tests/cases/checks
work=${BUILD:-build/sfb_chip}/selftest
openroad="openroad -no_init -no_splash -exit"
mkdir -p "$work"
passed=0
missed=0

# A case is met when the check exits non-zero and prints the expected line.
expect_failure() {
    local name=$1 expected=$2
    shift 2
    local log=$work/$name.log
    if "$@" > "$log" 2>&1; then
        echo "MISSED $name: the check passed"
        missed=$((missed + 1))
    elif ! grep -q -- "$expected" "$log"; then
        echo "MISSED $name: no line with '$expected', see $log"
        missed=$((missed + 1))
    else
        echo "failed as expected  $name: $(grep -m1 -- "$expected" "$log")"
        passed=$((passed + 1))
    fi
}

# A good case is met when the check passes and prints the expected line.
expect_success() {
    local name=$1 expected=$2
    shift 2
    local log=$work/$name.log
    if ! "$@" > "$log" 2>&1; then
        echo "MISSED $name: the check failed on a good case, see $log"
        missed=$((missed + 1))
    elif ! grep -q -- "$expected" "$log"; then
        echo "MISSED $name: no line with '$expected', see $log"
        missed=$((missed + 1))
    else
        echo "passed as expected  $name: $(grep -m1 -- "$expected" "$log")"
        passed=$((passed + 1))
    fi
}

# ----------------------------------------------------------------------
# Reset and scan simulations
# ----------------------------------------------------------------------

expect_failure xprop_unreset_output "FAIL xprop_hold has unknown outputs" \
    env DESIGN_JSON=$cases/xprop/hold.json BUILD="$work" scripts/xprop_sim.sh
expect_failure xprop_missing_module "unknown module 'absent_unit'" \
    env DESIGN_JSON=$cases/xprop/missing.json BUILD="$work" scripts/xprop_sim.sh
expect_failure scan_enable_stuck "SCAN FAIL chain 3" \
    env DESIGN_JSON=$cases/scan/scan_case.json BUILD="$work" \
    scripts/scan_shift.sh $cases/scan/scan_enable_stuck.v
expect_failure scan_no_netlist "FAIL give the scan netlist" \
    env BUILD="$work" scripts/scan_shift.sh
expect_failure bist_no_netlist "FAIL cannot read $work/absent.v" \
    env BUILD="$work" scripts/bist_gatesim.sh $work/absent.v
expect_failure bist_bad_bit "FAIL --bit x is no bit number" \
    env BUILD="$work" scripts/bist_gatesim.sh $cases/scan/scan_enable_stuck.v --fault u_rxbuf2 --bit x

# ----------------------------------------------------------------------
# Supply current
# ----------------------------------------------------------------------

expect_failure power_em_short_row "VDD.current.csv:4 cannot be parsed" \
    python3 scripts/power_em.py $cases/power_em $cases/power_em/bist
expect_failure power_em_one_load "FAIL give the sign-off run of each peak load" \
    python3 scripts/power_em.py $cases/power_em

# The BIST run reads the ECO's start beside 8_final.odb. A traffic run on
# another 8_final.odb must stop power_em, and one on the same must pass the
# test and stop later, at its solver log, which the case leaves out.
layout=$cases/power_em_layout
expect_failure power_em_other_database "FAIL the runs share no single database" \
    python3 scripts/power_em.py $layout/other $layout/bist
expect_failure power_em_same_database "FAIL cannot read $layout/same/ir/VDD.log" \
    python3 scripts/power_em.py $layout/same $layout/bist

# ----------------------------------------------------------------------
# Core period
# ----------------------------------------------------------------------

expect_success core_period_configurations "CORE PERIOD PASS" \
    python3 scripts/check_core_period.py
expect_failure core_period_stale "core_period_ns is 7.5 ns, but clk_core in $cases/core_period/grade.json is 6.666 ns" \
    python3 scripts/check_core_period.py $cases/core_period/stale_period.toml
expect_failure core_period_missing "sets no core_period_ns under \[vars\]" \
    python3 scripts/check_core_period.py $cases/core_period/no_period.toml
expect_failure core_period_unparsed "grade.json cannot be parsed" \
    python3 scripts/check_core_period.py $cases/core_period/grade.json

# ----------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------

ODB="$work/sparse.odb" $openroad $cases/sparse/sparse_db.tcl > "$work/sparse_db.log" 2>&1 \
    < /dev/null || { echo "cannot build the sparse database, see $work/sparse_db.log"; exit 1; }
expect_failure utilization_sparse "FAIL utilization" \
    env ODB="$work/sparse.odb" $openroad scripts/utilization.tcl
expect_failure clock_tree_no_spef "FAIL cannot read" \
    env ODB="$work/sparse.odb" SPEF="$work/absent.spef" $openroad scripts/clock_tree.tcl
expect_failure clock_tree_no_pad "FAIL no pad drives clk" \
    env ODB="$work/sparse.odb" SPEF=$cases/sparse/sparse.spef SDC=$cases/sparse/sparse.sdc \
    CLOCK=clk CORNER=typ $openroad scripts/clock_tree.tcl
expect_failure clock_tree_bad_corner "FAIL CORNER is worst" \
    env ODB="$work/sparse.odb" SPEF=$cases/sparse/sparse.spef SDC=$cases/sparse/sparse.sdc \
    CLOCK=clk CORNER=worst $openroad scripts/clock_tree.tcl
expect_failure clock_tree_spef_corner "the fast corner's is 0.88 pF" \
    env ODB="$work/sparse.odb" SPEF=$cases/sparse/sparse.spef SDC=$cases/sparse/sparse.sdc \
    CLOCK=clk CORNER=fast $openroad scripts/clock_tree.tcl

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

python=${PYTHON_EXE:-python3}
views=$cases/views
"$python" $views/views_case_gds.py "$work/views_case.gds" > "$work/views_case_gds.log" 2>&1 \
    || { echo "cannot stream the views case, see $work/views_case_gds.log"; exit 1; }
for corner in typ fast; do
    env BUILD="$work" VIEW_CORNER=$corner MODEL="$work/views/views_case_$corner.lib" \
        $openroad $views/views_case_model.tcl > "$work/views_case_$corner.log" 2>&1 < /dev/null \
        || { echo "cannot write the views case model, see $work/views_case_$corner.log"; exit 1; }
done

expect_success lef_good "LEF PASS 7 signal pins" \
    "$python" scripts/check_views_lef.py $views/views_case.lef "$work/views_case.gds" $views/views_case.v
sed 's/RECT  420 70 490 140 ;/RECT  510 70 580 140 ;/' $views/views_case.lef > "$work/views_moved.lef"
expect_failure lef_pin_moved "at (510.0, 70.0, 580.0, 140.0) holds no GDS label" \
    "$python" scripts/check_views_lef.py "$work/views_moved.lef" "$work/views_case.gds" $views/views_case.v
sed '/^  PIN flag$/,/^  END flag$/d' $views/views_case.lef > "$work/views_no_flag.lef"
expect_failure lef_pin_missing "FAIL netlist port flag has no LEF signal pin" \
    "$python" scripts/check_views_lef.py "$work/views_no_flag.lef" "$work/views_case.gds" $views/views_case.v
sed 's/SIZE 900 BY 400 ;/SIZE 900 BY 500 ;/' $views/views_case.lef > "$work/views_size.lef"
expect_failure lef_size "FAIL the GDS die area is" \
    "$python" scripts/check_views_lef.py "$work/views_size.lef" "$work/views_case.gds" $views/views_case.v
expect_failure lef_no_gds "FAIL cannot read $work/absent.gds" \
    "$python" scripts/check_views_lef.py $views/views_case.lef "$work/absent.gds" $views/views_case.v

# The setup arc of data[1] is cut out of the typical model.
"$python" - "$work/views/views_case_typ.lib" "$work/views/no_setup_arc.lib" <<'CUT'
import sys
text = open(sys.argv[1]).read()
pin = text.index('pin("data[1]")')
arc = text.index("timing_type : setup_rising;", pin)
start = text.rindex("\n", 0, text.rindex("timing() {", pin, arc)) + 1
end = text.index("\n      }\n", arc) + len("\n      }\n")
open(sys.argv[2], "w").write(text[:start] + text[end:])
CUT
cp "$work/views/views_case_typ.lib" "$work/views/copy_of_typ.lib"

check_model() {
    env BUILD="$work" TOP=views_case NETLIST=$views/views_case.v SDC=$views/views_case.sdc CORNER=typ \
        LIBERTY="$work/views/views_case_typ.lib" SPEF="$work/views/views_case_typ.spef" \
        OTHER_LIBERTIES="$work/views/views_case_fast.lib" "$@" $openroad scripts/check_views_lib.tcl < /dev/null
}
expect_success lib_good "LIBERTY PASS typ" check_model
expect_failure lib_arc_missing "has no setup_rising arc from clk in the model" \
    check_model LIBERTY="$work/views/no_setup_arc.lib"
expect_failure lib_corner_copy "has the same clock-to-output from clk as in" \
    check_model OTHER_LIBERTIES="$work/views/copy_of_typ.lib"
expect_failure lib_wrong_corner "the typ corner is at 1.20 V and 25 C" \
    check_model LIBERTY="$work/views/views_case_fast.lib"
expect_failure lib_spef_corner "the typ corner's is 1 pF" \
    check_model SPEF="$work/views/views_case_fast.spef"

# A forwarded clock: the model written as the chip's views are passes, and
# the writer's own model, whose arcs start at the forwarded clock, fails.
for corner in typ fast; do
    env BUILD="$work" VIEW_CORNER=$corner TOP=forwarded_case MODEL="$work/views/forwarded_case_$corner.lib" \
        $openroad $views/views_case_model.tcl > "$work/forwarded_case_$corner.log" 2>&1 < /dev/null \
        || { echo "cannot write the forwarded case model, see $work/forwarded_case_$corner.log"; exit 1; }
done
env BUILD="$work" VIEW_CORNER=typ TOP=forwarded_case KEEP_GENERATED=1 MODEL="$work/views/kept/forwarded_case_typ.lib" \
    $openroad $views/views_case_model.tcl > "$work/forwarded_case_kept.log" 2>&1 < /dev/null \
    || { echo "cannot write the forwarded case model, see $work/forwarded_case_kept.log"; exit 1; }

check_forwarded() {
    env BUILD="$work" TOP=forwarded_case NETLIST=$views/forwarded_case.v SDC=$views/forwarded_case.sdc CORNER=typ \
        LIBERTY="$work/views/forwarded_case_typ.lib" SPEF="$work/views/forwarded_case_typ.spef" \
        OTHER_LIBERTIES="$work/views/forwarded_case_fast.lib" "$@" $openroad scripts/check_views_lib.tcl < /dev/null
}
expect_success lib_forwarded_good "LIBERTY PASS typ: 4 pins" check_forwarded
expect_failure lib_forwarded_arc_missing "FAIL clk_fwd has no rising_edge arc from clk in the model" \
    check_forwarded LIBERTY="$work/views/kept/forwarded_case_typ.lib"

# The case's hand-off SDC, written from its database as the chip's is,
# passes against its source. A changed period, a flipped case value, a
# file that sources the source and one that reads CORE_PERIOD_NS all fail.
env BUILD="$work" VIEW_CORNER=typ $openroad $views/views_case_sdc.tcl > "$work/views_case_sdc.log" 2>&1 < /dev/null \
    || { echo "cannot write the views case SDC, see $work/views_case_sdc.log"; exit 1; }
sed 's/-period 10.0000/-period 12.0000/' "$work/views_case_func.sdc" > "$work/sdc_period.sdc"
sed 's/^set_case_analysis 0 \[get_ports {mode}\]$/set_case_analysis 1 [get_ports {mode}]/' \
    "$work/views_case_func.sdc" > "$work/sdc_case.sdc"
echo "source $views/views_case.sdc" > "$work/sdc_sourcing.sdc"
sed 's/-period 10.0 /-period $::env(CORE_PERIOD_NS) /' $views/views_case.sdc > "$work/sdc_environment.sdc"

check_sdc() {
    env BUILD="$work" TOP=views_case MODE=func CORNER=typ ODB="$work/views_case.odb" \
        SPEF="$work/views/views_case_typ.spef" SOURCE=$views/views_case.sdc THREADS=1 "$@" \
        $openroad scripts/check_views_sdc.tcl < /dev/null
}
expect_success sdc_good "SDC PASS func typ: 8 endpoints" check_sdc SDC="$work/views_case_func.sdc"
expect_failure sdc_period "FAIL u_launch/D setup 9.2622 and hold 0.3129 ns, 11.2622" \
    check_sdc SDC="$work/sdc_period.sdc"
expect_failure sdc_case_value "FAIL case value of mode is 0 with the source and 1 with the hand-off SDC" \
    check_sdc SDC="$work/sdc_case.sdc"
expect_failure sdc_sourcing "does not read on its own" check_sdc SDC="$work/sdc_sourcing.sdc"
expect_failure sdc_environment "no such variable" \
    check_sdc SDC="$work/sdc_environment.sdc" CORE_PERIOD_NS=10.0
expect_failure sdc_no_file "FAIL cannot read $work/absent.sdc" check_sdc SDC="$work/absent.sdc"
expect_failure sdc_spef_corner "the typ corner's is 1 pF" \
    check_sdc SDC="$work/views_case_func.sdc" SPEF="$work/views/views_case_fast.spef"

# ----------------------------------------------------------------------
# Metal-only ECO
# ----------------------------------------------------------------------

metal_only=$cases/metal_only
for variant in none metal flat bare poly placement fill text top; do
    "$python" $metal_only/base_case_gds.py "$work/base_$variant.gds" $variant > "$work/base_case_gds.log" 2>&1 \
        || { echo "cannot stream the base layers case, see $work/base_case_gds.log"; exit 1; }
done
echo "not a stream" > "$work/garbage.gds"

check_base() {
    "$python" scripts/check_base_layers.py "$work/base_none.gds" "$@"
}
expect_success base_metal_changed "BASE LAYERS PASS 6 layers" check_base "$work/base_metal.gds"
expect_success base_flattened "BASE LAYERS PASS 6 layers" check_base "$work/base_flat.gds"
expect_failure base_poly_moved "FAIL 5/0 GatPoly.drawing differs over 0.3960 um2" check_base "$work/base_poly.gds"
expect_failure base_cell_moved "FAIL 1/0 Activ.drawing differs over 1.7280 um2" check_base "$work/base_placement.gds"
expect_failure base_fill_added "FAIL 1/22 Activ.filler differs over 1.0000 um2" check_base "$work/base_fill.gds"
expect_failure base_text_changed "FAIL 63/0 TEXT.drawing has 2 texts without a match" check_base "$work/base_text.gds"
expect_failure base_top_renamed "FAIL the top cell is base_case_top" check_base "$work/base_top.gds"
expect_failure base_no_gds "FAIL cannot read $work/absent.gds" check_base "$work/absent.gds"
expect_failure base_bad_gds "FAIL cannot read $work/garbage.gds" check_base "$work/garbage.gds"
expect_failure base_no_layer "FAIL neither file holds a layer below the metal stack" \
    "$python" scripts/check_base_layers.py "$work/base_bare.gds" "$work/base_bare.gds"
expect_failure base_no_map "FAIL cannot read the kit's layer map" \
    env PDK_ROOT="$work/absent" "$python" scripts/check_base_layers.py "$work/base_none.gds" "$work/base_none.gds"

# The ECO's configuration adds its frozen metal layers, whose fill only the
# GDS holds.
frozen_config=signoff/sfb_chip_trunk_eco.toml
printf '[frozen]\nlayers = ["TopMetal1", "Metal9"]\n' > "$work/frozen_unknown.toml"
printf '[files]\ngds = "8_final.gds"\n' > "$work/frozen_none.toml"
check_frozen() {
    "$python" scripts/check_base_layers.py --config "$@"
}
expect_success base_frozen_same "BASE LAYERS PASS 6 layers below the metal stack and 1 of the frozen" \
    check_frozen $frozen_config "$work/base_metal.gds" "$work/base_metal.gds"
expect_failure base_frozen_fill "FAIL 126/22 TopMetal1.filler differs over 10.0000 um2" \
    check_frozen $frozen_config "$work/base_none.gds" "$work/base_metal.gds"
expect_failure base_frozen_unknown "freezes Metal9, not a layer of the metal stack" \
    check_frozen "$work/frozen_unknown.toml" "$work/base_none.gds" "$work/base_none.gds"
expect_failure base_frozen_none "names no \[frozen\] layers" \
    check_frozen "$work/frozen_none.toml" "$work/base_none.gds" "$work/base_none.gds"
expect_failure base_frozen_no_config "FAIL cannot read $work/absent.toml" \
    check_frozen "$work/absent.toml" "$work/base_none.gds" "$work/base_none.gds"

echo
if [ $missed -gt 0 ]; then
    echo "FAIL $missed of $((passed + missed)) cases were not met"
    exit 1
fi
echo "PASS all $passed cases were met"
