#!/usr/bin/env python3
import re
import sys


def main():
    source, target, *ports = sys.argv[1:]
    with open(source) as stream:
        text = stream.read()
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"remove_ports: no module header in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"remove_ports: {port} is not a port of {source}")
        names.remove(port)
    text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]
    for port in ports:
        # The declaration becomes a wire, so the logic behind the port stays.
        text, count = re.subn(rf"\boutput(\s+(?:\[[^\]]*\]\s*)?{re.escape(port)}\s*;)", r"wire\1", text, count=1)
        if count != 1:
            sys.exit(f"remove_ports: {port} is not declared as an output in {source}")
    with open(target, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
