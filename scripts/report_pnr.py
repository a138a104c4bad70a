#!/usr/bin/env python3
"""Routed timing of every seed against the release criterion."""
import argparse
import json
import os
import re
import shutil
import sys
import tempfile

import check_host_pins

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Clocks of the criterion: project name, nextpnr net without $glbnet$, target in MHz
CLOCKS = [
    ("clk_core", "clk_core", 75.0),
    ("clk_host", "clk_host", 100.0),
    ("clk_tx", "synth_clk$TRELLIS_IO_IN", 125.0),
    ("clk_rx[0]", "clk_rx[0]", 125.0),
    ("clk_rx[1]", "clk_rx[1]", 125.0),
    ("clk_rx[2]", "clk_rx[2]", 125.0),
    ("clk_rx[3]", "clk_rx[3]", 125.0),
    ("clk_osc", "clk_osc$TRELLIS_IO_IN", 25.0),
]
CRITERION_NETS = {net for _, net, _ in CLOCKS}
OTHER_SEEDS_NEEDED = 3
SHOWN_HOLD_PATHS = 10
UTILISATION = ["TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_RAMW", "TRELLIS_IO", "EHXPLLL"]

# Lines of the timing section after routing
NUMBER = r"-?\d+\.\d+"
FMAX = re.compile(r"^(Info|Warning|ERROR): Max frequency for clock +'([^']+)': (" + NUMBER +
                  r") MHz \((PASS|FAIL) at (" + NUMBER + r") MHz\)$")
CROSS_FMAX = re.compile(r"^(Info|Warning|ERROR): Max frequency for +(.+?) -> (.+?): (\S+) MHz "
                        r"\((PASS|FAIL) at (" + NUMBER + r") MHz\)$")
HOLD_COUNT = re.compile(r"^Info: (\d+) Hold/min time violations \(showing (\d+) worst paths\):$")
HOLD_PATH = re.compile(r"^(Info|Warning|ERROR): Hold/min time violation for "
                       r"(clock '[^']+'|path '[^']+' -> '[^']+'):$")
CLOSING = re.compile(r"^(\d+) warnings?, (\d+) errors?$")
ROUTED = re.compile(r"^Info: Routing complete\.$")
KNOWN_LINES = [re.compile(pattern) for pattern in (
    r"^\s*$",
    r"^Info: Router1 time " + NUMBER + r"s$",
    r"^Info: Checksum: 0x[0-9a-f]+$",
    r"^Info: Critical path report for clock '[^']+' \((posedge|negedge) -> (posedge|negedge)\):$",
    r"^Info: Critical path report for cross-domain path '[^']+' -> '[^']+':$",
    r"^Info: +type +curr +total +name$",
    r"^Info: +(clk-to-q|routing|logic|setup|source|hold|clk-to-clk|clk-skew) +" + NUMBER + " +" + NUMBER +
    r" (Source|Net) .*$",
    r"^Info: +Sink \S.*$",
    r"^Info: +Defined in:$",
    r"^Info: {10,}\S+:\d+\.\d+-\d+\.\d+$",
    r"^Info: " + NUMBER + " ns logic, " + NUMBER + " ns routing$",
    r"^Info: Clock to clock delay .+ -> .+: " + NUMBER + " ns$",
    r"^Info: Clock '[^']+' has no interior paths$",
    r"^Info: No Fmax available; no interior timing paths found in design\.$",
    r"^Info: Max delay .+ -> .+: " + NUMBER + " ns$",
    r"^Info: Slack histogram:$",
    r"^Info: +legend: \* represents \d+ endpoint\(s\)$",
    r"^Info: +\+ represents \[1,\d+\) endpoint\(s\)$",
    r"^Info: \[ *-?\d+, *-?\d+\) \|\**[+ ]?$",
    r"^Warning: .+$",
    r"^Info: Program finished normally\.$",
)]


class Seed:
    def __init__(self, seed):
        self.seed = seed
        self.exit_code = None
        self.clocks = {}
        self.hold = None
        self.errors = None
        self.problems = []
        self.misses = []
        self.utilisation = {}
        self.address_pins = "missing"

    def meets(self):
        return not self.problems and not self.misses


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError:
        return None


