#!/usr/bin/env python3
# Share of a level's flops whose clock passes a clock gate, in its own netlist
import argparse
import sys
from collections import Counter

import netlist

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--liberty", required=True)
parser.add_argument("--gate", default="sg13g2_slgcp_1")
parser.add_argument("--minimum", type=float, default=0.90)
parser.add_argument("--spare-prefix", default="spare_")
args = parser.parse_args()


def fail(message):
    print(f"FAIL gated_flops: {message}")
    sys.exit(1)


try:
    flop_clock, passing = netlist.cell_classes(open(args.liberty).read())
except OSError as error:
    fail(f"cannot read {args.liberty} ({error})")
if not flop_clock or not passing:
    fail(f"no flops or buffers found in {args.liberty}")
try:
    instances, alias = netlist.read(args.netlist)
except OSError as error:
    fail(f"cannot read {args.netlist} ({error})")
if not instances:
    fail(f"no instances in {args.netlist}")

driver = {}
for cell, name, pins in instances:
    if cell == args.gate:
        driver[pins.get("GCLK", "")] = ("gate", name)
    elif cell in passing:
        source, output, _ = passing[cell]
        driver[pins.get(output, "")] = ("pass", pins.get(source, ""))


# Follow a clock net back through buffers, inverters and assigns to a gate
# or to where the trace ends (a port or other logic)
def clock_root(net):
    for _ in range(1000):
        if net in driver:
            kind, value = driver[net]
            if kind == "gate":
                return None
            net = value
        elif net in alias:
            net = alias[net]
        else:
            break
    return net


flops = [(cell, name, pins.get(flop_clock[cell], "")) for cell, name, pins in instances if cell in flop_clock]
if not flops:
    fail(f"no flops in {args.netlist}")
free = [root for root in (clock_root(net) for _, _, net in flops) if root is not None]

# Spare flops count like any other, by their clock
spares = [net for _, name, net in flops if name.startswith(args.spare_prefix)]
spares_gated = sum(1 for net in spares if clock_root(net) is None)
share = 1 - len(free) / len(flops)
gates = sum(1 for cell, _, _ in instances if cell == args.gate)
roots = Counter(free)
detail = f"{len(flops) - len(free)} of {len(flops)} flops behind {gates} gates ({share:.1%})"
detail += f", {len(spares)} spare flops ({args.spare_prefix}*) counted in the ratio, {spares_gated} of them gated"
if free:
    detail += ", ungated from " + ", ".join(f"{net} ({count})" for net, count in roots.most_common(4))
if share < args.minimum:
    print(f"FAIL gated_flops: {detail}, under {args.minimum:.0%}")
    sys.exit(1)
print(f"PASS gated_flops: {detail}")
