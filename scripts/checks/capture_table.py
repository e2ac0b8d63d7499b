#!/usr/bin/env python3
import argparse
import csv
import os
import re
import subprocess
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")
BITS = 129
HEADER = ["mode", "corner", "lane", "pin", "flop", "setup_slack_ps", "hold_slack_ps", "late_delay_ps",
          "early_delay_ps", "clock_arrival_ps"]

# BUDGETS
# Slacks are floors, the rest ceilings, all in ps.
FLOORS = {"rx_setup_slack": 0.0, "rx_hold_slack": 0.0}
CEILINGS = {"rx_clk_skew": 80.0, "rx_clk_insertion": 350.0, "rx_data_spread": 40.0}

# The flat timing log rounds to 0.1 ps and the table holds values rounded to
# 0.1 ps, so a spread taken from the table can differ by up to 0.15 ps.
LOG_TOLERANCE_PS = 0.2

LOG_ITEM = re.compile(r"^(PASS|FAIL) (\w+) (\w+) (u_lane\d) (\w+) +(-?[\d.]+) (ps|flops),")
LOG_SUMMARY = re.compile(r"^flat timing (\w+) (\w+): (\d+) failed$")
LOG_PARASITICS = re.compile(r"^NOTE (\w+) (\w+) parasitics (\S+), and (\S+) for each of")
LOG_PERIOD = re.compile(r"^NOTE (\w+) (\w+) core_clk and rx_clk period (\d+) ps$")


class Failure(Exception):
    pass


# FLAT TIMING TABLE
def read_table(path, mode, corner):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    lanes = {}
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header != HEADER:
            raise Failure(f"{path}: header is {header}, expected {','.join(HEADER)}")
        for number, row in enumerate(rows, 2):
            if len(row) != len(HEADER):
                raise Failure(f"{path}:{number}: {len(row)} fields, expected {len(HEADER)}")
            if (row[0], row[1]) != (mode, corner):
                raise Failure(f"{path}:{number}: row of {row[0]} {row[1]} in the {mode} {corner} table")
            try:
                values = [float(value) for value in row[5:]]
            except ValueError:
                raise Failure(f"{path}:{number}: a figure is not a number: {','.join(row[5:])}")
            lanes.setdefault(row[2], []).append((row[3], row[4], *values))
    return lanes


def check_bits(path, lane, rows):
    index = lane[-1]
    expected = {f"rx_data{index}[{bit}]" for bit in range(BITS - 1)} | {f"rx_valid{index}"}
    pins = [row[0] for row in rows]
    flops = {row[1] for row in rows}
    if len(pins) != BITS or set(pins) != expected:
        missing = sorted(expected - set(pins))[:3]
        raise Failure(f"{path}: {lane} has {len(pins)} rows, expected the {BITS} receive bits"
                      + (f" (missing {', '.join(missing)})" if missing else ""))
    if len(flops) != BITS:
        raise Failure(f"{path}: {lane} captures in {len(flops)} flops, expected {BITS}")


# FIGURES
# Each figure is (value, bits), the bits being the worst one, or the late and
# the early end of a spread.
def figures(mode, rows):
    setup = min(rows, key=lambda row: row[2])
    hold = min(rows, key=lambda row: row[3])
    result = {
        "rx_setup_slack": (setup[2], [setup[0]]),
        "rx_hold_slack": (hold[3], [hold[0]]),
    }
    spreads = []
    for column in (4, 5):
        longest = max(rows, key=lambda row: row[column])
        shortest = min(rows, key=lambda row: row[column])
        spreads.append((longest[column] - shortest[column], [longest[0], shortest[0]]))
    result["rx_data_spread"] = max(spreads, key=lambda spread: spread[0])
    if mode == "func":
        latest = max(rows, key=lambda row: row[6])
        earliest = min(rows, key=lambda row: row[6])
        result["rx_clk_skew"] = (latest[6] - earliest[6], [latest[0], earliest[0]])
        result["rx_clk_insertion"] = (latest[6], [latest[0]])
    return result


