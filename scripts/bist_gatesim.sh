#!/usr/bin/env bash
# ======================================================================
# bist_gatesim.sh    Memory BIST of a netlist, macro by macro
# ======================================================================

set -euo pipefail
trap 'echo "FAIL $(basename "$0") stopped at line $LINENO"' ERR
source "$(dirname "$0")/sim_common.sh"

fail() {
    echo "FAIL $*"
    exit 1
}

usage="scripts/bist_gatesim.sh NETLIST [--fault MACRO [--bit N] [--stuck 0|1]]"
netlist=
fault=
fault_bit=0
stuck=1
while [ $# -gt 0 ]; do
    case $1 in
        --fault) [ $# -ge 2 ] || fail "--fault needs a macro, as in $usage"; fault=$2; shift 2 ;;
        --bit) [ $# -ge 2 ] || fail "--bit needs a number"; fault_bit=$2; shift 2 ;;
        --stuck) [ $# -ge 2 ] || fail "--stuck needs 0 or 1"; stuck=$2; shift 2 ;;
        -*) fail "unknown option $1, use $usage" ;;
        *) [ -z "$netlist" ] || fail "one netlist only, use $usage"; netlist=$1; shift ;;
    esac
done
[ -n "$netlist" ] || fail "give the final netlist, as in $usage"
[ -r "$netlist" ] || fail "cannot read $netlist"
netlist_name=$netlist
[[ $fault_bit =~ ^[0-9]+$ ]] || fail "--bit $fault_bit is no bit number"
[[ $stuck =~ ^[01]$ ]] || fail "--stuck $stuck is neither 0 nor 1"
netlist=$(realpath "$netlist")
design_json=${DESIGN_JSON:-design.json}
[ -r "$design_json" ] || fail "cannot read $design_json"
top=$(jq -er .top "$design_json") || fail "$design_json names no top"
tb=$(realpath "$(dirname "$0")/../tb/bist_gate_tb.sv")
[ -r "$tb" ] || fail "cannot read $tb"
limit_cycles=${LIMIT_CYCLES:-20000}
wall_seconds=${WALL_SECONDS:-5400}
build=${BUILD:-build/sfb_chip}/bist_gatesim${fault:+_$fault}
mkdir -p "$build"
rm -f "$build"/*.log "$build"/macros.txt "$build"/bist_probes.vh "$build"/trace.txt "$build"/sim.vvp
grep -q "^module $top\b" "$netlist" || fail "$netlist_name holds no module $top"

# ----------------------------------------------------------------------
# Macros and their fail flags in the netlist
# ----------------------------------------------------------------------

# The nine wrappers in the bit order of the BIST_FAIL register (interface
# specification, section 9.3). A macro is named after the wrapper that
# holds it, its fail flag is the collar register of that wrapper.
expected_names="u_txbuf0 u_txbuf1 u_txbuf2 u_txbuf3 u_rxbuf0 u_rxbuf1 u_rxbuf2 u_rxbuf3 u_retrybuf"
cells=$(jq -r '.macros[]?' "$design_json" | paste -sd'|')
[ -n "$cells" ] || fail "$design_json lists no macros"

for name in $expected_names; do
    line=$(grep -E "^\s*($cells)\s+\\\\?\S*\.$name(\.u_mem)?\.u_sram\s" "$netlist" || true)
    [ "$(grep -c . <<< "$line")" -eq 1 ] || fail "$netlist_name has no single macro in $name"
    cell=$(awk '{ print $1 }' <<< "$line")
    path=$(awk '{ sub(/^\\/, "", $2); print $2 }' <<< "$line")
    wrapper=${path%.u_sram}
    flops=$(grep -oE "^\s*sg13g2_\w+\s+\\\\?${wrapper//./\\.}\.u_collar\.fail(\\$\S*)?\s" "$netlist" || true)
    [ "$(grep -c . <<< "$flops")" -eq 1 ] || fail "$netlist_name has no single fail flag register in $wrapper.u_collar"
    flop=$(awk '{ sub(/^\\/, "", $2); print $2 }' <<< "$flops")
    size=$(grep -oE '_[0-9]+x[0-9]+_' <<< "$cell" | tr -d _) || fail "no size in the name of $cell"
    case $cell in
        *_2P_*) ports="A B"; read_port=B ;;
        *_1P_*) ports="A"; read_port=A ;;
        *) fail "$cell is neither a one-port nor a two-port macro" ;;
    esac
    echo "$name $cell ${size%x*} ${size#*x} $read_port $path $flop \"$ports\"" >> "$build/macros.txt"
done
macros=$(grep -c . "$build/macros.txt")
total=$(grep -cE "^\s*($cells)\s" "$netlist" || true)
[ "$total" -eq "$macros" ] || fail "$netlist_name holds $total macros, $macros of them in the nine wrappers"

if [ -n "$fault" ]; then
    grep -q "^$fault " "$build/macros.txt" || fail "--fault $fault names none of $expected_names"
    width=$(awk -v name="$fault" '$1 == name { print $4 }' "$build/macros.txt")
    [ "$fault_bit" -lt "$width" ] || fail "--bit $fault_bit lies beyond the $width data bits of $fault"
fi

# ----------------------------------------------------------------------
# Probes
# ----------------------------------------------------------------------

# Every access with a port's BIST_EN and BIST_MEN high is traced on that
# port's BIST clock. Read data is taken a quarter period after the edge,
# where the model has updated DOUT.
index=0
while read -r name cell words width read_port path flop ports; do
    macro="dut.\\$path "
    echo "    // $name"
    echo "    assign flag[$index] = dut.\\$flop .Q;"
    port_number=0
    for port in ${ports//\"/}; do
        slot=$((2 * index + port_number))
        echo "    always @(posedge clk_core)"
        echo "        if (cycle >= 0 && $macro.${port}_BIST_EN === 1'b1)"
        echo "            enabled_cycles[$slot] = enabled_cycles[$slot] + 1;"
        echo "    reg [7:0] read_address_$slot;"
        echo "    integer read_cycle_$slot;"
        echo "    always @(posedge $macro.${port}_BIST_CLK)"
        echo "        if (cycle >= 0 && $macro.${port}_BIST_EN === 1'b1 && $macro.${port}_BIST_MEN !== 1'b0) begin"
        echo "            if ($macro.${port}_BIST_MEN === 1'b1 && $macro.${port}_BIST_WEN === 1'b1)"
        echo "                \$fdisplay(trace, \"%0d %0d $port w %h %h\", $index, cycle, $macro.${port}_BIST_ADDR, $macro.${port}_BIST_DIN);"
        echo "            else if ($macro.${port}_BIST_MEN === 1'b1 && $macro.${port}_BIST_WEN === 1'b0 && $macro.${port}_BIST_REN === 1'b1) begin"
        echo "                read_address_$slot = $macro.${port}_BIST_ADDR;"
        echo "                read_cycle_$slot = cycle;"
        echo "                #(CORE_PERIOD / 4.0);"
        echo "                \$fdisplay(trace, \"%0d %0d $port r %h %h\", $index, read_cycle_$slot, read_address_$slot, $macro.${port}_DOUT);"
        echo "            end"
        echo "            else if ($macro.${port}_BIST_MEN !== 1'b0 || $macro.${port}_BIST_WEN !== 1'b0 || $macro.${port}_BIST_REN !== 1'b0)"
        echo "                \$fdisplay(trace, \"%0d %0d $port x %b%b%b\", $index, cycle, $macro.${port}_BIST_MEN, $macro.${port}_BIST_WEN, $macro.${port}_BIST_REN);"
        echo "        end"
        port_number=$((port_number + 1))
    done
    if [ "$name" = "$fault" ]; then
        echo "    initial begin"
        echo "        @(posedge bist_en);"
        echo "        force $macro.${read_port}_DOUT[$fault_bit] = 1'b$stuck;"
        echo "    end"
    fi
    index=$((index + 1))
done < "$build/macros.txt" > "$build/bist_probes.vh"

# ----------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------

kit_models "$build" "$netlist"
period() {
    jq -er --arg port "$1" '.clocks[] | select(.port == $port) | .period_ns' "$design_json" \
        || fail "$design_json gives no period for $1"
}
core_period=$(period clk_core)
tx_period=$(period clk_tx)
rx_period=$(period clk_rx)

if ! iverilog -g2012 -DFUNCTIONAL -o "$build/sim.vvp" -s bist_gate_tb -I "$build" \
        -P bist_gate_tb.CORE_PERIOD="$core_period" -P bist_gate_tb.TX_PERIOD="$tx_period" \
        -P bist_gate_tb.RX_PERIOD="$rx_period" -P bist_gate_tb.MACROS="$macros" \
        -P bist_gate_tb.LIMIT_CYCLES="$limit_cycles" \
        "$tb" "$netlist" "${models[@]}" > "$build/compile.log" 2>&1; then
    grep -v "ifnone with an edge-sensitive path" "$build/compile.log" | sed 's/^/  /' | head -20 || true
    fail "Icarus cannot build the simulation, see $build/compile.log"
fi

start=$SECONDS
status=0
(cd "$build" && timeout "$wall_seconds" vvp -n sim.vvp > sim.log 2>&1) || status=$?
[ $status -ne 124 ] || fail "the simulation ran past $wall_seconds s of wall time"
echo "simulation: $((SECONDS - start)) s, vvp exit $status"
[ -r "$build/trace.txt" ] || fail "the simulation wrote no trace, see $build/sim.log"

# ----------------------------------------------------------------------
# Table and verdict
# ----------------------------------------------------------------------

# The March elements are rebuilt from the trace: a visit is a run of
# reads and then writes at one address, an element a run of visits with
# the same operations stepping up or down through every address. Data is
# read as 0 or 1 against the solid or the checkerboard background.
NETLIST_NAME="$netlist_name" FAULT="$fault" FAULT_BIT="$fault_bit" STUCK="$stuck" python3 - "$build" <<'PYTHON' || exit 1
import os
import re
import sys

build = sys.argv[1]
fault = os.environ["FAULT"]
problems = []


def stop(message):
    print("FAIL " + message)
    sys.exit(1)


# Macros
macros = []
for line in open(os.path.join(build, "macros.txt")):
    field = line.split()
    if len(field) < 8:
        stop("macros.txt cannot be parsed: " + line.strip())
    macros.append({"name": field[0], "cell": field[1], "words": int(field[2]),
                   "width": int(field[3]), "ports": len(field) - 7,
                   "writes": 0, "reads": 0, "mismatches": 0, "first_mismatch": None,
                   "visits": [], "odd": 0})

# Simulation results
results = {}
log = open(os.path.join(build, "sim.log")).read().splitlines()
pins = None
ended = False
for line in log:
    if not line.startswith("RESULT"):
        continue
    match = re.fullmatch(r"RESULT pins done=([01xz]) fail=([01xz]) done_cycle=(-?\d+)", line)
    if match:
        pins = match.groups()
        continue
    match = re.fullmatch(r"RESULT macro (\d+) flag=([01xz]) flag_cycle=(-?\d+) "
                         r"enabled_a=(\d+) enabled_b=(\d+)", line)
    if match:
        results[int(match.group(1))] = match.groups()[1:]
        continue
    if line == "RESULT end":
        ended = True
        continue
    match = re.fullmatch(r"RESULT timeout cycles=(\d+) .*", line)
    if match:
        stop("bist_done did not rise within %s clk_core cycles of the bist_en edge (%s)"
             % (match.group(1), line))
    if line.startswith("RESULT early"):
        stop("bist_done was not low before the bist_en edge (%s)" % line)
    stop("sim.log cannot be parsed: " + line)
if not ended or pins is None or sorted(results) != list(range(len(macros))):
    stop("the simulation did not finish its report, see %s/sim.log" % build)

# Trace
def background(value, address, width):
    mask = (1 << width) - 1
    checker = int(("55" if address % 2 == 0 else "aa") * (width // 8), 16)
    for name, pattern in (("solid", 0), ("checkerboard", checker)):
        if value == pattern:
            return name, "0"
        if value == pattern ^ mask:
            return name, "1"
    return "?", "?"


memory = [dict() for _ in macros]
for number, line in enumerate(open(os.path.join(build, "trace.txt")), 1):
    match = re.fullmatch(r"(\d+) (-?\d+) ([AB]) ([rwx]) ([0-9a-fxz]+) ?([0-9a-fxz]*)", line.strip())
    if not match or int(match.group(1)) >= len(macros):
        stop("trace.txt:%d cannot be parsed: %s" % (number, line.strip()))
    index, cycle, port, operation, address, data = match.groups()
    macro = macros[int(index)]
    if operation == "x" or not re.fullmatch(r"[0-9a-f]+", address):
        macro["odd"] += 1
        continue
    address = int(address, 16)
    known = re.fullmatch(r"[0-9a-f]+", data) is not None
    value = int(data, 16) if known else None
    if operation == "w":
        macro["writes"] += 1
        memory[int(index)][address] = value
        kind = background(value, address, macro["width"]) if known else ("?", "?")
    else:
        macro["reads"] += 1
        written = memory[int(index)].get(address)
        kind = background(written, address, macro["width"]) if written is not None else ("?", "?")
        if written is None or value != written:
            macro["mismatches"] += 1
            if macro["first_mismatch"] is None:
                macro["first_mismatch"] = int(cycle)
    visits = macro["visits"]
    if not visits or visits[-1]["address"] != address or (operation == "r" and "w" in visits[-1]["kinds"]):
        visits.append({"address": address, "operations": [], "kinds": "", "background": kind[0]})
    visit = visits[-1]
    visit["operations"].append(operation + kind[1])
    visit["kinds"] += operation
    if visit["background"] != kind[0]:
        visit["background"] = "?"


def elements(visits):
    found = []
    for visit in visits:
        operations = ",".join(visit["operations"])
        last = found[-1] if found else None
        if last and last["operations"] == operations and last["background"] == visit["background"]:
            step = visit["address"] - last["end"]
            if step in (1, -1) and last["step"] in (0, step):
                last["step"] = step
                last["end"] = visit["address"]
                last["count"] += 1
                continue
        found.append({"operations": operations, "background": visit["background"],
                      "start": visit["address"], "end": visit["address"], "step": 0, "count": 1})
    return found


# March C- as the controller runs it: elements 0 and 5 in either order
march_c_minus = [("either", "w0"), ("up", "r0,w1"), ("up", "r1,w0"),
                 ("down", "r0,w1"), ("down", "r1,w0"), ("either", "r0")]
expected = [(background, order, operations) for background in ("solid", "checkerboard")
            for order, operations in march_c_minus]
notation = {}
for macro in macros:
    found = elements(macro["visits"])
    observed = []
    for element in found:
        order = {1: "up", -1: "down", 0: "one"}[element["step"]]
        observed.append("%s %s(%s)x%d" % (element["background"], order, element["operations"], element["count"]))
    notation[macro["name"]] = "; ".join(observed)
    macro["algorithm"] = "March C-" if len(found) == len(expected) and all(
        element["background"] == background and element["operations"] == operations
        and element["count"] == macro["words"]
        and (order == "either" or element["step"] == (1 if order == "up" else -1))
        for element, (background, order, operations) in zip(found, expected)) else "not March C-"

# Table
done, fail_pin, done_cycle = pins
print()
print("Memory BIST of %s, %s" % (os.environ.get("NETLIST_NAME", "the netlist"),
      "fault: %s data bit %s stuck at %s" % (fault, os.environ["FAULT_BIT"], os.environ["STUCK"])
      if fault else "no fault"))
print()
header = ("macro", "cell", "algorithm", "BIST_EN cycles", "writes", "reads",
          "read errors", "fail flag", "flag cycle", "result")
rows = []
flags = []
for index, macro in enumerate(macros):
    flag, flag_cycle, enabled_a, enabled_b = results[index]
    flags.append(flag)
    cycles = enabled_a if macro["ports"] == 1 or enabled_a == enabled_b else "%s/%s" % (enabled_a, enabled_b)
    size = re.search(r"_(\d+P)_(\d+x\d+)_", macro["cell"])
    cell = "%s %s" % size.groups() if size else macro["cell"]
    accesses = 10 * macro["words"]
    good = (macro["algorithm"] == "March C-" and macro["writes"] == accesses and macro["reads"] == accesses
            and macro["odd"] == 0 and (macro["ports"] == 1 or enabled_a == enabled_b))
    if macro["name"] == fault:
        caught = flag == "1" and macro["mismatches"] > 0
        result = "fail, fault caught" if caught and good else "FAULT MISSED"
        if not (caught and good):
            problems.append("%s carries the fault but its flag is %s after %d read errors"
                            % (macro["name"], flag, macro["mismatches"]))
    else:
        passed = good and flag == "0" and macro["mismatches"] == 0
        result = "pass" if passed else "FAIL"
        if not passed:
            problems.append("%s fails: flag %s, %d read errors, %s, %d writes and %d reads of %d each, "
                            "%d accesses with unknown command pins"
                            % (macro["name"], flag, macro["mismatches"], macro["algorithm"],
                               macro["writes"], macro["reads"], accesses, macro["odd"]))
    if flag == "1" and macro["mismatches"] == 0:
        problems.append("%s raised its flag with no read error at its pins" % macro["name"])
    if flag == "0" and macro["mismatches"] > 0:
        problems.append("%s kept its flag low after %d read errors at its pins" % (macro["name"], macro["mismatches"]))
    rows.append((macro["name"], cell, macro["algorithm"], str(cycles), str(macro["writes"]), str(macro["reads"]),
                 str(macro["mismatches"]), flag, flag_cycle if flag_cycle != "-1" else "-", result))
widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
for row in [header, tuple("-" * width for width in widths)] + rows:
    print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
print()
print("Chip pins: bist_done %s, bist_fail %s, bist_done high %s clk_core cycles after the bist_en edge"
      % (done, fail_pin, done_cycle))
print("Algorithm of every macro, from its pins:")
for name in sorted(set(notation.values())):
    users = [macro for macro, text in notation.items() if text == name]
    print("  %s: %s" % (", ".join(users) if len(users) < len(macros) else "all nine", name))
print()

if done != "1":
    problems.append("bist_done is %s at the end" % done)
any_flag = "1" if "1" in flags else ("0" if all(flag == "0" for flag in flags) else "x")
if fail_pin != any_flag:
    problems.append("bist_fail is %s while the macro flags give %s" % (fail_pin, any_flag))
if fault and fail_pin != "1":
    problems.append("bist_fail did not rise with the fault on %s" % fault)
if problems:
    for problem in problems:
        print("FAIL " + problem)
    sys.exit(1)
if fault:
    print("PASS the fault on %s raised its own flag and bist_fail, and no other macro failed" % fault)
else:
    print("PASS March C- on all %d macros, no read error, bist_done 1 and bist_fail 0 at the pins" % len(macros))
PYTHON
