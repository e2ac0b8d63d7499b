#!/usr/bin/env python3

import argparse
import csv
import math
import re
import sys
from pathlib import Path

RING_HZ = 100e6
RESET_HZ = 1e3
LANES = 4
YEAR = 365.25 * 24 * 3600
LN10 = math.log(10)


def fail(message):
    sys.exit(f"mtbf: {message}")


def read_csv(path, columns):
    if not path.is_file():
        fail(f"no file {path}")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows or not set(columns) <= set(rows[0].keys()):
        fail(f"{path} lacks one of the columns {', '.join(columns)}")
    return rows


def flop_fits(path):
    # The worse edge sets tau and the window of a cell at a corner.
    fits = {}
    pattern = re.compile(r"(.+_ASAP7_75t_[A-Z]+)_(SS|TT)_([A-Z]+)_(rise|fall)$")
    for row in read_csv(path, ("run", "tau_ps", "t0_ps")):
        match = pattern.match(row["run"])
        if not match:
            fail(f"run name {row['run']} is not CELL_CORNER_PIN_EDGE")
        key = (match.group(1), match.group(2), "SETN" if match.group(3) == "SETN" else "D")
        tau, window = float(row["tau_ps"]) * 1e-12, float(row["t0_ps"]) * 1e-12
        old = fits.get(key, (0.0, 0.0))
        fits[key] = (max(old[0], tau), max(old[1], window))
    return fits


def stage_cells(netlist):
    if not netlist.is_file():
        fail(f"no netlist {netlist}")
    cells = {}
    pattern = re.compile(r"^\s*(\S+)\s+\\(\S*\.stage[12](?:\[\d+\])?)\$\S*\s*\(")
    for line in netlist.open():
        match = pattern.match(line)
        if match and not match.group(1).startswith("TIE"):
            cells[match.group(2)] = match.group(1)
    return cells


def setup_slacks(report):
    if not report.is_file():
        fail(f"no timing table {report}")
    slacks = {}
    pattern = re.compile(r"^slack\tmax\tsetup\t\S+\t(\S+)\t(\S+\.stage2(?:\[\d+\])?)\$\S*/D\t(\S+)\.stage1")
    for line in report.open():
        match = pattern.match(line)
        if match:
            slacks[match.group(2)] = float(match.group(1)) * 1e-9
    return slacks


def main():
    parser = argparse.ArgumentParser(
        description="MTBF of every synchronizer and of the chip from the flop fits, the routed netlists and sign-off timing.")
    parser.add_argument("--fits", type=Path, required=True, help="CSV of fit.py")
    parser.add_argument("--synchronizers", type=Path,
                        default=Path(__file__).with_name("synchronizers.csv"))
    parser.add_argument("--netlists", type=Path, required=True, help="folder with LEVEL/6_final.v")
    parser.add_argument("--timing", type=Path, required=True,
                        help="sign-off folder with LEVEL/timing/func/CORNER/sta.tsv")
    parser.add_argument("--period", type=float, required=True, help="core_clk and rx_clk period (ps)")
    parser.add_argument("--corner", choices=("SS", "TT"), required=True)
    parser.add_argument("--out", type=Path, help="CSV of the results")
    args = parser.parse_args()

    fits = flop_fits(args.fits)
    clock_hz = {"core_clk": 1e12 / args.period, "rx_clk": 1e12 / args.period,
                "ring_clk": RING_HZ, "reset": RESET_HZ}
    rows = read_csv(args.synchronizers, ("level", "instance", "bit", "source", "destination",
                                         "rate_clock", "rate_factor", "event"))
    netlists, slacks = {}, {}

    results = [("level", "synchronizer", "source", "destination", "first_cell", "second_cell",
                "f_clk_hz", "f_data_hz", "t_r_ps", "tau_ps", "t0_ps", "log10_mtbf_years")]
    chip_terms = []
    for row in rows:
        level = row["level"]
        if level not in netlists:
            netlists[level] = stage_cells(args.netlists / level / "6_final.v")
            slacks[level] = setup_slacks(args.timing / level / "timing" / "func" / args.corner / "sta.tsv")
        bit = f"[{row['bit']}]" if row["bit"] else ""
        first = netlists[level].get(f"{row['instance']}.stage1{bit}")
        second = netlists[level].get(f"{row['instance']}.stage2{bit}")
        if not first or not second:
            fail(f"{level} netlist has no stage1 or stage2 of {row['instance']}{bit}")
        slack = slacks[level].get(f"{row['instance']}.stage2{bit}")
        if slack is None:
            fail(f"{level} timing has no stage1 to stage2 path of {row['instance']}{bit}")

        pin = "SETN" if row["event"] == "release" else "D"
        if (first, args.corner, pin) not in fits:
            fail(f"no fit of {first} at {args.corner} on {pin}")
        tau, window = fits[(first, args.corner, pin)]
        f_clk = clock_hz[row["destination"]]
        f_data = clock_hz[row["rate_clock"]] * float(row["rate_factor"])

        # MTBF = exp(t_r / tau) / (T0 f_clk f_data), kept in log10 since it overflows a double
        log10_seconds = slack / tau / LN10 - math.log10(window * f_clk * f_data)
        log10_years = log10_seconds - math.log10(YEAR)
        copies = LANES if level == "trg_lane" else 1
        chip_terms.append((log10_years, copies))
        results.append((level, f"{row['instance']}{bit}", row["source"], row["destination"], first,
                        second, f"{f_clk:.4g}", f"{f_data:.4g}", f"{slack * 1e12:.1f}",
                        f"{tau * 1e12:.3f}", f"{window * 1e12:.3f}", f"{log10_years:.1f}"))

    # Failure rates add, and the lane terms count once for each lane.
    least = min(term for term, _ in chip_terms)
    rate = sum(copies * 10 ** (least - term) for term, copies in chip_terms)
    chip = least - math.log10(rate)
    results.append(("chip", f"{LANES} lanes and the top", "", "", "", "", "", "", "", "", "",
                    f"{chip:.1f}"))

    text = "\n".join(",".join(str(value) for value in row) for row in results) + "\n"
    if args.out:
        args.out.write_text(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
