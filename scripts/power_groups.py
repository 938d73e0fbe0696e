#!/usr/bin/env python3
# ======================================================================
# power_groups.py    Power by group and unit, clock sinks, bank loads
# ======================================================================

import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict

GROUPS = ["clock network", "registers", "logic", "macros", "pads"]
CLOCK_PADS = {"clk_core": "clk_core", "clk_tx": "clk_tx", "clk_rx": "clk_rx"}
TOLERANCE_MW = 0.005

# Register banks whose load rate is measured
# Release 2.0's names first, then release 2.1's, which keep each entry in
# a generate block of its own (g_word, g_entry, g_slot, g_spw_cfg); a
# bank's entries are shown as one bank, the index written [*].
BANKS = [
    r"u_core\.g_port\[\d\]\.u_spw_port\.u_(?:ingress|egress)_fifo\.(?:data_mem|tag_mem)",
    r"u_core\.u_spw_switch\.u_route_table\.entry",
    r"u_core\.u_lane\.u_tx_cdc\.mem",
    r"u_core\.u_link_layer\.u_(?:tx|rx)buf\d\.desc",
    r"u_core\.u_link_layer\.u_retry_ctrl\.slot_desc",
    r"u_core\.u_regs\.(?:link_cfg|spw_cfg)",
    r"u_core\.g_port\[\d\]\.u_spw_port\.u_(?:ingress|egress)_fifo\.g_word\[\d+\]\.(?:data|tag)",
    r"u_core\.u_spw_switch\.u_route_table\.g_entry\[\d+\]\.value",
    r"u_core\.u_lane\.u_tx_cdc\.g_word\[\d+\]\.word",
    r"u_core\.u_link_layer\.u_(?:tx|rx)buf\d\.g_slot\[\d+\]\.slot_desc",
    r"u_core\.u_link_layer\.u_retry_ctrl\.g_slot\[\d+\]\.desc",
    r"u_core\.u_regs\.g_spw_cfg\[\d+\]\.cfg",
]
BANK_PATTERN = re.compile(r"^(" + "|".join(BANKS) + r")\[")
ENTRY_INDEX = re.compile(r"\.(g_\w+)\[\d+\]\.")
CONE_DEPTH = 4
CONE_LEAVES = 14


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# ----------------------------------------------------------------------
# Liberty: pin directions, functions, sequential cells
# ----------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = False
        self.clock_gate = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        for line in read_text(path).splitlines():
            if match := re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line):
                cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                pin = None
            elif cell is None:
                continue
            elif match := re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line):
                pin = match.group(1)
            elif re.match(r"\s*(ff|latch|ff_bank|latch_bank)\s*\(", line):
                cell.sequential = True
            elif "clock_gating_integrated_cell" in line:
                cell.clock_gate = True
            elif pin and (match := re.match(r'\s*direction\s*:\s*"?(\w+)', line)):
                cell.directions.setdefault(pin, match.group(1))
            elif pin and (match := re.match(r'\s*function\s*:\s*"([^"]*)"', line)):
                cell.functions.setdefault(pin, match.group(1))
    return cells


