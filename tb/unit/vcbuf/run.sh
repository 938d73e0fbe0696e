#!/usr/bin/env bash
# Builds and runs the frame buffer unit check
set -euo pipefail
cd "$(dirname "$0")/../../.."
K=$PDK_ROOT/ihp-sg13g2/libs.ref
out=build/unit_vcbuf
mkdir -p $out
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL \
    --Mdir $out --top-module vcbuf_tb -o vcbuf_tb \
    rtl/sfb_pkg.sv rtl/icg.sv rtl/datapath_gate.sv rtl/mbist_collar.sv rtl/sram_2p.sv rtl/vc_txbuf.sv rtl/vc_rxbuf.sv \
    $K/sg13g2_stdcell/verilog/sg13g2_stdcell.v $K/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $K/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    $K/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    tb/unit/vcbuf/vcbuf_tb.sv > $out/build.log 2>&1 || { tail -30 $out/build.log; exit 1; }
$out/vcbuf_tb | tee $out/run.log
grep -q "UNIT PASS" $out/run.log
