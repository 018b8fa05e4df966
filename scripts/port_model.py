#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# port_model.py    Predicted against routed port register offsets
# ------------------------------------------------------------------------------
"""Usage: port_model.py REPLAY_PREFIX MEASURED_FILE"""

import statistics
import sys


def read(path):
    arrivals = {}
    mean = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "mean":
                mean = float(fields[1])
            else:
                arrivals[fields[0]] = float(fields[1])
    if mean is None or not arrivals:
        sys.exit(f"port_model: no arrivals in {path}")
    return mean, arrivals


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    prefix, measured_path = sys.argv[1:]
    loaded_mean, loaded = read(prefix + ".loaded_before")
    estimated_mean, estimated = read(prefix + ".estimated_before")
    aligned_mean, aligned = read(prefix + ".aligned")
    after_mean, after = read(prefix + ".estimated_after")
    routed_mean, routed = read(measured_path)

    # Offsets from the clk mean
    corrected_mean = loaded_mean + after_mean - estimated_mean
    rows = []
    for register in sorted(loaded):
        if register not in routed:
            sys.exit(f"port_model: {register} is not in {measured_path}")
        offset = routed[register] - routed_mean
        mixed = aligned[register] - aligned_mean
        corrected = loaded[register] + after[register] - estimated[register] - corrected_mean
        rows.append((register, loaded[register] - loaded_mean, offset, mixed, corrected))

    print(f"{'Source':<28} {'Mean error':>10} {'Max error':>10} {'Worst offset':>12}")
    print(f"{'routed':<28} {'':>10} {'':>10} {max(abs(row[2]) for row in rows):>12.2f}")
    for index, name in ((3, "mixed, as aligned"), (4, "estimate, corrected")):
        errors = [abs(row[index] - row[2]) for row in rows]
        print(f"{name:<28} {statistics.mean(errors):>10.2f} {max(errors):>10.2f} "
              f"{max(abs(row[index]) for row in rows):>12.2f}")
    print()
    print(f"{'Register':<40} {'Before':>8} {'Routed':>8} {'Mixed':>8} {'Corrected':>9}")
    for row in sorted(rows, key=lambda row: -abs(row[3] - row[2]))[:6]:
        print(f"{row[0][:40]:<40} {row[1]:>8.2f} {row[2]:>8.2f} {row[3]:>8.2f} {row[4]:>9.2f}")


if __name__ == "__main__":
    main()