# Liberty boolean expression to a function on truth-table integers
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'&*|+^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = primary()
            return lambda env, mask: mask ^ node(env, mask)
        if token == "(":
            node = expression()
            if take() != ")":
                raise ValueError(text)
        elif token == "0":
            node = lambda env, mask: 0
        elif token == "1":
            node = lambda env, mask: mask
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            node = lambda env, mask, name=token: env[name]
        else:
            raise ValueError(text)
        while peek() == "'":
            take()
            node = (lambda inner: lambda env, mask: mask ^ inner(env, mask))(node)
        return node

    def product():
        node = primary()
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", "^", ")")):
            if peek() in ("&", "*"):
                take()
            right = primary()
            node = (lambda a, b: lambda env, mask: a(env, mask) & b(env, mask))(node, right)
        return node

    def xor():
        node = product()
        while peek() == "^":
            take()
            right = product()
            node = (lambda a, b: lambda env, mask: a(env, mask) ^ b(env, mask))(node, right)
        return node

    def expression():
        node = xor()
        while peek() in ("|", "+"):
            take()
            right = xor()
            node = (lambda a, b: lambda env, mask: a(env, mask) | b(env, mask))(node, right)
        return node

    result = expression()
    if position != len(tokens):
        raise ValueError(text)
    return result


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        text = read_text(path)
        statement = re.compile(r"^ (\S+) +(\\\S+ |\S+) *\((.*?)\);\s*$", re.S | re.M)
        connection = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]*)\s*\)")
        for match in statement.finditer(text):
            master, name, body = match.groups()
            if master in ("module", "wire", "input", "output", "inout", "assign"):
                continue
            name = net_name(name)
            pins = {pin: net_name(net) for pin, net in connection.findall(body) if net.strip()}
            self.instances[name] = (master, pins)
            cell = cells.get(master)
            for pin, net in pins.items():
                if cell and cell.directions.get(pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        if not self.instances:
            fail(f"{path} holds no instance")


# ----------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------

def is_buffer(master):
    return re.fullmatch(r"sg13g2_(buf|inv)_\d+", master) is not None


# The clock tree stage and the later balances put delay gates ahead of
# early leaves (release 2.1); on a clock net they pass the clock on.
def is_clock_buffer(master):
    return is_buffer(master) or re.fullmatch(r"sg13g2_dlygate4sd\d_\d+", master) is not None


# Forward from each clock pad in the functional mode: the test clock
# multiplexers are followed on A0 only, since test_mode is low there.
class ClockTrees:
    def __init__(self, netlist, cells):
        self.network = {}
        self.sinks = defaultdict(set)
        self.children = defaultdict(list)
        self.sink_pins = defaultdict(list)
        self.stray = []
        pads = {}
        for name, (master, pins) in netlist.instances.items():
            if master == "sg13g2_IOPadIn" and pins.get("pad") in CLOCK_PADS:
                pads[CLOCK_PADS[pins["pad"]]] = name
        if set(pads) != set(CLOCK_PADS.values()):
            fail(f"{netlist.path}: clock pads found for {sorted(pads)} only")
        for domain, pad in pads.items():
            self.walk(netlist, cells, domain, pad, netlist.instances[pad][1]["p2c"])

    def walk(self, netlist, cells, domain, root, first):
        stack = [(root, first)]
        while stack:
            parent, net = stack.pop()
            for name, pin in netlist.loads.get(net, []):
                master, pins = netlist.instances[name]
                cell = cells.get(master)
                output = None
                if is_clock_buffer(master) and pin == "A":
                    output = pins.get("X") or pins.get("Y")
                elif cell and cell.clock_gate and pin == "CLK":
                    output = pins.get("GCLK")
                elif re.fullmatch(r"sg13g2_mux2_\d+", master):
                    if pin != "A0":
                        continue
                    output = pins.get("X")
                elif master.startswith("sg13g2_IOPad"):
                    self.sink_pins[parent].append((name, domain))
                    continue
                elif cell and cell.sequential or master.startswith("RM_IHPSG13_"):
                    self.sinks[name].add(domain)
                    self.sink_pins[parent].append((name, domain))
                    continue
                else:
                    self.stray.append((name, pin, net))
                    continue
                self.network.setdefault(name, set()).add(domain)
                if name not in self.children[parent]:
                    self.children[parent].append(name)
                if output:
                    stack.append((name, output))
                elif not is_clock_buffer(master):
                    fail(f"clock cell {name} ({master}) has no output net")

    # Sinks below each clock cell, by unit
    def downstream(self):
        memo = {}

        def visit(name):
            if name in memo:
                return memo[name]
            counts = Counter(unit_of(sink) for sink, _ in self.sink_pins.get(name, []))
            for child in self.children.get(name, []):
                counts.update(visit(child))
            memo[name] = counts
            return counts

        sys.setrecursionlimit(100000)
        for name in self.network:
            visit(name)
        return memo


# ----------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------

def unit_of(name):
    parts = name.split(".")
    if parts[0] != "u_core" or len(parts) < 3:
        return "top"
    if parts[1].startswith("g_port["):
        return f"u_core.{parts[1]}"
    if parts[1] in ("u_lane", "u_link_layer") and len(parts) > 3:
        return f"u_core.{parts[1]}.{parts[2]}"
    if parts[1] == "u_spw_switch":
        return "u_core.u_spw_switch.u_route_table" if parts[2] == "u_route_table" else "u_core.u_spw_switch"
    return f"u_core.{parts[1]}"


def unit_order(unit):
    order = ["u_core.g_port", "u_core.u_lane", "u_core.u_link_layer", "u_core.u_spw_switch",
             "u_core.u_regs", "u_core.u_spi_target", "u_core.u_mbist_ctrl", "u_core.u_clk_rst", "top"]
    for rank, prefix in enumerate(order):
        if unit.startswith(prefix):
            return rank, unit
    return len(order), unit


# ----------------------------------------------------------------------
# Power of one run
# ----------------------------------------------------------------------

def classify(name, master, cells, trees):
    if master.startswith("RM_IHPSG13_"):
        return "macros"
    if master.startswith("sg13g2_IOPad") or master in ("sg13g2_Corner", "bondpad_70x70") \
            or re.fullmatch(r"sg13g2_Filler\d+", master):
        return "pads"
    if name in trees.network:
        return "clock network"
    cell = cells.get(master)
    if cell is None:
        return None
    if cell.sequential and not cell.clock_gate:
        return "registers"
    if re.fullmatch(r"sg13g2_(fill|decap)_\d+|sg13g2_antennanp|sg13g2_tie(hi|lo)", master):
        return "logic"
    if cell.functions and not cell.sequential and not cell.clock_gate:
        return "logic"
    return None


class Run:
    def __init__(self, folder):
        self.folder = folder
        report = f"{folder}/report.json"
        try:
            content = json.load(open(report))
            power = content["checks"]["power"]
            self.figures = {key: value["value"] for key, value in power["figures"].items()}
        except (OSError, ValueError, KeyError, TypeError) as error:
            fail(f"cannot read the power figures of {report}: {error}")
        if "power_mw" not in self.figures:
            fail(f"{report} gives no power_mw")
        names = [match.group(1) for item in power.get("items", [])
                 if (match := re.search(r" on the run (\S+), mode", item.get("text", "")))]
        if len(names) != 1:
            fail(f"{report}: no power item names the workload")
        self.workload = names[0]
        log = read_text(f"{folder}/power/power.log")
        if "SCRIPT FINISHED" not in log or "Error" in log:
            fail(f"{folder}/power/power.log does not show a finished power script")
        self.libraries = re.findall(r'"([^"]+\.lib)"', read_text(f"{folder}/power/power.tcl"))
        if not self.libraries:
            fail(f"{folder}/power/power.tcl names no Liberty file")

    def read_instances(self):
        path = f"{self.folder}/power/instances.tsv"
        rows = {}
        lines = read_text(path).splitlines()
        if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path} does not start with the expected header")
        for number, line in enumerate(lines[1:], start=2):
            fields = line.split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [1e3 * float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number} cannot be parsed: {line[:120]}")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                fail(f"{path}:{number} total is not the sum of its parts")
            rows[fields[0]] = (fields[1], values)
        return rows

    def read_activity(self):
        path = f"{self.folder}/activity/activity.tcl"
        activity = {}
        pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
        for line in read_text(path).splitlines():
            if match := pattern.match(line):
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        if "clk_core" not in activity:
            fail(f"{path} gives no activity for clk_core")
        return activity


