#!/usr/bin/env python3
"""Setup of the host address bits sampled in the fabric, from the output of tb/host/pin_delays.py."""
import argparse
import os
import re
import sys

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPO, "tests", "cases")

# Budget of the nine address bits (doc/host_timing.rst, "Budget"), in ns
PERIOD = 10.0
PLL_PHASE = 0.3
HOST_OUTPUT_DELAY = 4.0
INPUT_BUFFER = 1.352
PATH_LIMIT = PERIOD - PLL_PHASE - HOST_OUTPUT_DELAY - INPUT_BUFFER

# Project Trellis timing database, speed grade 7, largest of each triple
LUT_DELAY = 0.208
SETUP = [
    ("DP16KD", re.compile(r"ADB\d+"), 0.189),
    ("TRELLIS_FF", re.compile(r"DI|M|CE"), 0.0),
    ("TRELLIS_FF", re.compile(r"LSR"), 0.356),
]

ADDRESS_BITS = {2, 3, 4, 5, 6, 7, 8, 14, 15}
RAM_PORT = re.compile(r"DP16KD\.ADB\d+")

ROUTE = re.compile(r"^host_a\[(\d+)\] -> (\S+) (\w+)\.(\w+), (\d+) LUTs?, routing (\d+\.\d+) ns$")
ENABLE = re.compile(r"^host_d_oe -> \S+ -> PIO, routing only: \d+\.\d+ ns$")


def setup_of(cell_type, port):
    for known_type, pattern, setup in SETUP:
        if cell_type == known_type and pattern.fullmatch(port):
            return setup
    return None


def check(lines):
    """Problems and the routes with their limits, worst margin first."""
    problems = []
    routes = []
    for number, line in enumerate(lines, 1):
        route = ROUTE.match(line)
        if route:
            pin, cell, cell_type, port, luts, routing = route.groups()
            setup = setup_of(cell_type, port)
            if setup is None:
                problems.append(f"line {number}: no setup figure for {cell_type}.{port} ({cell})")
                continue
            delay = float(routing) + int(luts) * LUT_DELAY
            limit = PATH_LIMIT - setup
            routes.append((limit - delay, int(pin), cell, f"{cell_type}.{port}", int(luts), delay, limit))
        elif not ENABLE.match(line):
            problems.append(f"line {number} does not parse: {line!r}")

    if not routes:
        problems.append("no address route in the input")
        return problems, routes
    seen = {route[1] for route in routes}
    for pin in sorted(ADDRESS_BITS - seen):
        problems.append(f"host_a[{pin}]: no route")
    for pin in sorted(seen - ADDRESS_BITS):
        problems.append(f"host_a[{pin}] reaches the fabric but is not one of the nine completion entry bits")
    for pin in sorted(ADDRESS_BITS & seen):
        if not any(route[1] == pin and RAM_PORT.fullmatch(route[3]) for route in routes):
            problems.append(f"host_a[{pin}] reaches no completion RAM address pin")
    routes.sort()
    for margin, pin, cell, sink, luts, delay, limit in routes:
        if margin < 0:
            problems.append(f"host_a[{pin}] -> {cell} {sink}: {delay:.3f} ns exceeds {limit:.3f} ns")
    return problems, routes


def describe(route):
    margin, pin, cell, sink, luts, delay, limit = route
    return (f"host_a[{pin}] -> {cell} {sink}, {luts} LUT{'' if luts == 1 else 's'}, "
            f"{delay:.3f} ns against {limit:.3f} ns, margin {margin:.3f} ns")


def report(lines):
    problems, routes = check(lines)
    rows = []
    for pin in sorted(ADDRESS_BITS):
        worst = [route for route in routes if route[1] == pin]
        if worst:
            rows.append(describe(worst[0]))
    for problem in problems:
        rows.append(f"FAIL  {problem}")
    worst = f"worst {describe(routes[0])}" if routes else "no address route"
    verdict = "FAIL" if problems else "ok"
    rows.append(f"host address pins: {verdict}, {worst}, {len(routes)} routes, {len(problems)} problems")
    return not problems, rows


# Self-test: the good case must pass, and each change below must fail with its message.
def set_routing(match, routing):
    def change(lines):
        for index, line in enumerate(lines):
            if re.search(match, line):
                lines[index] = re.sub(r"routing \d+\.\d+ ns", f"routing {routing} ns", line)
                return lines
        return None
    return change


def drop(match):
    def change(lines):
        kept = [line for line in lines if not re.search(match, line)]
        return kept if len(kept) < len(lines) else None
    return change