def clock_name(net):
    return net[len("$glbnet$"):] if net.startswith("$glbnet$") else net


def near(a, b, tolerance):
    return abs(a - b) <= tolerance


def parse_log(result, lines):
    routed = [index for index, line in enumerate(lines) if ROUTED.match(line)]
    if not routed:
        result.problems.append("no timing section after routing (routing never completed)")
        return {}
    section = lines[routed[-1] + 1:]
    if not any(FMAX.match(line) or CROSS_FMAX.match(line) for line in section):
        result.problems.append("no timing section after routing (no clock figures)")
        return {}

    figures = {}
    hold_count = None
    hold_paths = 0
    error_lines = sum(1 for line in lines if line.startswith("ERROR:"))
    closing = None
    for line in section:
        fmax = FMAX.match(line)
        cross = CROSS_FMAX.match(line)
        hold_head = HOLD_COUNT.match(line)
        hold_path = HOLD_PATH.match(line)
        counts = CLOSING.match(line)
        if fmax:
            _, net, achieved, verdict, constraint = fmax.groups()
            figures[clock_name(net)] = (float(achieved), float(constraint), verdict == "PASS")
        elif cross:
            _, launch, capture, achieved, verdict, constraint = cross.groups()
            if verdict != "PASS":
                result.misses.append(f"{launch.strip()} -> {capture.strip()} {achieved} MHz against {constraint}")
        elif hold_head:
            hold_count = int(hold_head.group(1))
        elif hold_path:
            hold_paths += 1
        elif counts:
            closing = (int(counts.group(1)), int(counts.group(2)))
        if (fmax or cross or hold_path) and line.startswith("Warning:"):
            result.problems.append(f"timing failure logged as a warning, so the run allowed failures: {line!r}")
        if not (fmax or cross or hold_head or hold_path or counts) and not any(
                pattern.match(line) for pattern in KNOWN_LINES):
            result.problems.append(f"unparsed line in the timing section: {line!r}")
            return {}

    # nextpnr prints the hold count only when it is not zero, and every hold
    # violation is also an error. So zero is taken only from a finished run
    # whose error count is fully accounted for by the lines read here.
    if closing is None:
        result.problems.append("no closing warning and error count (nextpnr did not finish)")
        return figures
    result.errors = closing[1]
    if result.errors != error_lines:
        result.problems.append(f"closing count gives {result.errors} errors, the log has {error_lines} ERROR lines")
    if hold_count is None and hold_paths:
        result.problems.append(f"hold violation paths without their count: {hold_paths}")
    elif hold_count is not None and hold_paths != min(hold_count, SHOWN_HOLD_PATHS):
        result.problems.append(f"hold count {hold_count} disagrees with {hold_paths} listed paths")
    result.hold = hold_count or 0
    if result.hold:
        result.misses.append(f"hold violations: {result.hold}")

    if any("unconstrained in LPF" in line for line in lines):
        result.problems.append("an I/O was placed without an LPF location")
    return figures


