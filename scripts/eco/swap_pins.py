#!/usr/bin/env python3
import re
import sys


def main():
    source, target, instance, first, second = sys.argv[1:]
    with open(source) as stream:
        text = stream.read()
    found = re.search(rf"^\s*\S+\s+\\?{re.escape(instance)}\s*\((.*?)\);", text, re.S | re.M)
    if not found:
        sys.exit(f"swap_pins: no instance {instance} in {source}")
    body = found.group(1)
    nets = {}
    for pin in (first, second):
        connection = re.search(rf"\.{pin}\(([^)]*)\)", body)
        if not connection:
            sys.exit(f"swap_pins: {instance} has no pin {pin}")
        nets[pin] = connection.group(1)
    if nets[first] == nets[second]:
        sys.exit(f"swap_pins: {first} and {second} of {instance} share net {nets[first]}")
    body = re.sub(rf"\.({first}|{second})\(([^)]*)\)",
                  lambda match: f".{match.group(1)}({nets[second] if match.group(1) == first else nets[first]})", body)
    with open(target, "w") as stream:
        stream.write(text[:found.start(1)] + body + text[found.end(1):])
    print(f"swap_pins: {instance} {first} takes {nets[second]}, {second} takes {nets[first]}")


if __name__ == "__main__":
    main()