def power_tables(label, run, netlist, cells, trees, clock_share):
    rows = run.read_instances()
    missing = set(netlist.instances) - set(rows)
    extra = set(rows) - set(netlist.instances)
    if missing or extra:
        fail(f"{run.folder}: instances.tsv and {netlist.path} disagree: {len(missing)} instances "
             f"missing from the table (e.g. {sorted(missing)[:2]}), {len(extra)} not in the netlist")

    totals = {group: [0.0] * 4 for group in GROUPS}
    counts = Counter()
    by_unit = {"registers": defaultdict(float), "clock network": defaultdict(float)}
    register_quiet = []
    unclassified = []
    for name, (master, values) in rows.items():
        group = classify(name, master, cells, trees)
        if group is None:
            unclassified.append(f"{name} ({master})")
            continue
        counts[group] += 1
        for index in range(4):
            totals[group][index] += values[index]
        if group == "registers":
            by_unit[group][unit_of(name)] += values[3]
            register_quiet.append((name, values[0]))
        elif group == "clock network":
            shares = clock_share.get(name)
            if not shares:
                by_unit[group]["dummy loads"] += values[3]
                continue
            whole = sum(shares.values())
            for unit, sinks in shares.items():
                by_unit[group][unit] += values[3] * sinks / whole
    if unclassified:
        fail(f"{run.folder}: {len(unclassified)} instances fit no group, e.g. {', '.join(unclassified[:5])}")

    total = sum(values[3] for values in totals.values())
    reported = run.figures["power_mw"]
    print(f"Power by group, {label}, {run.workload} ({run.folder})")
    print()
    print(f"{'group':<15} {'cells':>7} {'internal':>9} {'switching':>10} {'leakage':>8} {'total mW':>9} {'share':>6}"
          f"  {'sign-off group':<15} {'mW':>8}")
    reported_groups = {"clock network": "clock_power_mw", "registers": "sequential_power_mw",
                       "logic": "combinational_power_mw", "macros": "macro_power_mw", "pads": "pad_power_mw"}
    for group in GROUPS:
        internal, switching, leakage, whole = totals[group]
        key = reported_groups[group]
        print(f"{group:<15} {counts[group]:>7} {internal:>9.3f} {switching:>10.3f} {leakage:>8.4f} {whole:>9.3f} "
              f"{100 * whole / total:>5.1f}%  {key:<22} {run.figures.get(key, float('nan')):>8.3f}")
    print(f"{'total':<15} {sum(counts.values()):>7} {sum(v[0] for v in totals.values()):>9.3f} "
          f"{sum(v[1] for v in totals.values()):>10.3f} {sum(v[2] for v in totals.values()):>8.4f} {total:>9.3f}"
          f"  power_mw{'':<14} {reported:>8.3f}")
    if abs(total - reported) > TOLERANCE_MW:
        fail(f"{run.folder}: the instances sum to {total:.4f} mW, the run reports {reported:.4f} mW")
    print(f"Check: the table's total equals the run's {reported:.3f} mW within {TOLERANCE_MW} mW.")

    # A flop's internal power with a quiet Q is its clock pin's own power
    activity = run.read_activity()
    quiet = [internal for name, internal in register_quiet
             if activity.get(f"{name}.Q", (1, 0))[0] == 0 and activity.get(f"{name}.D", (1, 0))[0] == 0]
    if quiet:
        per_flop = sum(quiet) / len(quiet)
        print(f"Registers' internal power includes their clock pins: {len(quiet)} flip-flops with quiet D and Q "
              f"draw {1e3 * per_flop:.2f} uW each, {per_flop * counts['registers']:.2f} mW over all "
              f"{counts['registers']} registers.")
    print()

    print(f"Registers and clock network by unit, {label}, {run.workload}. The clock network's power is")
    print("shared out by the number of sinks that each clock cell drives, directly or through the tree.")
    print()
    print(f"{'unit':<36} {'registers mW':>13} {'clock mW':>9} {'sum mW':>8}")
    units = sorted(set(by_unit["registers"]) | set(by_unit["clock network"]), key=unit_order)
    for unit in units:
        registers = by_unit["registers"].get(unit, 0.0)
        clock = by_unit["clock network"].get(unit, 0.0)
        print(f"{unit:<36} {registers:>13.3f} {clock:>9.3f} {registers + clock:>8.3f}")
    print(f"{'total':<36} {sum(by_unit['registers'].values()):>13.3f} "
          f"{sum(by_unit['clock network'].values()):>9.3f}")
    print()
    return activity