def append(text):
    return lambda lines: lines + [text]


def retype(match, old, new):
    def change(lines):
        for index, line in enumerate(lines):
            if re.search(match, line) and old in line:
                lines[index] = line.replace(old, new)
                return lines
        return None
    return change


SELFTEST_PASSING = [
    ("a fabric register takes 4.300 ns, over the RAM's limit but within its own",
     set_routing(r"TRELLIS_FF\.M, 0 LUTs", "4.300")),
]

SELFTEST_FAILING = [
    ("RAM route over its limit", set_routing(r"DP16KD\.ADB", "4.160"), "4.160 ns exceeds 4.159 ns"),
    ("register route over its limit", set_routing(r"TRELLIS_FF\.M, 0 LUTs", "4.349"), "4.349 ns exceeds 4.348 ns"),
    ("LUTs counted", set_routing(r"TRELLIS_FF\.DI, 2 LUTs", "3.940"), "4.356 ns exceeds 4.348 ns"),
    ("reset setup counted", set_routing(r"TRELLIS_FF\.LSR, 1 LUT", "3.800"), "4.008 ns exceeds 3.992 ns"),
    ("missing bit", drop(r"^host_a\[8\] "), "host_a[8]: no route"),
    ("bit without its RAM route", drop(r"^host_a\[15\] .*DP16KD"), "host_a[15] reaches no completion RAM"),
    ("tenth bit", append("host_a[20] -> host.decode TRELLIS_FF.DI, 1 LUT, routing 1.000 ns"),
     "host_a[20] reaches the fabric but is not one of the nine"),
    ("unknown sink", retype(r"TRELLIS_FF\.M", "TRELLIS_FF.M", "TRELLIS_RAMW.WDI"),
     "no setup figure for TRELLIS_RAMW.WDI"),
    ("unparsed line", append("host_a[3] -> host.completions DP16KD.ADB6: 2.61 ns"), "does not parse"),
    ("nextpnr log line", append("Info: Program finished normally."), "does not parse"),
    ("empty input", lambda lines: [], "no address route in the input"),
    ("enable lines alone", drop(r"^host_a\["), "no address route in the input"),
]


SELFTEST_LATE = "host_a[3] -> host.read_core_LUT4_Z_B_TRELLIS_FF_Q TRELLIS_FF.DI: 4.656 ns exceeds 4.348 ns"


def read_case(name):
    with open(os.path.join(CASES, name)) as handle:
        return [line.rstrip("\n") for line in handle if not line.startswith("#")]


def selftest():
    try:
        good = read_case("host_pins_good.txt")
        late = read_case("host_pins_late.txt")
    except OSError as error:
        print(f"check_host_pins: selftest: {error}")
        return 1
    failures = 0
    passed, rows = report(good)
    if passed:
        print(f"ok    good case passes: {rows[-1]}")
    else:
        print(f"FAIL  good case: {rows}")
        failures += 1
    for name, change in SELFTEST_PASSING:
        lines = change(list(good))
        passed, rows = report(lines) if lines is not None else (False, ["case unchanged"])
        if passed:
            print(f"ok    {name} passes")
        else:
            print(f"FAIL  {name} should pass: {rows[-1]}")
            failures += 1
    passed, rows = report(late)
    if not passed and f"FAIL  {SELFTEST_LATE}" in rows:
        print(f"ok    routed case with a late decode register fails: {SELFTEST_LATE}")
    else:
        print(f"FAIL  routed case with a late decode register not reported as {SELFTEST_LATE!r}; got {rows[-1]}")
        failures += 1
    for name, change, message in SELFTEST_FAILING:
        lines = change(list(good))
        if lines is None:
            print(f"FAIL  {name}: the change does not apply to the good case")
            failures += 1
            continue
        passed, rows = report(lines)
        found = [row for row in rows if row.startswith("FAIL") and message in row]
        if not passed and found:
            print(f"ok    {name} fails: {found[0][6:]}")
        else:
            print(f"FAIL  {name} not reported as {message!r}; got {rows[-1]}")
            failures += 1
    print(f"check_host_pins selftest: {failures} failures")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("delays", nargs="?", help="output of pin_delays.py")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        return selftest()
    if not args.delays:
        parser.error("the output of pin_delays.py is needed")
    try:
        with open(args.delays) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"host address pins: FAIL, {error}")
        return 1
    passed, rows = report(lines)
    print("\n".join(rows))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
