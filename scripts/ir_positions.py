#!/usr/bin/env python3
import json
import re
import sys

ITEM = re.compile(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)")


class Failure(Exception):
    pass


def read_drops(path):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise Failure(f"{path}: {error}")
    if report.get("verdict") not in ("PASS", "OPEN", "PARTIAL", "FAIL"):
        raise Failure(f"{path}: verdict {report.get('verdict')}")
    check = report.get("checks", {}).get("ir")
    if not check:
        raise Failure(f"{path}: no ir check")
    drops = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        found = ITEM.fullmatch(item["text"])
        if not found:
            raise Failure(f"{path}: unread item {item['name']}: {item['text']}")
        percent, limit, millivolts, instance, x, y = found.groups()
        drops[item["name"][5:]] = (item["status"], float(percent), float(limit), float(millivolts),
                                   instance, float(x), float(y))
    if sorted(drops) != ["VDD", "VSS"]:
        raise Failure(f"{path}: rails {sorted(drops)}, not VDD and VSS")
    return check["status"], drops


def main():
    failed = False
    rows = []
    for argument in sys.argv[1:]:
        name, _, path = argument.partition("=")
        try:
            status, drops = read_drops(path)
        except Failure as failure:
            print(f"FAIL ir_position {name}: {failure}")
            failed = True
            continue
        for net, (item_status, percent, limit, millivolts, instance, x, y) in sorted(drops.items()):
            verdict = "PASS" if item_status == "pass" and percent <= limit else "FAIL"
            failed |= verdict == "FAIL"
            print(f"{verdict} ir_position {name}: {net} {percent:.3f} % (at most {limit:g}), "
                  f"{millivolts:.2f} mV at {instance} ({x:g}, {y:g})")
            rows.append((name, net, percent, limit - percent))
        if status != "pass":
            print(f"FAIL ir_position {name}: the ir check is {status}")
            failed = True
    if not sys.argv[1:]:
        print("FAIL ir_position: no run given")
        failed = True
    for net in ("VDD", "VSS"):
        worst = max((row for row in rows if row[1] == net), key=lambda row: row[2], default=None)
        if worst:
            print(f"worst {net}: {worst[2]:.3f} % at position {worst[0]}, margin {worst[3]:.3f} %")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
