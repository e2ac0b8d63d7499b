#!/usr/bin/env python3

import argparse
import csv
import math
import sys
from pathlib import Path

COLUMNS = ("offset_s", "distance_s", "clock_to_q_s")


def fail(message):
    sys.exit(f"fit: {message}")


def read_sweep(path):
    if not path.is_file():
        fail(f"no sweep {path}")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows or tuple(rows[0].keys()) != COLUMNS:
        fail(f"{path} does not have the columns {', '.join(COLUMNS)}")
    try:
        values = [(float(row["distance_s"]), float(row["clock_to_q_s"])) for row in rows]
    except (TypeError, ValueError):
        fail(f"{path} holds a value that is not a number")
    if any(not (distance > 0 and math.isfinite(delay)) for distance, delay in values):
        fail(f"{path} holds a distance that is not positive or a delay that is not finite")
    return values


def fit(values, low, high):
    nominal = values[0][1]
    points = [(math.log(distance), delay) for distance, delay in values[1:] if low <= distance <= high]
    if len(points) < 4:
        fail(f"only {len(points)} points between {low:.0e} and {high:.0e} s")
    count = len(points)
    mean_x = sum(x for x, _ in points) / count
    mean_y = sum(y for _, y in points) / count
    slope = (sum((x - mean_x) * (y - mean_y) for x, y in points)
             / sum((x - mean_x) ** 2 for x, _ in points))
    if slope >= 0:
        fail("clock to Q does not grow toward the boundary")
    tau = -slope
    intercept = mean_y - slope * mean_x
    worst = max(abs(y - (intercept + slope * x)) for x, y in points)

    # Only the capture side is swept, so the window is taken as twice its width.
    window = 2 * math.exp((intercept - nominal) / tau)
    return tau, window, nominal, worst, count


def main():
    parser = argparse.ArgumentParser(
        description="Fit the metastability time constant and window of a flip-flop from its offset sweep.")
    parser.add_argument("sweeps", nargs="+", type=Path, help="sweep.csv files of flop_sweep.py")
    parser.add_argument("--low", type=float, default=1e-18, help="smallest distance fitted (s)")
    parser.add_argument("--high", type=float, default=1e-14, help="largest distance fitted (s)")
    parser.add_argument("--out", type=Path, help="CSV of the fits")
    args = parser.parse_args()

    rows = [("run", "tau_ps", "t0_ps", "nominal_ps", "worst_residual_ps", "points")]
    for path in args.sweeps:
        tau, window, nominal, worst, count = fit(read_sweep(path), args.low, args.high)
        rows.append((path.parent.name, f"{tau * 1e12:.3f}", f"{window * 1e12:.3f}",
                     f"{nominal * 1e12:.2f}", f"{worst * 1e12:.3f}", count))

    text = "\n".join(",".join(str(value) for value in row) for row in rows) + "\n"
    if args.out:
        args.out.write_text(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
