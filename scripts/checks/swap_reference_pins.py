#!/usr/bin/env python3
"""Writes a copy of delivered constraints whose port budgets count from the
reference pins that a sign-off session chose, one pin for each clock.

The hand-off read-back times the delivered constraints on sign-off's own
extraction twice: as delivered, and with this copy, in which only the
reference pins differ. The copy must then give sign-off's slack, and the
difference between the two is what the delivered pin choice moves.
"""
import argparse
import re
import sys

# set_input_delay / set_output_delay with a clock and a reference pin, as
# write_sdc writes them.
BUDGET = re.compile(r"^set_(input|output)_delay\s.*-clock \[get_clocks \{([^}]+)\}\].*"
                    r"-reference_pin \[get_pins \{([^}]+)\}\]")
PIN = re.compile(r"(-reference_pin \[get_pins \{)([^}]+)(\}\])")


def reference_pins(path):
    """{clock: pin} of every port budget in one SDC; an error for a clock with
    two pins or a reference pin that the pattern does not parse."""
    pins = {}
    errors = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if "-reference_pin" not in line:
                continue
            match = BUDGET.match(line)
            if not match:
                errors.append(f"{path}:{number}: a reference pin that is not parsed: {line.strip()[:120]}")
                continue
            clock, pin = match.group(2, 3)
            if pins.setdefault(clock, pin) != pin:
                errors.append(f"{path}: {clock} counts from {pins[clock]} and from {pin}")
    return pins, errors


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("delivered", help="delivered SDC of one mode")
    parser.add_argument("signoff", help="the SDC as sign-off's session of that mode and corner read it")
    parser.add_argument("output", help="the copy with sign-off's reference pins")
    arguments = parser.parse_args()

    delivered, errors = reference_pins(arguments.delivered)
    signoff, more = reference_pins(arguments.signoff)
    errors += more
    if not delivered:
        errors.append(f"{arguments.delivered} has no port budget with a reference pin")
    for clock in sorted(delivered):
        if clock not in signoff:
            errors.append(f"{clock} has no reference pin in {arguments.signoff}")
    if errors:
        for error in errors:
            print(f"FAIL swap_reference_pins: {error}")
        return 1

    lines = []
    swapped = 0
    with open(arguments.delivered) as stream:
        for line in stream:
            match = BUDGET.match(line)
            if match:
                pin = signoff[match.group(2)]
                line = PIN.sub(lambda found: found.group(1) + pin + found.group(3), line)
                swapped += 1
            lines.append(line)
    with open(arguments.output, "w") as stream:
        stream.write("# Written by scripts/checks/swap_reference_pins.py from "
                     f"{arguments.delivered}, with the reference pins of {arguments.signoff}.\n")
        stream.writelines(lines)
    for clock in sorted(delivered):
        print(f"NOTE swap_reference_pins: {clock} from {delivered[clock]} to {signoff[clock]}")
    print(f"PASS swap_reference_pins: {swapped} port budgets written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