# ----------------------------------------------------------------------
# Sinks by unit
# ----------------------------------------------------------------------

def sink_table(label, netlist, cells, trees):
    flops = [name for name, (master, _) in netlist.instances.items()
             if cells.get(master) and cells[master].sequential and not cells[master].clock_gate]
    table = defaultdict(Counter)
    for name in flops:
        domains = trees.sinks.get(name)
        key = "+".join(sorted(domains)) if domains else "no clock"
        table[unit_of(name)][key] += 1
    macros = Counter("+".join(sorted(domains)) for name, domains in trees.sinks.items()
                     if name.startswith("u_core") and netlist.instances[name][0].startswith("RM_IHPSG13_"))
    gates = sum(1 for name in trees.network if cells.get(netlist.instances[name][0], Cell("")).clock_gate)
    columns = ["clk_core", "clk_tx", "clk_rx", "no clock"]
    other = sorted({key for counts in table.values() for key in counts} - set(columns))
    columns += other
    print(f"Flip-flops and latches by unit and clock, {label} ({netlist.path}), traced from the clock pads")
    print("in the functional mode.")
    print()
    print(f"{'unit':<36}" + "".join(f" {column:>9}" for column in columns))
    for unit in sorted(table, key=unit_order):
        print(f"{unit:<36}" + "".join(f" {table[unit][column]:>9}" for column in columns))
    print(f"{'total':<36}" + "".join(f" {sum(table[unit][column] for unit in table):>9}" for column in columns))
    print(f"Macro clock pins: {dict(macros)}; clock gates on the tree: {gates}; "
          f"clock nets reaching other pins: {len(trees.stray)}.")
    if table and sum(counts["no clock"] for counts in table.values()):
        fail(f"{label}: some registers have no traced clock")
    print()


