#!/usr/bin/env python3
import argparse
import os
import re

import netlist

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
LOCKUP = re.compile(r"^DLL")
CLOCK_GATE = re.compile(r"^ICG")
SYNC_FIRST_STAGE = re.compile(r"_sync\.stage1\b")
SPARE_PREFIX = os.environ["SPARE_PREFIX"]


def clock_root(module, scope, instance):
    """Names the cell that starts the clock tree of an instance's CLK pin.

    Tree buffers and clock gates are crossed, so the root is the test clock
    mux of the domain, or a port where the clock comes from outside.
    """
    net = module.instances[instance][1].get("CLK")
    while net is not None:
        driver = module.drivers.get(net)
        if driver is None:
            return f"{scope}/{net}".lstrip("/")
        name, pin = driver
        master, pins = module.instances[name]
        if (BUFFER.match(master) or INVERTER.match(master)) and pin == "Y":
            net = pins.get("A")
        elif CLOCK_GATE.match(master) and pin == "GCLK":
            net = pins.get("CLK")
        else:
            return f"{scope}/{name}".lstrip("/")
    return None


def follow(modules, module, net, path, scope, visited, state):
    """Walks one chain from a net to the module's next scan output port.

    Returns the flop count, the number of inversions on the way, the port
    reached and the full name of the last flop. Buffers, inverters and lockup
    latches on the way are crossed, and a lane instance is entered when its
    netlist was read. state holds the clock root of the last flop and the
    lockup latches met and missed so far.
    """
    flops = 0
    inversions = 0
    last = None
    while True:
        frontier = [(net, 0, ())]
        seen = set()
        found = []
        while frontier:
            current, parity, latches = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if module.ports.get(current) == "output" and current.startswith("scan_out["):
                found.append(("port", current, parity, latches))
            for instance, pin in module.loads.get(current, []):
                master, pins = module.instances[instance]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", instance, parity, latches))
                elif BUFFER.match(master) and pin == "A":
                    frontier.append((pins["Y"], parity, latches))
                elif INVERTER.match(master) and pin == "A":
                    frontier.append((pins["Y"], parity ^ 1, latches))
                elif LOCKUP.match(master) and pin == "D":
                    frontier.append((pins["Q"], parity, latches + (instance,)))
                elif master in modules and pin.startswith("scan_in["):
                    found.append(("block", (instance, pin), parity, latches))
        if len(found) != 1:
            names = ", ".join(str(item[1]) for item in found) or "nothing"
            netlist.fail(f"{path}: the chain at net {net} reaches {names}")
        kind, target, parity, latches = found[0]
        inversions += parity
        state["latches"] += len(latches)
        if kind == "port":
            return flops, inversions, target, last
        if kind == "flop":
            if (scope, target) in visited:
                netlist.fail(f"{path}: {target} is met twice")
            visited.add((scope, target))

            # A change of clock tree needs a lockup latch on the tree of the
            # flop before it.
            root = clock_root(module, scope, target)
            previous = state["root"]
            if previous is not None and root != previous:
                state["crossings"] += 1
                latch_roots = [clock_root(module, scope, latch) for latch in latches]
                if previous not in latch_roots:
                    entered = f"{scope}/{target}".lstrip("/")
                    state["faults"].append(f"{path} enters {entered} from {previous} to {root} "
                                           f"without a lockup latch clocked from {previous}")
            state["root"] = root

            flops += 1
            last = f"{scope}/{target}".lstrip("/")
            inversions += 1
            net = module.instances[target][1].get("QN")
            if net is None:
                netlist.fail(f"{path}: {target} has no QN connection")
            continue
        instance, pin = target
        master, pins = module.instances[instance]
        inner = modules[master]
        inner_flops, inner_inversions, port, inner_last = follow(modules, inner, pin, f"{path}/{instance}",
                                                                 f"{scope}/{instance}", visited, state)
        flops += inner_flops
        last = inner_last or last
        inversions += inner_inversions
        net = pins.get(port)
        if net is None:
            netlist.fail(f"{path}/{instance}: {port} is not connected")


def unused_spare(module, name):
    """Tells whether an instance is a spare cell whose output drives nothing.

    Spare flops wait off the chains for a metal-only fix, with their inputs
    tied. One that a fix has taken drives a net and counts like any flop.
    """
    if not name.startswith(SPARE_PREFIX):
        return False
    net = module.instances[name][1].get("QN")
    return net is None or not module.loads.get(net)


