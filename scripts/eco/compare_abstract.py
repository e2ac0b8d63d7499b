#!/usr/bin/env python3
"""Compare the pins, size and obstructions of two abstracts of one macro."""
import argparse
import re
import sys


def read_abstract(path):
    size = None
    pins = {}
    obstructions = []
    pin = None
    layer = None
    in_obs = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (words[1], words[3])
            elif words[0] == "PIN" and pin is None and not in_obs:
                pin = words[1]
                pins[pin] = {"direction": None, "use": None, "shapes": []}
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "END" and in_obs and len(words) == 1:
                in_obs = False
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                rect = (layer, tuple(w for w in words[1:] if w != ";"))
                if pin is not None:
                    pins[pin]["shapes"].append(rect)
                elif in_obs:
                    obstructions.append(rect)
            elif pin is not None and words[0] in ("DIRECTION", "USE"):
                pins[pin][words[0].lower()] = words[1]
    if size is None or not pins:
        sys.exit(f"FAIL abstract_pins: {path} has no SIZE or no PIN")
    for entry in pins.values():
        entry["shapes"].sort()
    return size, pins, sorted(obstructions)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()

    size_before, pins_before, obs_before = read_abstract(args.before)
    size_after, pins_after, obs_after = read_abstract(args.after)

    faults = []
    if size_before != size_after:
        faults.append(f"size {size_before} against {size_after}")
    for name in sorted(set(pins_before) | set(pins_after)):
        if name not in pins_after:
            faults.append(f"pin {name} is missing")
        elif name not in pins_before:
            faults.append(f"pin {name} is new")
        elif pins_before[name] != pins_after[name]:
            faults.append(f"pin {name} differs")
    if obs_before != obs_after:
        faults.append(f"obstructions differ ({len(obs_before)} against {len(obs_after)} shapes)")

    for fault in faults[:20]:
        print(f"FAIL abstract_pins: {fault}")
    if faults:
        print(f"FAIL abstract_pins: {len(faults)} differences between {args.before} and {args.after}")
        sys.exit(1)
    print(f"PASS abstract_pins: size, {len(pins_before)} pins and {len(obs_before)} obstruction shapes "
          f"equal in {args.before} and {args.after}")


if __name__ == "__main__":
    main()