# ----------------------------------------------------------------------
# Bank load rates
# ----------------------------------------------------------------------

# The D cone of a flop, widened a level at a time: buffers do not count
# as a level. Every net of the cone becomes a truth table over its leaves.
def d_cone(netlist, cells, net, depth):
    order = []
    leaves = []
    seen = set()

    def expand(net, left):
        if net in seen:
            return
        seen.add(net)
        found = netlist.driver.get(net)
        if found and left > 0:
            name, pin = found
            master, pins = netlist.instances[name]
            cell = cells.get(master)
            function = cell.functions.get(pin) if cell else None
            if function and not cell.sequential and not cell.clock_gate and function not in ("0", "1"):
                inputs = [input_pin for input_pin, direction in cell.directions.items()
                          if direction == "input" and input_pin in pins]
                for input_pin in inputs:
                    expand(pins[input_pin], left if is_buffer(master) else left - 1)
                order.append((net, function, {input_pin: pins[input_pin] for input_pin in inputs}))
                return
        leaves.append(net)

    expand(net, depth)
    return order, leaves


FUNCTIONS = {}


def truth_tables(order, leaves):
    size = 1 << len(leaves)
    mask = (1 << size) - 1
    tables = {}
    for index, leaf in enumerate(leaves):
        block = 1 << index
        pattern = 0
        for start in range(0, size, 2 * block):
            pattern |= ((1 << block) - 1) << (start + block)
        tables[leaf] = pattern
    for net, function, inputs in order:
        if function not in FUNCTIONS:
            FUNCTIONS[function] = compile_function(function)
        tables[net] = FUNCTIONS[function]({pin: tables[source] for pin, source in inputs.items()}, mask)
    return tables, mask


def depends_on(table, bit, size):
    block = 1 << bit
    low = 0
    for start in range(0, size, 2 * block):
        low |= ((1 << block) - 1) << start
    return ((table & low) << block) != (table & (low << block))


# The enable is the net, free of the flop's own Q, whose one value makes
# D equal Q. The widest such hold condition is taken.
def find_enable(netlist, cells, flop):
    master, pins = netlist.instances[flop]
    q, d = pins.get("Q"), pins.get("D")
    for depth in range(1, CONE_DEPTH + 1):
        order, leaves = d_cone(netlist, cells, d, depth)
        if len(leaves) > CONE_LEAVES:
            return None
        if q not in leaves:
            continue
        tables, mask = truth_tables(order, leaves)
        size = 1 << len(leaves)
        q_bit = leaves.index(q)
        differ = tables[d] ^ tables[q]
        best = None
        for net, table in tables.items():
            if net == q or depends_on(table, q_bit, size):
                continue
            for value in (0, 1):
                holds = table if value else mask ^ table
                if holds and not differ & holds:
                    width = bin(holds).count("1")
                    if best is None or width > best[0]:
                        best = (width, net, value)
        if best:
            return root_of(netlist, best[1]), best[2]
    return None


# Buffered copies of one enable are the same enable
def root_of(netlist, net):
    while (found := netlist.driver.get(net)) and re.fullmatch(r"sg13g2_buf_\d+", netlist.instances[found[0]][0]):
        net = netlist.instances[found[0]][1]["A"]
    return net