def evaluate_seed(folder, seed):
    result = Seed(seed)
    log_path = os.path.join(folder, f"seed{seed}.log")
    report_path = os.path.join(folder, f"seed{seed}.json")
    rc_path = os.path.join(folder, f"seed{seed}.rc")

    # A seed over the address pin budget misses like one over a clock. The
    # pnr target also fails on the check itself, so a missing list is shown
    # here but caught there.
    delays_text = read_text(os.path.join(folder, f"seed{seed}.pin_delays.txt"))
    if delays_text is not None:
        pin_problems, routes = check_host_pins.check(delays_text.splitlines())
        margin = f"{routes[0][0]:.3f} " if routes else ""
        result.address_pins = margin + ("FAIL" if pin_problems else "ok")
        if pin_problems:
            result.misses.append(f"host address pins {margin.strip() or 'unparsed'} ns margin")

    rc_text = read_text(rc_path)
    if rc_text is None:
        result.problems.append(f"seed{seed}.rc missing")
    elif not re.fullmatch(r"\d+\s*", rc_text):
        result.problems.append(f"seed{seed}.rc does not hold an exit code: {rc_text.strip()!r}")
    else:
        result.exit_code = int(rc_text)

    log_text = read_text(log_path)
    if log_text is None:
        result.problems.append(f"seed{seed}.log missing")
        log_figures = {}
    else:
        log_figures = parse_log(result, log_text.splitlines())

    report_text = read_text(report_path)
    report = None
    if report_text is None:
        result.problems.append(f"seed{seed}.json missing")
    else:
        try:
            report = json.loads(report_text)
            report_figures = {clock_name(net): (float(value["achieved"]), float(value["constraint"]))
                              for net, value in report["fmax"].items()}
            result.utilisation = {name: (cell["used"], cell["available"])
                                  for name, cell in report.get("utilization", {}).items()}
        except (ValueError, KeyError, TypeError) as error:
            result.problems.append(f"seed{seed}.json does not parse: {error}")
            report = None
    if log_text is None or report is None or result.problems and not log_figures:
        return result

    # Clocks: the log and the report must agree, and carry exactly the criterion's clocks
    for net in sorted(set(log_figures) | set(report_figures)):
        if net not in CRITERION_NETS:
            result.problems.append(f"clock {net} is not a clock of the criterion")
    for name, net, target in CLOCKS:
        if net not in log_figures:
            result.problems.append(f"clock {name} missing from the log")
            continue
        if net not in report_figures:
            result.problems.append(f"clock {name} missing from the report")
            continue
        achieved, constraint, passed = log_figures[net]
        report_achieved, report_constraint = report_figures[net]
        if not near(achieved, report_achieved, 0.006) or not near(constraint, report_constraint, 0.006):
            result.problems.append(f"clock {name}: log gives {achieved:.2f} against {constraint:.2f} MHz, "
                                   f"report {report_achieved:.2f} against {report_constraint:.2f}")
        if not near(report_constraint, target, target * 1e-3):
            result.problems.append(f"clock {name} constrained at {report_constraint:.2f} MHz, not {target:.2f}")
        met = passed and report_achieved >= target
        result.clocks[name] = (report_achieved, met)
        if not met:
            result.misses.append(f"{name} {report_achieved:.2f} MHz against {target:.2f}")

    if result.exit_code not in (None, 0):
        if result.errors or result.misses:
            result.misses.append(f"nextpnr exit code {result.exit_code}")
        else:
            result.problems.append(f"nextpnr exit code {result.exit_code} with no error in the log")
    if result.exit_code == 0 and result.errors:
        result.problems.append(f"nextpnr exit code 0, but errors in the log: {result.errors}")
    return result


def verdict(results):
    first, others = results[0], results[1:]
    if len(others) < OTHER_SEEDS_NEEDED:
        return False, (f"criterion not met: it needs the committed seed and {OTHER_SEEDS_NEEDED} others, "
                       f"{len(others)} others given")
    passing = [str(result.seed) for result in others if result.meets()]
    if not first.meets():
        return False, f"criterion not met: committed seed {first.seed} does not meet"
    if not passing:
        return False, f"criterion not met: seed {first.seed} meets, no other seed does"
    return True, (f"criterion met: committed seed {first.seed} and seed{'s' if len(passing) > 1 else ''} "
                  f"{', '.join(passing)} meet every clock and hold")


def table(results):
    width = 20
    rows = ["clock        target MHz  " + "".join(f"seed {result.seed}".ljust(width) for result in results)]
    for name, _, target in CLOCKS:
        cells = []
        for result in results:
            if name in result.clocks:
                achieved, met = result.clocks[name]
                cells.append(f"{achieved:7.2f} {'met' if met else 'FAIL'}".ljust(width))
            else:
                cells.append("missing".ljust(width))
        rows.append(f"{name:12s} {target:10.2f}  " + "".join(cells))

    def row(label, value):
        rows.append(f"{label:25s}" + "".join(value(result).ljust(width) for result in results))

    row("hold violations", lambda result: "unknown" if result.hold is None else str(result.hold))
    row("nextpnr errors", lambda result: "unknown" if result.errors is None else str(result.errors))
    row("nextpnr exit code", lambda result: "missing" if result.exit_code is None else str(result.exit_code))
    row("address pin margin ns", lambda result: result.address_pins)
    row("seed result", lambda result: "meets" if result.meets() else "incomplete" if result.problems else "misses")
    for cell in UTILISATION:
        row(cell, lambda result: "{} / {}".format(*result.utilisation[cell]) if cell in result.utilisation else "-")
    for result in results:
        for problem in result.problems:
            rows.append(f"seed {result.seed}: incomplete: {problem}")
        for miss in result.misses:
            rows.append(f"seed {result.seed}: misses: {miss}")
    return rows