def within(name, value):
    if name in FLOORS:
        return value >= FLOORS[name]
    return value <= CEILINGS[name]


# FLAT TIMING LOG
def read_log(path, mode, corner):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    items = {}
    finished = False
    parasitics = None
    period = None
    with open(path, errors="replace") as stream:
        for line in stream:
            line = line.rstrip("\n")
            item = LOG_ITEM.match(line)
            if item and item.group(4) in LANES:
                if item.group(2, 3) != (mode, corner):
                    raise Failure(f"{path}: line of {item.group(2)} {item.group(3)} in the {mode} {corner} log")
                items[(item.group(4), item.group(5))] = float(item.group(6))
            summary = LOG_SUMMARY.match(line)
            if summary and summary.group(1, 2) == (mode, corner):
                finished = True
            note = LOG_PARASITICS.match(line)
            if note and note.group(1, 2) == (mode, corner):
                parasitics = note.group(3, 4)
            note = LOG_PERIOD.match(line)
            if note and note.group(1, 2) == (mode, corner):
                period = int(note.group(3))
    if not finished:
        raise Failure(f"{path} has no line 'flat timing {mode} {corner}: N failed', so the run did not finish")
    if parasitics is None:
        raise Failure(f"{path} names no parasitics")
    # Only func mode runs the functional clocks.
    if mode == "func" and period is None:
        raise Failure(f"{path} names no clock period")
    return items, parasitics, period


# COMMIT
def commit(output):
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
        status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        raise Failure(f"no commit from git: {error}")
    generated = os.path.normpath(output)
    changed = sorted(line[3:] for line in status.stdout.splitlines() if line[3:] != generated)
    return head.stdout.strip() + (f" with changes to {', '.join(changed)}" if changed else "")


# The results are named by their path in the checkout, with the build folder
# as build/ wherever it really lies.
def repository_path(path, build):
    path = os.path.normpath(path)
    if not os.path.isabs(path) and not path.startswith(".."):
        return path
    for root, name in ((os.path.realpath(build), "build"), (os.getcwd(), ".")):
        inside = os.path.relpath(os.path.realpath(path), root)
        if not inside.startswith(".."):
            return os.path.normpath(os.path.join(name, inside))
    raise Failure(f"{path} lies outside the checkout and the build folder {build}")


# TABLE
ROWS = [
    ("func", "rx_setup_slack", "rx setup slack", "at least 0 ps"),
    ("func", "rx_hold_slack", "rx hold slack", "at least 0 ps"),
    ("shift", "rx_hold_slack", "rx hold slack, shift mode", "at least 0 ps"),
    ("func", "rx_clk_skew", "rx_clk skew over the 129 capture flops", "at most 80 ps"),
    ("func", "rx_clk_insertion", "rx_clk insertion", "at most 350 ps"),
    ("func", "rx_data_spread", "data spread, pin to flop, over the 129 bits", "at most 40 ps"),
]


def cell(name, value, bits):
    sign = "+" if name in FLOORS and value >= 0 else ""
    text = f"{sign}{value:.1f} ps ({' / '.join(f'``{bit}``' for bit in bits)})"
    return text if within(name, value) else f"**{text}, over**"


