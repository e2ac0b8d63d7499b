#!/usr/bin/env python3

import argparse
import csv
import os
import re
import subprocess
import sys
from pathlib import Path

CORNERS = {"SS": (0.63, 100), "TT": (0.70, 25)}
CLOCK_EDGE = 150e-12
SLEW = 20e-12
LOAD = 1e-15
NOMINAL_OFFSET = 100e-12
STOP = 500e-12


def fail(message):
    sys.exit(f"flop_sweep: {message}")


def cell_netlist(cell, kind):
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        fail("PDK_ROOT is not set")
    flavour = cell.rsplit("_", 1)[-1]
    source = Path(kit, "asap7", "netlist", f"asap7sc7p5t_28_{flavour}.{kind}")
    if not source.is_file():
        fail(f"no cell netlist {source}")

    # JOIN CONTINUATION LINES
    lines = []
    for line in source.read_text().splitlines():
        if line.startswith("+") and lines:
            lines[-1] += " " + line[1:]
        else:
            lines.append(line)

    # KEEP THE CELL AND ITS PARASITIC BLOCKS
    wanted = re.compile(rf"\.subckt\s+(PM_{re.escape(cell)}%\S+|{re.escape(cell)})\s", re.I)
    out, inside, ports = [], False, None
    for line in lines:
        if not inside and wanted.match(line + " "):
            inside = True
            if line.split()[1] == cell:
                ports = [port.upper() for port in line.split()[2:]]
                line = " ".join(line.split()[:2] + ports)
        if inside:
            if line.startswith("*"):
                continue
            line = " ".join(word for word in line.split() if not word.startswith("$"))
            if not line:
                continue
            # OSDI devices take instance names that start with N, and BSIM-CMG
            # sizes a fin device by nfin alone, so W is dropped
            if line[:1] in "Mm":
                line = "N" + " ".join(word for word in line.split() if not word.upper().startswith("W="))
            out.append(line)
            if line.lower().startswith(".ends"):
                inside = False
    if ports is None:
        fail(f"cell {cell} not found in {source}")
    return "\n".join(out) + "\n", ports


def deck(cell, ports, corner, pin, edge, offset, probe):
    vdd, temp = CORNERS[corner]
    kit = os.environ["PDK_ROOT"]
    start, end = (0.0, vdd) if edge == "rise" else (vdd, 0.0)
    t_pin = CLOCK_EDGE - offset
    quiet = {"SE": 0.0, "SI": 0.0, "D": 0.0, "RESETN": vdd, "SETN": vdd}
    # Nodes are case-blind in SPICE, so the CDL's mixed-case pins match these names.
    sources = []
    for port in ports:
        if port in ("VSS", "VDD", "CLK", "QN", pin):
            continue
        sources.append(f"V{port} {port} 0 {quiet[port]}")

    # The preset pulse or first clock edge sets the old state before the edge under test.
    if pin == "SETN":
        pin_wave = (f"PWL(0 0 {t_pin:.21e} 0 {t_pin + SLEW:.21e} {vdd})")
    else:
        pin_wave = (f"PWL(0 {start} {t_pin:.21e} {start} {t_pin + SLEW:.21e} {end})")

    return f"""* {cell} {corner} {pin} {edge} offset {offset:.6e}
.include {kit}/asap7/models/ngspice/7nm_{corner}.pm
.include cell.sp
.temp {temp}
.options reltol=1e-5 method=gear
VVDD VDD 0 {vdd}
VVSS VSS 0 0
VCLK CLK 0 PWL(0 0 30p 0 {30e-12 + SLEW:.3e} {vdd} 80p {vdd} {80e-12 + SLEW:.3e} 0 {CLOCK_EDGE:.21e} 0 {CLOCK_EDGE + SLEW:.21e} {vdd})
V{pin} {pin} 0 {pin_wave}
{chr(10).join(sources)}
X1 {' '.join(ports)} {cell}
CLOAD QN 0 {LOAD}
.tran 0.1p {STOP} 0 0.5p
.control
run
meas tran tclk when v(CLK)={vdd / 2} rise=2
meas tran tq when v(QN)={vdd / 2} {probe}=1 td={CLOCK_EDGE}
print tclk tq
.endc
.end
"""


