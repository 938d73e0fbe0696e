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

echo
if [ $missed -gt 0 ]; then
    echo "FAIL $missed of $((passed + missed)) bad cases were not caught"
    exit 1
fi
echo "PASS all $passed bad cases were caught"