def evaluate(folder, seeds):
    results = [evaluate_seed(folder, seed) for seed in seeds]
    met, line = verdict(results)
    complete = not any(result.problems for result in results)
    if not complete:
        line += "; report incomplete, so it fails whatever the figures"
    late = [str(result.seed) for result in results if result.address_pins != "missing"
            and not result.address_pins.endswith(" ok")]
    notes = [f"address pin check fails on seed{'s' if len(late) > 1 else ''} {', '.join(late)}"] if late else []
    return met and complete, table(results) + notes + [line], results


def selftest(cases):
    scenarios_path = os.path.join(cases, "pnr_scenarios.txt")
    text = read_text(scenarios_path)
    if text is None:
        print(f"report_pnr: selftest: {scenarios_path} missing")
        return 1
    failures = 0
    checked = 0
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split("|")]
        if len(fields) != 3 or fields[0] not in ("pass", "fail") or not fields[2]:
            print(f"FAIL  pnr_scenarios.txt line {number} does not parse: {line!r}")
            failures += 1
            continue
        expect, reason, seeds = fields[0] == "pass", fields[1], fields[2].split()
        checked += 1
        with tempfile.TemporaryDirectory() as folder:
            usable = True
            for seed, spec in enumerate(seeds, 1):
                match = re.fullmatch(r"([\w-]+)\+([\w-]+):(\S+)", spec)
                if not match:
                    print(f"FAIL  pnr_scenarios.txt line {number}: bad seed {spec!r}")
                    usable = False
                    break
                for case, suffix in ((match.group(1), "log"), (match.group(2), "json")):
                    if case == "-":
                        continue
                    source = os.path.join(cases, f"pnr_{case}.{suffix}")
                    if not os.path.exists(source):
                        print(f"FAIL  pnr_scenarios.txt line {number}: {source} missing")
                        usable = False
                        continue
                    shutil.copy(source, os.path.join(folder, f"seed{seed}.{suffix}"))
                if match.group(3) != "-":
                    with open(os.path.join(folder, f"seed{seed}.rc"), "w") as handle:
                        handle.write(match.group(3) + "\n")
            if not usable:
                failures += 1
                continue
            passed, lines, _ = evaluate(folder, list(range(1, len(seeds) + 1)))
        found = [entry for entry in lines if reason in entry]
        if passed != expect:
            print(f"FAIL  {fields[2]}: expected to {fields[0]}, but {'passes' if passed else 'fails'}: {lines[-1]}")
            for entry in lines:
                if entry.startswith("seed "):
                    print(f"      {entry}")
            failures += 1
        elif not found:
            print(f"FAIL  {fields[2]}: {'passes' if passed else 'fails'}, but without '{reason}'")
            for entry in lines:
                if entry.startswith("seed ") or entry.startswith("criterion"):
                    print(f"      {entry}")
            failures += 1
        else:
            print(f"{fields[0]:5s} {fields[2]}: {found[0]}")
    if checked < 2:
        print("FAIL  fewer than two scenarios in pnr_scenarios.txt")
        failures += 1
    print(f"report_pnr selftest: {checked} scenarios, {failures} wrong")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", nargs="?", help="place-and-route folder with seedN.log, seedN.json, seedN.rc")
    parser.add_argument("seeds", nargs="*", help="seeds, the committed seed first")
    parser.add_argument("--summary", help="where to write the summary (default FOLDER/summary.txt)")
    parser.add_argument("--selftest", action="store_true", help="run the scenarios of tests/cases/pnr_scenarios.txt")
    parser.add_argument("--cases", default=os.path.join(REPO, "tests", "cases"))
    args = parser.parse_args()
    if args.selftest:
        return selftest(args.cases)
    if not args.folder or not args.seeds:
        parser.error("give the place-and-route folder and at least one seed")

    passed, lines, _ = evaluate(args.folder, args.seeds)
    print("\n".join(lines))
    with open(args.summary or os.path.join(args.folder, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
