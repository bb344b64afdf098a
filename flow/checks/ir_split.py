#!/usr/bin/env python3
"""Static IR drop of each level against its share of the chip's budget, from sign-off's reports"""

import argparse
import json
import re
import sys

CHIP_BUDGET_PCT = 2.0
TOP_SHARE_PCT = 1.5
PARTITION_SHARE_PCT = 0.5
NETS = ("VDD", "VDDA")
# Sign-off prints each net's drop as an item such as
# "0.41 % (at most 0.5), 2.9 mV at u_x (10, 20)".
DROP_TEXT = re.compile(r"^\s*([-+]?[0-9.]+(?:[eE][-+]?[0-9]+)?)\s*%")

failures = 0


def result(item, ok, message):
    global failures
    if not ok:
        failures += 1
    print(f"ir_split: {'ok  ' if ok else 'MISS'} {item}: {message}")


def drops(path, required):
    """The level's name and {net: drop in % of the supply}; None where it can't be read."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        result(path, False, f"can't be read: {error}")
        return None, None
    name = report.get("name", path)
    figure = report.get("figures", {}).get("ir_drop_pct")
    if isinstance(figure, dict):
        figure = figure.get("value")
    if not isinstance(figure, (int, float)):
        result(f"{name}:ir_drop_pct", False, f"no ir_drop_pct figure in {path}")
        return name, None
    items = {item.get("name"): item for item in report.get("checks", {}).get("ir", {}).get("items", [])}
    found = {}
    for net in NETS:
        item = items.get(f"drop/{net}")
        if item is None:
            if net in required:
                result(f"{name}:{net}", False, f"no drop/{net} item in {path}")
                return name, None
            continue
        match = DROP_TEXT.match(item.get("text", ""))
        if item.get("status") == "error" or not match:
            result(f"{name}:{net}", False, f"not measured: {item.get('text', '')}")
            return name, None
        found[net] = float(match.group(1))
    # The figure is the worst net's drop, so no net may lie above it.
    worst = max(found.values(), default=0.0)
    if worst > figure * 1.001 + 1e-6:
        result(f"{name}:ir_drop_pct", False, f"{worst:.3f}% on a net but the figure is {figure:.3f}%")
        return name, None
    return name, found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, help="the top level's report.json")
    parser.add_argument("--partition", action="append", required=True, help="a partition's report.json")
    args = parser.parse_args()

    top_name, top = drops(args.top, NETS)
    partitions = [drops(path, ("VDD",)) for path in args.partition]

    # each level within its share
    if top is not None:
        for net, value in top.items():
            result(f"{top_name}:{net}", value <= TOP_SHARE_PCT, f"{value:.3f}% (at most {TOP_SHARE_PCT}%)")
    for name, found in partitions:
        if found is not None:
            for net, value in found.items():
                result(f"{name}:{net}", value <= PARTITION_SHARE_PCT, f"{value:.3f}% (at most {PARTITION_SHARE_PCT}%)")

    # top and worst partition together
    if top is not None and all(found is not None for _, found in partitions):
        for net in NETS:
            inside = [(found[net], name) for name, found in partitions if net in found]
            if inside:
                worst, where = max(inside)
                parts = f"top {top[net]:.3f}% + {worst:.3f}% in {where}"
            else:
                worst, parts = 0.0, "top alone, no partition has the net"
            total = top[net] + worst
            result(f"chip:{net}", total <= CHIP_BUDGET_PCT, f"{total:.3f}%, {parts} (at most {CHIP_BUDGET_PCT}%)")
    else:
        result("chip", False, "a level's drop is not known")

    print(f"ir_split: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
