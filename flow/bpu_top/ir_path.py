#!/usr/bin/env python3
"""Split the static drop at each partition of the top into its parts.

Reads a grid analysis's voltage and current files (the sign-off run's
ir/NET.voltage.csv and ir/NET.current.csv, or the flow's own estimate) and
prints, for each partition, the drop on the partition's M5 supply pins
from the row where the analysis joins the partition's current to the
nearest via stack, the drop in that stack, and the rest, which lies in the
M8 and M9 mesh and the bumps.
"""
import argparse
import csv
import re
import sys
from collections import defaultdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltage", required=True)
    parser.add_argument("--current", required=True)
    parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--m5-ohms-per-square", type=float, default=0.463)
    parser.add_argument("--m5-width", type=float, default=0.12)
    parser.add_argument("--cut-ohms", type=float, nargs=3, default=[11.8, 8.2, 8.2],
                        help="V5, V6 and V7 ohms per cut")
    parser.add_argument("--rows", type=int, required=True, help="cuts per via layer in a stack")
    args = parser.parse_args()

    partitions = {}
    with open(args.voltage) as handle:
        for row in csv.DictReader(handle):
            if re.fullmatch(r"u_bank[0-3]", row["Instance"]):
                partitions[row["Instance"]] = (float(row["X location"]), float(row["Y location"]),
                                               float(row["Voltage"]))
    if len(partitions) != 4:
        sys.exit(f"FAIL found {len(partitions)} partition nodes in {args.voltage}, expected 4")

    # Resistors by node, M5 segments and M5 to M6 cuts only.
    segments = defaultdict(list)
    cuts = {}
    with open(args.current) as handle:
        reader = csv.reader(handle)
        next(reader)
        for fields in reader:
            layer0, x0, y0, layer1, x1, y1, amps = fields
            x0, y0, x1, y1, amps = float(x0), float(y0), float(x1), float(y1), float(amps)
            if layer0 == "M5" and layer1 == "M5":
                segments[(x0, y0)].append((x1, y1, amps))
                segments[(x1, y1)].append((x0, y0, amps))
            elif layer0 == "M5" and layer1 == "M6":
                cuts[(x0, y0)] = amps

    r5 = args.m5_ohms_per_square / args.m5_width
    stack_ohms = sum(args.cut_ohms) / args.rows
    print(f"{args.net}: M5 pins {r5:.2f} ohm/um, stack of {args.rows} rows {stack_ohms:.2f} ohm")
    print("partition  drop_mV  m5_pin_mV  stack_mV  mesh_mV  stacks  worst_stack_mA")
    for name in sorted(partitions):
        x_center, y_center, volts = partitions[name]
        drop = (args.supply - volts) if args.net == "VDD" else volts
        feeds = [node for node in segments
                 if abs(node[1] - y_center) < 0.01 and abs(node[0] - x_center) < 45.0]
        if not feeds:
            sys.exit(f"FAIL {name}: no M5 node on the row y = {y_center}")
        # Each path from the feed row to its next stack is weighted by its
        # current, since every path ends at the same partition node.
        total = pin_sum = stack_sum = worst_stack = 0.0
        for node in feeds:
            for x, y, amps in segments[node]:
                if (x, y) not in cuts:
                    continue
                total += amps
                pin_sum += amps * amps * abs(y - node[1]) * r5
                stack_sum += amps * cuts[(x, y)] * stack_ohms
                worst_stack = max(worst_stack, cuts[(x, y)])
        if total == 0.0:
            sys.exit(f"FAIL {name}: no stack next to the feed row")
        stacks = sum(1 for (x, y) in cuts if abs(x - x_center) < 45.0 and abs(y - y_center) < 45.0)
        pin_mv, stack_mv = pin_sum / total * 1000, stack_sum / total * 1000
        print(f"{name:9}  {drop * 1000:7.1f}  {pin_mv:9.1f}  {stack_mv:8.1f}  "
              f"{drop * 1000 - pin_mv - stack_mv:7.1f}  {stacks:6d}  {worst_stack * 1000:14.2f}")


if __name__ == "__main__":
    main()