# A register behind a clock gate loads when the gate's enable is high.
def gate_enable(netlist, cells, flop):
    net = netlist.instances[flop][1].get("CLK")
    while (found := netlist.driver.get(net)):
        master, pins = netlist.instances[found[0]]
        cell = cells.get(master)
        if cell and cell.clock_gate:
            return root_of(netlist, pins["GATE"]), 0
        if not is_clock_buffer(master):
            return None
        net = pins.get("A")
    return None


def bank_enables(netlist, cells):
    banks = defaultdict(list)
    for name, (master, _) in netlist.instances.items():
        cell = cells.get(master)
        if cell and cell.sequential and (match := BANK_PATTERN.match(name)):
            banks[ENTRY_INDEX.sub(r".\1[*].", match.group(1))].append(name)
    if not banks:
        fail(f"{netlist.path}: no register bank found")
    enables = {}
    gated = set()
    for bank, flops in banks.items():
        enables[bank] = {}
        for flop in flops:
            found = find_enable(netlist, cells, flop)
            if found is None and (found := gate_enable(netlist, cells, flop)):
                gated.add(flop)
            enables[bank][flop] = found
    return enables, gated


def net_activity(netlist, activity, net):
    found = netlist.driver.get(net)
    keys = [f"{found[0]}.{found[1]}"] if found else []
    keys += [f"{name}.{pin}" for name, pin in netlist.loads.get(net, [])]
    for key in keys:
        if key in activity:
            return activity[key]
    return None


def bank_table(label, run, netlist, activity, enables, gated):
    clock_hz = activity["clk_core"][0] / 2
    print(f"Bank loads, {label}, {run.workload}: the share of clk_core cycles in which a bit loads (the")
    print("duty of its enable at the load value, mean over the bits and highest entry), the bank's writes")
    print("per cycle (sum over its enables) and Q toggles per bit and cycle. 'gated' counts the bits")
    print("whose enable is their clock gate's.")
    print()
    print(f"{'bank':<52} {'bits':>5} {'enables':>7} {'gated':>5} {'no en':>5} {'load/bit':>9} {'max':>7} {'writes':>7} {'Q tgl':>8}")
    merged = defaultdict(list)
    for bank, flops in enables.items():
        merged[re.sub(r"u_(tx|rx)buf\d", r"u_\1buf*", bank)].append(bank)
    for shown in sorted(merged, key=unit_order):
        loads = []
        groups = {}
        toggles = []
        missing = 0
        for bank in merged[shown]:
            for flop, found in enables[bank].items():
                toggles.append(activity.get(f"{flop}.Q", (0, 0))[0] / clock_hz)
                if found is None:
                    missing += 1
                    continue
                net, hold = found
                seen = net_activity(netlist, activity, net)
                if seen is None:
                    fail(f"{run.folder}: no activity on the enable {net} of {flop}")
                share = seen[1] if hold == 0 else 1 - seen[1]
                loads.append(share)
                groups[net] = share
        bits = len(toggles)
        mean = sum(loads) / len(loads) if loads else float("nan")
        behind = sum(1 for bank in merged[shown] for flop in enables[bank] if flop in gated)
        print(f"{shown:<52} {bits:>5} {len(groups):>7} {behind:>5} {missing:>5} {mean:>9.5f} "
              f"{max(groups.values(), default=float('nan')):>7.4f} {sum(groups.values()):>7.4f} "
              f"{sum(toggles) / bits:>8.5f}")
    print()


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Power by group and unit, clock sinks and bank loads of one part")
    parser.add_argument("label", help="name of the part in the tables")
    parser.add_argument("netlist", help="the part's final Verilog netlist")
    parser.add_argument("runs", nargs="+", help="sign-off run folders with power/, activity/ and report.json")
    args = parser.parse_args()

    runs = [Run(folder) for folder in args.runs]
    libraries = runs[0].libraries
    for path in libraries:
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
    cells = read_liberty(libraries)
    netlist = Netlist(args.netlist, cells)
    trees = ClockTrees(netlist, cells)
    clock_share = trees.downstream()

    for run in runs:
        activity = power_tables(args.label, run, netlist, cells, trees, clock_share)
        run.activity = activity
    sink_table(args.label, netlist, cells, trees)
    enables, gated = bank_enables(netlist, cells)
    for run in runs:
        bank_table(args.label, run, netlist, run.activity, enables, gated)
    print(f"PASS {args.label}: groups sum to each run's total")


main()
