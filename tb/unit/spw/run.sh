#!/bin/bash
# ============================================================================
# run.sh : build and run the SpaceWire unit tests
# ============================================================================
set -u
cd "$(dirname "$0")"
ROOT=../../..
RTL=${RTL_DIR:-$ROOT/rtl}
BUILD=${BUILD_DIR:-$ROOT/build/unit_spw}
THREADS=${THREADS:-2}
mkdir -p "$BUILD"

CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
GATE_RTL="$RTL/icg.sv $RTL/datapath_gate.sv $CELLS/sg13g2_udp.v $CELLS/sg13g2_stdcell.v"
PORT_RTL="$GATE_RTL $RTL/sfb_pkg.sv $RTL/sync.sv $RTL/stage_fifo.sv $RTL/spw_rx.sv \
$RTL/spw_tx.sv $RTL/spw_link.sv $RTL/spw_pack.sv $RTL/spw_unpack.sv $RTL/spw_port.sv"
SWITCH_RTL="$GATE_RTL $RTL/sfb_pkg.sv $RTL/route_table.sv $RTL/vc_arbiter.sv $RTL/spw_switch.sv"
VERILATOR="verilator --binary --timing --assert --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -j $THREADS"

status=0

build() {
    local name=$1 top=$2 sources=$3 params=$4
    if ! $VERILATOR $params $sources --top-module "$top" -Mdir "$BUILD/$name" -o "$name" > "$BUILD/$name.build.log" 2>&1; then
        echo "FAIL build of $name, see $BUILD/$name.build.log"
        status=1
        return 1
    fi
}

# expect NAME VERDICT ARGS: VERDICT is PASS or FAIL
expect() {
    local name=$1 verdict=$2
    shift 2
    local log="$BUILD/$name.$verdict.$(echo "$*" | tr -c 'a-z0-9' '_').log"
    "$BUILD/$name/$name" "$@" > "$log" 2>&1
    if grep -q "^PASS" "$log" && ! grep -qE "FAIL|%Error" "$log"; then
        got=PASS
    else
        got=FAIL
    fi
    if [ "$got" = "$verdict" ]; then
        echo "ok    $name $* gives $got"
    else
        echo "WRONG $name $* gives $got, expected $verdict, see $log"
        status=1
    fi
}

# Port at three depths, then two runs on bad input that must fail
for depth in 8 12 16; do
    if build port_d$depth tb_spw_port "$PORT_RTL spw_unit_pkg.sv spw_far_end.sv tb_spw_port.sv" "-GSTAGE_DEPTH=$depth"; then
        expect port_d$depth PASS
    fi
done
if [ -x "$BUILD/port_d8/port_d8" ]; then
    expect port_d8 FAIL +corrupt
    expect port_d8 FAIL +starve
fi

if build switch tb_spw_switch "$SWITCH_RTL spw_unit_pkg.sv tb_spw_switch.sv" ""; then
    expect switch PASS
    expect switch FAIL +corrupt
fi

exit $status
