#!/usr/bin/env python3
import re
import sys

OUTPUT = re.compile(r"^\s*output\s+(\[[^\]]*\]\s*)?([^;]+);", re.M)


def main():
    source = sys.argv[1]
    with open(source) as stream:
        text = stream.read()
    module = re.search(r"\bmodule\b.*?\bendmodule\b", text, re.S)
    if not module:
        sys.exit(f"output_buses: no module in {source}")
    for match in OUTPUT.finditer(module.group(0)):
        for name in match.group(2).split(","):
            name = name.strip()
            print(f"{name}[*]" if match.group(1) else name)


if __name__ == "__main__":
    main()
