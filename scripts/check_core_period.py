#!/usr/bin/env python3
# ======================================================================
# check_core_period.py    Core period of configurations and designs
# ======================================================================

import glob
import json
import math
import re
import sys
import tomllib

CLOCK = "clk_core"
DEFINE = "SFB_CORE_PERIOD_PS"


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_toml(path):
    try:
        with open(path, "rb") as stream:
            return tomllib.load(stream)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        fail(f"{path} cannot be parsed: {error}")


def number(text, where):
    try:
        value = float(text)
    except (TypeError, ValueError):
        fail(f"{where} is {text!r}, not a period in ns")
    if not math.isfinite(value) or value <= 0:
        fail(f"{where} is {text!r}, not a period in ns")
    return value


# ----------------------------------------------------------------------
# Configuration with its includes
# ----------------------------------------------------------------------

def chain(path, seen=()):
    if path in seen:
        fail(f"{path} includes itself through {' and '.join(seen)}")
    content = read_toml(path)
    includes = content.get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    if not isinstance(includes, list) or not all(isinstance(name, str) for name in includes):
        fail(f"{path}: include is neither a path nor a list of paths")
    files = [(path, content)]
    for name in includes:
        files += chain(name, seen + (path,))
    return files


class Configuration:
    def __init__(self, path):
        self.path = path
        files = chain(path)

        # Included files add up, and none may give a variable again.
        self.vars = {}
        for name, content in files:
            for key, value in content.get("vars", {}).items():
                if key in self.vars and self.vars[key] != value:
                    fail(f"{path}: {name} sets {key} to {value!r} and another file to {self.vars[key]!r}")
                self.vars[key] = value

        designs = {content["design"] for _, content in files if "design" in content}
        if len(designs) != 1:
            fail(f"{path} names {len(designs)} design descriptions, not one")
        self.design = designs.pop()

        self.modes = [(name, mode) for name, content in files for mode in content.get("mode", [])]
        if not self.modes:
            fail(f"{path} has no [[mode]]")

    def expand(self, text, where):
        def value(match):
            key = match.group(1) or match.group(2)
            if key not in self.vars:
                fail(f"{where} reads ${key}, which {self.path} does not set under [vars]")
            return str(self.vars[key])
        return re.sub(r"\$\{(\w+)\}|\$(\w+)", value, str(text))

    # Every period that the configuration hands the sign-off command
    def periods(self):
        found = []
        if "core_period_ns" not in self.vars:
            fail(f"{self.path} sets no core_period_ns under [vars]")
        where = f"{self.path}: [vars] core_period_ns"
        found.append((where, number(self.expand(self.vars["core_period_ns"], where), where)))
        for name, mode in self.modes:
            where = f"{self.path}: mode {mode.get('name', '(no name)')} of {name}"
            variables = mode.get("vars", {})
            if "CORE_PERIOD_NS" not in variables:
                fail(f"{where} gives its constraints no CORE_PERIOD_NS")
            found.append((f"{where}, CORE_PERIOD_NS",
                          number(self.expand(variables["CORE_PERIOD_NS"], where), f"{where}, CORE_PERIOD_NS")))
        return found


# ----------------------------------------------------------------------
# Design description
# ----------------------------------------------------------------------

def design_period(path):
    try:
        with open(path) as stream:
            content = json.load(stream)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except ValueError as error:
        fail(f"{path} cannot be parsed: {error}")
    clocks = [clock for clock in content.get("clocks") or [] if clock.get("port") == CLOCK]
    if len(clocks) != 1:
        fail(f"{path} gives {len(clocks)} {CLOCK} clocks, not one")
    period = number(clocks[0].get("period_ns"), f"{path}: {CLOCK} period_ns")

    # The RTL takes the grade's period rounded down to a picosecond.
    defines = content.get("defines") or {}
    if DEFINE in defines:
        picoseconds = math.floor(period * 1000 + 1e-6)
        if str(defines[DEFINE]) != str(picoseconds):
            fail(f"{path}: {DEFINE} is {defines[DEFINE]}, but {CLOCK} period_ns {period:g} gives {picoseconds}")
    return period


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def configurations():
    return sorted(path for path in glob.glob("signoff/*.toml")
                  if not path.endswith((".limits.toml", ".project.toml")))


def main():
    paths = sys.argv[1:] or configurations()
    if not paths:
        fail("no sign-off configuration under signoff/")

    print(f"{'configuration':<36} {'design':<28} {'periods':>7} {'ns':>7}")
    for path in paths:
        configuration = Configuration(path)
        expected = design_period(configuration.design)
        found = configuration.periods()
        for where, period in found:
            if abs(period - expected) > 1e-9:
                fail(f"{where} is {period:g} ns, but {CLOCK} in {configuration.design} is {expected:g} ns")
        print(f"{path:<36} {configuration.design:<28} {len(found):>7} {expected:>7g}")

    print()
    print(f"CORE PERIOD PASS {len(paths)} configurations agree with their design descriptions")


main()
