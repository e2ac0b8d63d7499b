#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys

LEVELS = ("trg_lane", "trg_top")
CORNERS_DELIVERED = ("SS", "TT", "FF")
MODES = ("func", "shift")
CORNERS_TIMED = ("SS", "FF")
SIDES = ("setup", "hold")

# The report's inputs that are copied into the hand-off unchanged.
SAME_AS_REPORTED = {
    "trg_top/trg_top.gds": "trg_top/6_final.gds",
    "trg_lane/trg_lane.lef": "trg_lane.lef",
    "trg_lane/trg_lane_SS.lib": "trg_lane_SS.lib",
    "trg_lane/trg_lane_TT.lib": "trg_lane_TT.lib",
    "trg_lane/trg_lane_FF.lib": "trg_lane_FF.lib",
}

SLACK = re.compile(r"^SLACK (\w+) (\w+) (setup|hold) (-?[\d.]+) ps (\S+)$")
DONE = re.compile(r"^read-back timing (\w+) (\w+): done$")
DERATE = re.compile(r"^set_timing_derate\b.*-(early|late)\b")


def delivered(level):
    names = [f"{level}{suffix}" for suffix in (".gds", ".lef", ".v", ".spef", "_pins.csv")]
    names += [f"{level}_{corner}.lib" for corner in CORNERS_DELIVERED]
    names += [f"{level}_{mode}.sdc" for mode in MODES]
    return [os.path.join(level, name) for name in names]


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def read_log(path, mode, corner):
    """The worst setup and hold slack of one session, with their endpoints."""
    if not os.path.isfile(path):
        return None, f"{path} is missing"
    found = {}
    finished = False
    with open(path, errors="replace") as stream:
        for line in stream:
            slack = SLACK.match(line.rstrip("\n"))
            if slack and slack.group(1, 2) == (mode, corner):
                found[slack.group(3)] = (float(slack.group(4)), slack.group(5))
            done = DONE.match(line.rstrip("\n"))
            if done and done.group(1, 2) == (mode, corner):
                finished = True
    if not finished:
        return None, f"{path} has no line 'read-back timing {mode} {corner}: done', so the session did not finish"
    missing = [side for side in SIDES if side not in found]
    if missing:
        return None, f"{path} has no {' or '.join(missing)} slack"
    return found, None


def main():
    parser = argparse.ArgumentParser(description="Compares the timing of the hand-off views with sign-off's.")
    parser.add_argument("--handoff", required=True, help="folder with trg_lane/ and trg_top/")
    parser.add_argument("--report", required=True, help="sign-off report.json of trg_top")
    parser.add_argument("--delivered", required=True, help="logs of the sessions on the delivered SPEF")
    parser.add_argument("--extracted", required=True, help="logs of the sessions on sign-off's own SPEF")
    parser.add_argument("--swapped", required=True,
                        help="logs of the sessions on sign-off's own SPEF with sign-off's reference pins")
    parser.add_argument("--spef-tolerance", type=float, required=True, help="ps, delivered SPEF against sign-off")
    parser.add_argument("--same-extraction-tolerance", type=float, required=True,
                        help="ps, sign-off's SPEF against sign-off, with either reference pins")
    arguments = parser.parse_args()
    failures = []

    # VIEWS
    missing = [name for level in LEVELS for name in delivered(level)
               if not os.path.isfile(os.path.join(arguments.handoff, name))]
    for name in missing:
        failures.append(f"view {name} is missing from {arguments.handoff}")
    if not missing:
        print(f"PASS handoff views: {sum(len(delivered(level)) for level in LEVELS)} files in {arguments.handoff}")

    for mode in MODES:
        sdc = os.path.join(arguments.handoff, "trg_top", f"trg_top_{mode}.sdc")
        if not os.path.isfile(sdc):
            continue
        with open(sdc) as stream:
            derates = [line.strip() for line in stream if DERATE.match(line)]
        sides = {DERATE.match(line).group(1) for line in derates}
        if sides != {"early", "late"}:
            failures.append(f"{sdc} sets no {' and no '.join(sorted({'early', 'late'} - sides))} derate")
        else:
            print(f"NOTE {mode} derates as delivered: {'; '.join(derates)}")

    # SIGN-OFF REPORT
    try:
        with open(arguments.report) as stream:
            report = json.load(stream)
        figures = report["figures"]
        inputs = report["inputs"]
        print(f"NOTE sign-off report {arguments.report}: {report['name']} {report['verdict']}")
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL handoff_readback: sign-off report not read: {error}")
        return 1

    for name, reported in SAME_AS_REPORTED.items():
        path = os.path.join(arguments.handoff, name)
        keys = [key for key in inputs if key.endswith("/" + reported)]
        if len(keys) != 1:
            failures.append(f"the report lists {len(keys)} inputs ending in {reported}, expected 1")
        elif os.path.isfile(path) and digest(path) != inputs[keys[0]]:
            failures.append(f"{name} is not the {keys[0]} that sign-off judged")

    # SLACK
    print(f"NOTE tolerance {arguments.same_extraction_tolerance:.1f} ps on sign-off's own extraction, with "
          f"sign-off's and with the delivered reference pins, and {arguments.spef_tolerance:.1f} ps on the "
          f"delivered SPEF, which comes from the layout's own extraction")
    for mode in MODES:
        for corner in CORNERS_TIMED:
            for folder, tolerance, parasitics in (
                    (arguments.swapped, arguments.same_extraction_tolerance, "sign-off pins"),
                    (arguments.extracted, arguments.same_extraction_tolerance, "sign-off SPEF"),
                    (arguments.delivered, arguments.spef_tolerance, "delivered SPEF")):
                found, error = read_log(os.path.join(folder, f"{mode}_{corner}.log"), mode, corner)
                if error:
                    failures.append(error)
                    continue
                for side in SIDES:
                    key = f"{side}_slack_{mode}_{corner}_ns"
                    if not isinstance(figures.get(key), (int, float)):
                        failures.append(f"the report has no figure {key}")
                        continue
                    signoff = figures[key] * 1000.0
                    slack, endpoint = found[side]
                    difference = slack - signoff
                    verdict = "PASS" if abs(difference) <= tolerance else "FAIL"
                    print(f"{verdict} {mode} {corner} {side:<5} {parasitics:<14} {slack:8.2f} ps, sign-off "
                          f"{signoff:8.2f} ps, difference {difference:+6.2f} ps (at most {tolerance:.1f}), {endpoint}")
                    if verdict == "FAIL":
                        failures.append(f"{mode} {corner} {side} on the {parasitics} differs by {difference:+.2f} ps")

    for failure in failures:
        print(f"FAIL handoff_readback: {failure}")
    if failures:
        return 1
    print(f"PASS handoff_readback: both modes at {' and '.join(CORNERS_TIMED)} agree with sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
