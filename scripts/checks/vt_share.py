#!/usr/bin/env python3
import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count(path):
    """Counts the standard cells of a DEF by threshold flavour."""
    flavours = {"L": 0, "R": 0, "SL": 0}
    macros = 0
    declared = None
    found = 0
    inside = False
    with open(path) as definition:
        for number, line in enumerate(definition, 1):
            if line.startswith("COMPONENTS"):
                inside = True
                declared = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside or not line.strip() or line.lstrip().startswith("+"):
                continue
            match = COMPONENT.match(line)
            if not match:
                raise ValueError(f"{path}:{number}: line not understood: {line.strip()}")
            found += 1
            master = match.group(2)
            if PHYSICAL_ONLY.match(master):
                continue
            flavour = FLAVOUR.search(master)
            if flavour:
                flavours[flavour.group(1)] += 1
            else:
                macros += 1
    if declared is None or found != declared:
        raise ValueError(f"{path}: {found} components read, {declared} declared")
    return flavours, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
    parser.add_argument("definitions", nargs="+", help="LEVEL=DEF")
    arguments = parser.parse_args()

    failures = 0
    for entry in arguments.definitions:
        level, _, path = entry.partition("=")
        try:
            flavours, macros = count(path)
        except (OSError, ValueError) as error:
            print(f"FAIL slvt_share {level}: {error}")
            failures += 1
            continue
        cells = sum(flavours.values())
        if cells == 0:
            print(f"FAIL slvt_share {level}: no standard cells in {path}")
            failures += 1
            continue
        share = 100.0 * flavours["SL"] / cells
        verdict = "PASS" if share <= arguments.limit else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} slvt_share {level} {share:.1f}% ({flavours['SL']} of {cells} cells, "
              f"LVT {flavours['L']}, RVT {flavours['R']}, {macros} macros aside), at most {arguments.limit:g}%")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
