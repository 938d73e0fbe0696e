#!/usr/bin/env bash
# ============================================================================
# run.sh : lane unit tests, each also run once on a bad input
# ============================================================================
set -u
cd "$(dirname "$0")/../../.."

OUT=${OUT:-build/unit/lane}
JOBS=${JOBS:-2}
SEEDS=${SEEDS:-"1 2 3 4"}
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$OUT"

RTL="rtl/sfb_pkg.sv rtl/lane_pkg.sv rtl/icg.sv rtl/sync.sv rtl/rst_sync.sv rtl/clk_mux.sv
     rtl/scrambler.sv rtl/enc_8b10b.sv rtl/dec_8b10b.sv rtl/lane_tx_cdc.sv
     rtl/lane_tx.sv rtl/lane_rx.sv rtl/elastic_buf.sv rtl/lane.sv rtl/clk_rst.sv"
VERILATOR="verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -j $JOBS"

passed=0
failed=0

expect() {
    local want=$1 name=$2
    shift 2
    if "$@" > "$OUT/$name.log" 2>&1; then got=pass; else got=fail; fi
    if [ "$got" = "$want" ]; then
        passed=$((passed + 1))
        echo "ok    $name (expected $want)"
    else
        failed=$((failed + 1))
        echo "FAIL  $name: expected $want, got $got (see $OUT/$name.log)"
    fi
}

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
$VERILATOR -Mdir "$OUT/codec" --top-module tb_codec $RTL tb/unit/lane/tb_codec.sv \
    > "$OUT/build_codec.log" 2>&1 || { tail -20 "$OUT/build_codec.log"; echo "0 passed, 1 failed"; exit 1; }
$VERILATOR -Mdir "$OUT/lane" --top-module tb_lane $RTL tb/unit/lane/tb_lane.sv \
    "$CELLS/sg13g2_udp.v" "$CELLS/sg13g2_stdcell.v" \
    > "$OUT/build_lane.log" 2>&1 || { tail -20 "$OUT/build_lane.log"; echo "0 passed, 1 failed"; exit 1; }
$VERILATOR -Mdir "$OUT/tx_fetch" --top-module tb_tx_fetch $RTL tb/unit/lane/tb_tx_fetch.sv \
    "$CELLS/sg13g2_udp.v" "$CELLS/sg13g2_stdcell.v" \
    > "$OUT/build_tx_fetch.log" 2>&1 || { tail -20 "$OUT/build_tx_fetch.log"; echo "0 passed, 1 failed"; exit 1; }

# ----------------------------------------------------------------------------
# Coders against the reference vectors, and against one wrong vector
# ----------------------------------------------------------------------------
expect pass codec "$OUT/codec/Vtb_codec" +cases=tests/cases

mkdir -p "$OUT/bad_cases"
cp tests/cases/*.hex "$OUT/bad_cases/"
sed -i '0,/^0_0_03_31b_1/s//0_0_03_31a_1/' "$OUT/bad_cases/enc8b10b.hex"
expect fail codec_bad_vector "$OUT/codec/Vtb_codec" +cases="$OUT/bad_cases"

# ----------------------------------------------------------------------------
# Loopback with resets, and with one bit error in steady traffic
# ----------------------------------------------------------------------------
for seed in $SEEDS; do
    expect pass "lane_seed$seed" "$OUT/lane/Vtb_lane" +seed="$seed" +events=150
done
expect fail lane_bit_error "$OUT/lane/Vtb_lane" +seed=1 +events=150 +inject_error

# ----------------------------------------------------------------------------
# Transmit fetch during core datapath resets at both core periods, and with
# read_valid forced low once between clk_tx edges
# ----------------------------------------------------------------------------
expect pass tx_fetch_7500 "$OUT/tx_fetch/Vtb_tx_fetch" +seed=1 +core_ps=7500
expect pass tx_fetch_6666 "$OUT/tx_fetch/Vtb_tx_fetch" +seed=2 +core_ps=6666
expect fail tx_fetch_glitch "$OUT/tx_fetch/Vtb_tx_fetch" +seed=1 +core_ps=7500 +glitch

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
