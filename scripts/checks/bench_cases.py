#!/usr/bin/env python3
import json
import sys
import tomllib


def cases(plusargs, source):
    found = []
    for plusarg in plusargs:
        if not plusarg.startswith("+case="):
            sys.exit(f"bench_cases: {source} has the plusarg {plusarg}, not a case")
        found.append(plusarg.split("=", 1)[1])
    return found


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: bench_cases.py DESIGN_JSON CONFIG_TOML...")
    with open(sys.argv[1]) as handle:
        names = cases(json.load(handle)["bench"]["plusargs"], sys.argv[1])
    for path in sys.argv[2:]:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
        benches = config.get("extra_bench", [])
        if not benches:
            sys.exit(f"bench_cases: {path} has no extra bench")
        for bench in benches:
            for name in cases(bench.get("plusargs", []), path):
                if name not in names:
                    names.append(name)
    print(" ".join(names))


if __name__ == "__main__":
    main()
