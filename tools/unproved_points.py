#!/usr/bin/env python3
import argparse
import json
import re
import sys

# eqcheck names a register point by its cell and pin, such as
# u_fifo.rd_data[0]$_DFF_P_:data. The summary keeps the register name alone.
CELL_SUFFIX = re.compile(r"\$_[A-Z0-9]+_[A-Z0-9_]*$")
OPEN_REASONS = {"budget-exhausted", "no-proof"}


def register_group(point):
    name = point.rsplit(":", 1)[0] if ":" in point else point
    return re.sub(r"\[\d+\]", "[*]", CELL_SUFFIX.sub("", name))


def main():
    parser = argparse.ArgumentParser(description="Reads the outcome of an eqcheck report.")
    parser.add_argument("report", help="report_json of the run")
    parser.add_argument("--registers", action="store_true",
                        help="also print the register groups that the diagnosis names")
    args = parser.parse_args()

    with open(args.report) as stream:
        report = json.load(stream)
    verdict = report.get("verdict")
    reasons = {reason.get("code") for reason in report.get("reasons") or []}

    # OUTCOME
    # One line: equal, differs PORT, or open where the budget ran out.
    if verdict == "EQUIVALENT":
        print("equal")
    elif verdict == "NOT-EQUIVALENT":
        differences = (report.get("comparison") or {}).get("differences", [])
        if not differences:
            sys.exit("unproved_points: a difference without an output")
        print(f"differs {differences[0]['candidate']}")
    elif verdict == "INCONCLUSIVE" and reasons and reasons <= OPEN_REASONS:
        print("open")
    else:
        sys.exit(f"unproved_points: the run ended {verdict}: {report.get('why')}")

    # REGISTERS
    # The diagnosis looks at the registers within what is left of the budget,
    # so it is a guide and not a proof.
    if args.registers:
        diagnosis = report.get("diagnosis") or {}
        groups = {}
        for entry in diagnosis.get("failing", []):
            group = register_group(entry["candidate"])
            groups[group] = groups.get(group, 0) + 1
        print(f"registers that differ {diagnosis.get('failing_found', 0)}, named {len(diagnosis.get('failing', []))},"
              f" undecided {diagnosis.get('undecided', 0)}")
        for group, count in sorted(groups.items()):
            print(f"{count:6d}  {group}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
