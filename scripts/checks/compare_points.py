#!/usr/bin/env python3
import argparse
import re
import sys


def read_lines(path):
    with open(path) as stream:
        return [line.strip() for line in stream if line.strip() and not line.lstrip().startswith("#")]


def pattern_regex(pattern):
    # Brackets are part of register names, so only * is a wildcard.
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


def main():
    parser = argparse.ArgumentParser(description="Holds the unproved compare points to an expected list.")
    parser.add_argument("expected", help="expected patterns, one a line")
    parser.add_argument("unproved", help="unproved compare points, one a line")
    args = parser.parse_args()

    patterns = read_lines(args.expected)
    points = read_lines(args.unproved)
    if not points and not patterns:
        print("compare points: every point proved, as expected")
        return 0

    regexes = [(pattern, pattern_regex(pattern)) for pattern in patterns]
    used = {pattern: 0 for pattern in patterns}
    unexpected = []
    for point in points:
        matched = [pattern for pattern, regex in regexes if regex.match(point)]
        if not matched:
            unexpected.append(point)
        for pattern in matched:
            used[pattern] += 1
    proved = [pattern for pattern in patterns if used[pattern] == 0]

    # GROUPS
    for pattern in patterns:
        print(f"{used[pattern]:6d}  {pattern}")
    print(f"{len(points)} unproved points under {len(patterns)} expected patterns")

    # VERDICT
    for point in unexpected[:20]:
        print(f"unexpected unproved point: {point}")
    if len(unexpected) > 20:
        print(f"... and {len(unexpected) - 20} more unexpected points")
    for pattern in proved:
        print(f"expected unproved but now proved: {pattern}")
    if unexpected or proved:
        print(f"FAIL: {len(unexpected)} unexpected points, {len(proved)} expected patterns proved")
        return 1
    print("PASS: the unproved points are exactly those expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