def write_table(path, results, revision, target, folder, parasitics, period, over):
    lines = [
        ".. Generated file: edit scripts/checks/capture_table.py, not this table.",
        "",
        "This table is generated by ``scripts/checks/capture_table.py`` (``make check-capture-table``) from the",
        f"tables and logs in ``{folder}``, which flat timing wrote in ``make {target}`` at",
        f"commit {revision}, with core_clk and rx_clk at {period} ps. The run read the parasitics",
        f"``{parasitics[0]}`` and ``{parasitics[1]}``.",
        "Each figure names its worst bit by the top's pin. Skew names the latest and the earliest bit at the",
        "capture flops, and spread the bits with the longest and the shortest delay from pin to flop.",
        "",
    ]
    for corner in CORNERS:
        lines += [
            f".. list-table:: Receive capture at {corner}, func mode unless marked",
            "   :header-rows: 1",
            "",
            "   * - Figure",
            "     - Budget",
        ]
        lines += [f"     - {lane}" for lane in LANES]
        for mode, name, label, budget in ROWS:
            lines += [f"   * - {label}", f"     - {budget}"]
            for lane in LANES:
                value, bits = results[(mode, corner, lane)][name]
                lines.append(f"     - {cell(name, value, bits)}")
        lines.append("")
    if over:
        lines.append(f"{len(over)} figures are over their budget: {', '.join(over)}.")
    else:
        lines.append("Every figure is within its budget.")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Per-lane receive capture table from flat timing.")
    parser.add_argument("--results", required=True, help="folder of MODE_CORNER.csv and .log")
    parser.add_argument("--output", required=True)
    parser.add_argument("--target", default="check-capture-table")
    parser.add_argument("--build", default="build", help="the build folder, named build/ in the table")
    arguments = parser.parse_args()

    failures = []
    results = {}
    parasitics = set()
    periods = set()
    for mode in MODES:
        for corner in CORNERS:
            stem = os.path.join(arguments.results, f"{mode}_{corner}")
            try:
                lanes = read_table(stem + ".csv", mode, corner)
                items, files, period = read_log(stem + ".log", mode, corner)
            except Failure as error:
                failures.append(str(error))
                continue
            parasitics.add(files)
            if period is not None:
                periods.add(period)
            for lane in LANES:
                if lane not in lanes:
                    failures.append(f"{mode} {corner} {lane} is absent from {stem}.csv")
                    continue
                try:
                    check_bits(stem + ".csv", lane, lanes[lane])
                except Failure as error:
                    failures.append(str(error))
                    continue
                found = figures(mode, lanes[lane])
                for name, (value, bits) in found.items():
                    logged = items.get((lane, name))
                    if logged is None:
                        failures.append(f"{mode} {corner} {lane} {name} is not in {stem}.log")
                    elif abs(logged - value) > LOG_TOLERANCE_PS:
                        failures.append(f"{mode} {corner} {lane} {name} is {value:.1f} ps in {stem}.csv "
                                        f"but {logged:.1f} ps in {stem}.log")
                results[(mode, corner, lane)] = found
            for lane in set(lanes) - set(LANES):
                failures.append(f"{mode} {corner}: unexpected instance {lane} in {stem}.csv")

    over = []
    for (mode, corner, lane), found in sorted(results.items()):
        for name, (value, bits) in found.items():
            verdict = "PASS" if within(name, value) else "FAIL"
            budget = f"at least {FLOORS[name]:.0f}" if name in FLOORS else f"at most {CEILINGS[name]:.0f}"
            print(f"{verdict} {mode} {corner} {lane} {name:<17} {value:8.1f} ps, {budget} ps, {' / '.join(bits)}")
            if verdict == "FAIL":
                over.append(f"{mode} {corner} {lane} {name}")

    if failures or len(parasitics) != 1 or len(periods) != 1:
        for failure in failures:
            print(f"FAIL capture_table: {failure}")
        if len(parasitics) > 1:
            print(f"FAIL capture_table: the runs read different parasitics: {sorted(parasitics)}")
        if len(periods) > 1:
            print(f"FAIL capture_table: the runs timed different clock periods: {sorted(periods)} ps")
        print(f"FAIL capture_table: {arguments.output} not written")
        return 1

    try:
        revision = commit(arguments.output)
        folder = repository_path(arguments.results, arguments.build)
        parasitics = [repository_path(name, arguments.build) for name in parasitics.pop()]
    except Failure as error:
        print(f"FAIL capture_table: {error}")
        return 1
    write_table(arguments.output, results, revision, arguments.target, folder, parasitics, periods.pop(), over)
    if over:
        print(f"FAIL capture_table: {len(over)} figures over budget, written to {arguments.output}")
        return 1
    print(f"PASS capture_table: {len(LANES)} lanes at {' and '.join(CORNERS)}, every figure within budget, "
          f"written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