def run(work, text):
    (work / "deck.sp").write_text(text)
    env = dict(os.environ, OMP_NUM_THREADS="1")
    result = subprocess.run(["ngspice", "-b", "deck.sp"], cwd=work, env=env,
                            capture_output=True, text=True, timeout=600)
    found = {}
    for name in ("tclk", "tq"):
        match = re.search(rf"^{name}\s*=\s*([-+0-9.eE]+)", result.stdout, re.M)
        if match:
            found[name] = float(match.group(1))
    # A run that stops early can still print zeros for both measures.
    if found.get("tclk", 0.0) <= CLOCK_EDGE:
        (work / "ngspice.log").write_text(result.stdout + result.stderr)
        fail(f"ngspice gave no clock edge, see {work / 'ngspice.log'}")
    return found["tq"] - found["tclk"] if "tq" in found else None


def main():
    parser = argparse.ArgumentParser(
        description="Clock-to-Q of an ASAP7 flip-flop against the input-to-clock offset near its capture boundary.")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--corner", choices=sorted(CORNERS), required=True)
    parser.add_argument("--pin", default="D")
    parser.add_argument("--edge", choices=("rise", "fall"), default="rise")
    parser.add_argument("--out", required=True, help="run folder, outside the repository")
    parser.add_argument("--netlist", choices=("cdl", "sp"), default="cdl",
                        help="cdl: schematic devices only, sp: with extracted parasitics")
    parser.add_argument("--depth", type=float, default=1e-20, help="bisection stops at this width (s)")
    args = parser.parse_args()

    work = Path(args.out)
    work.mkdir(parents=True, exist_ok=True)
    text, ports = cell_netlist(args.cell, args.netlist)
    if args.pin not in ports:
        fail(f"{args.cell} has no pin {args.pin}")
    (work / "cell.sp").write_text(text)
    (work / ".spiceinit").write_text(
        f"set num_threads=1\nosdi {os.environ['PDK_ROOT']}/asap7/models/osdi/bsimcmg.osdi\n")

    # QN moves against D, and rises when the preset is released
    if args.pin == "SETN":
        probe = "rise"
    else:
        probe = "fall" if args.edge == "rise" else "rise"

    def clock_to_q(offset):
        return run(work, deck(args.cell, ports, args.corner, args.pin, args.edge, offset, probe))

    # NOMINAL AND BRACKET
    nominal = clock_to_q(NOMINAL_OFFSET)
    if nominal is None:
        fail(f"no capture at {NOMINAL_OFFSET:.0e} s of setup")
    late = -40e-12
    if clock_to_q(late) is not None:
        fail("capture with the input after the clock edge")
    early = NOMINAL_OFFSET

    # BISECTION ON THE BOUNDARY
    while early - late > args.depth:
        middle = 0.5 * (early + late)
        if clock_to_q(middle) is None:
            late = middle
        else:
            early = middle

    # SWEEP ABOVE THE BOUNDARY
    rows = [("offset_s", "distance_s", "clock_to_q_s")]
    rows.append((f"{NOMINAL_OFFSET:.6e}", f"{NOMINAL_OFFSET - early:.6e}", f"{nominal:.6e}"))
    for tenth in range(-190, -100, 5):
        distance = 10 ** (tenth / 10)
        delay = clock_to_q(early + distance)
        if delay is not None:
            rows.append((f"{early + distance:.21e}", f"{distance:.6e}", f"{delay:.6e}"))

    with open(work / "sweep.csv", "w", newline="") as handle:
        csv.writer(handle).writerows(rows)
    print(f"{args.cell} {args.corner} {args.pin} {args.edge}: boundary {early:.6e} s, "
          f"nominal clock to QN {nominal * 1e12:.2f} ps, {len(rows) - 2} sweep points")


if __name__ == "__main__":
    main()
