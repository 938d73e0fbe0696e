#!/usr/bin/env bash
# Builds the link layer loopback check and runs it over a few seeds
set -u
cd "$(dirname "$0")/../../.."
K=$PDK_ROOT/ihp-sg13g2/libs.ref
OUT=build/unit_link
mkdir -p $OUT
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL \
    --assert --Mdir $OUT --top-module link_loop_tb -o link_loop_tb \
    rtl/sfb_pkg.sv rtl/link_pkg.sv rtl/icg.sv rtl/datapath_gate.sv rtl/mbist_collar.sv rtl/sram_2p.sv rtl/sram_1p.sv \
    rtl/vc_txbuf.sv rtl/vc_rxbuf.sv rtl/lane_ctrl.sv rtl/link_rx.sv rtl/link_tx.sv rtl/retry_ctrl.sv rtl/link_layer.sv \
    $K/sg13g2_stdcell/verilog/sg13g2_stdcell.v $K/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $K/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    $K/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $K/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    $K/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    tb/unit/link/link_loop_tb.sv > $OUT/build.log 2>&1 || { tail -30 $OUT/build.log; exit 1; }
if [ $# -eq 0 ]; then
    set -- "+seed=1" "+seed=2 +error_rate=30" "+seed=3 +error_rate=60 +restart" "+seed=4 +error_rate=0 +cut"
fi
status=0
for run in "$@"; do
    name=$(echo "$run" | tr ' +=' '_pe')
    $OUT/link_loop_tb $run > $OUT/run$name.log 2>&1
    grep -E "^(end|lane|IDLE|LOOP|ERROR|%Error|\[)" $OUT/run$name.log | head -20
    grep -q "LOOP PASS" $OUT/run$name.log || status=1
done
exit $status