def count_scan_flops(modules, module):
    total = 0
    spares = 0
    for name, (master, _) in module.instances.items():
        if SCAN_FLOP.match(master) and unused_spare(module, name):
            spares += 1
        elif SCAN_FLOP.match(master):
            total += 1
        elif master in modules:
            inner_total, inner_spares = count_scan_flops(modules, modules[master])
            total += inner_total
            spares += inner_spares
    return total, spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True, help="folder for the include files of the shift testbench")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    try:
        modules = netlist.read(arguments.netlists)
    except (OSError, netlist.NetlistError) as error:
        netlist.fail(f"netlist not read: {error}")
    if arguments.top not in modules:
        netlist.fail(f"module {arguments.top} is not in {' '.join(arguments.netlists)}")
    top = modules[arguments.top]
    blocks = sorted({master for master, _ in top.instances.values()
                     if master in modules or not re.search(r"_ASAP7_75t_|^fakeram", master)})
    missing = [block for block in blocks if block not in modules]
    if missing:
        netlist.fail(f"no netlist for {' '.join(missing)}")

    if top.port_width.get("scan_in") is None:
        netlist.fail(f"{arguments.top} has no scan_in bus")
    chain_bits = netlist.bits("scan_in", top.port_width["scan_in"])[::-1]
    lengths = []
    inverted = []
    on_synchronizer = []
    visited = set()
    crossings = 0
    lockup_faults = []
    for index, port in enumerate(chain_bits):
        state = {"root": None, "latches": 0, "crossings": 0, "faults": lockup_faults}
        flops, inversions, end, last = follow(modules, top, port, f"{arguments.top}:{port}", "", visited, state)
        crossings += state["crossings"]
        if end != f"scan_out[{index}]":
            netlist.fail(f"chain {index} ends at {end}")
        lengths.append(flops)
        inverted.append(inversions % 2)
        if last and SYNC_FIRST_STAGE.search(last):
            on_synchronizer.append(f"chain {index} on {last}")
        print(f"chain {index:2d}: {flops:5d} flops, {state['latches']} lockup latches, "
              f"{'inverted' if inversions % 2 else 'not inverted'}, last {last}")

    failures = 0
    total, spares = count_scan_flops(modules, top)
    coverage = "PASS" if len(visited) == total else "FAIL"
    failures += coverage == "FAIL"
    print(f"{coverage} scan_flops_on_chains {len(visited)} of {total} scan flops in the netlist")
    print(f"NOTE spare_flops {spares} unused spare flops off the chains")

    # A synchronizer's first stage can go metastable in func, and as the last
    # flop of a chain it would drive a scan_out port that is timed as a plain
    # output.
    ends = "FAIL" if on_synchronizer else "PASS"
    failures += ends == "FAIL"
    names = f" ({', '.join(on_synchronizer)})" if on_synchronizer else ""
    print(f"{ends} scan_chain_ends {len(on_synchronizer)} of {len(chain_bits)} chains end on a synchronizer's "
          f"first stage{names}")

    lockups = "FAIL" if lockup_faults else "PASS"
    failures += lockups == "FAIL"
    names = f" ({'; '.join(lockup_faults[:4])})" if lockup_faults else ""
    print(f"{lockups} scan_lockups {len(lockup_faults)} of {crossings} changes of clock tree without a lockup "
          f"latch{names}")

    # DUT BINDING
    connections = []
    for port, width in top.port_width.items():
        direction = top.ports[netlist.bits(port, width)[0]]
        if port in ("scan_in", "scan_out", "scan_clk"):
            connections.append(f".{port}({port})")
        elif port in ("scan_en", "test_mode"):
            connections.append(f".{port}(1'b1)")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    stamp = f"// Written by scripts/checks/scan_chains.py from {' '.join(arguments.netlists)}\n"
    with open(f"{arguments.output}/scan_chains.svh", "w") as include:
        include.write(stamp)
        include.write(f"localparam int CHAINS = {len(chain_bits)};\n")
        include.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(value) for value in lengths)}}};\n")
        include.write(f"localparam bit INVERTED [CHAINS] = '{{{', '.join(str(value) for value in inverted)}}};\n")
    with open(f"{arguments.output}/scan_dut.svh", "w") as include:
        include.write(stamp)
        include.write(f"{arguments.top} dut (\n  " + ",\n  ".join(connections) + "\n);\n")
    print(f"scan chains: {len(chain_bits)} chains, {failures} failed")
    if failures:
        raise SystemExit(1)


if __name__ == "__main__":
    main()
