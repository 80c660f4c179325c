#!/usr/bin/env python3
"""Standard-cell power at the three workloads against the idle targets."""

import argparse
import json
import os
import re
import sys

LEVELS = [("nerite_htf", ["top"]), ("htf_tile", ["tile0", "tile1", "tile2", "tile3"])]
GROUPS = ["Clock", "Sequential", "Combinational", "Pad"]


class CheckError(Exception):
    pass


def read_json(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing {path}")
    # Drop the escapes that the power report puts before brackets in names
    with open(path) as channel:
        text = re.sub(r'\\([^"\\/bfnrtu])', r"\1", channel.read())
    try:
        return json.loads(text)
    except ValueError as error:
        raise CheckError(f"cannot parse {path}: {error}")


def read_info(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing {path}")
    info = {}
    with open(path) as channel:
        for line in channel:
            key, _, value = line.strip().partition(" ")
            info[key] = value
    for key in ("parasitics", "missed", "cells"):
        if key not in info:
            raise CheckError(f"{path} has no {key}")
    return info


def read_gates(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing {path}")
    gates = {}
    with open(path) as channel:
        for line in channel:
            name, opened = line.split()
            gates[name] = float(opened)
    return gates


def group_name(gate):
    """Name a clock gate by its register group, without the unit and wrapper indices."""
    name = re.sub(r"/u_cell$", "", gate)
    return re.sub(r"\[\d+\]", "[*]", name)


def level_power(work, level, label, load):
    """Power of one instance of a level at one load, in watts, by group."""
    stem = os.path.join(work, level, f"{load}_{label}")
    report = read_json(stem + ".json")
    info = read_info(stem + ".info")
    if int(info["missed"]) != 0:
        raise CheckError(f"{level} {label} at {load}%: {info['missed']} pins without simulated activity")
    if int(info["cells"]) == 0:
        raise CheckError(f"{level} {label} at {load}%: no standard cells")
    power = {}
    for group in GROUPS + ["Macro", "Total"]:
        if group not in report or "total" not in report[group]:
            raise CheckError(f"{stem}.json has no {group} total")
        power[group] = float(report[group]["total"])
    power["pins"] = float(info.get("macro_pins", 0.0))
    power["cells"] = sum(power[group] for group in GROUPS) + power["pins"]
    power["srams"] = 0.0
    if level == "nerite_htf":
        if "macro_pins" not in info or "sram_missed" not in info:
            raise CheckError(f"{stem}.info has no macro results")
        if int(info["sram_missed"]) != 0:
            print(f"check_power: note: {info['sram_missed']} SRAM inputs at {load}% have no activity")
        srams = read_json(stem + ".srams.json")
        rows = srams if isinstance(srams, list) else srams.get("instances", srams.get("Instances"))
        if not rows or len(rows) != 6:
            raise CheckError(f"{stem}.srams.json does not list six SRAMs")
        power["srams"] = sum(float(row["total"]) for row in rows)
    if level == "htf_tile":
        # The tile's clock comes from its root gate: level_power.tcl writes
        # whether it ran in the window, and in what fraction of the cycles
        if "clock_stopped" not in info or "clock_fraction" not in info:
            raise CheckError(f"{stem}.info does not say whether the tile's clock ran")
        if int(info["clock_stopped"]):
            print(f"check_power: note: {label} at {load}%: its clock did not toggle in the window")
        else:
            print(f"check_power: note: {label} at {load}%: its clock ran in "
                  f"{float(info['clock_fraction']):.3f} of the cycles")
    power["parasitics"] = info["parasitics"]
    power["gates"] = read_gates(stem + ".gates")
    return power


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder of the power runs")
    parser.add_argument("--full", type=int, default=30, help="full load, percent occupancy")
    parser.add_argument("--low", type=int, default=8, help="low load, percent occupancy")
    parser.add_argument("--empty", type=int, default=0, help="empty frames, percent occupancy")
    parser.add_argument("--empty-limit", type=float, default=0.15)
    parser.add_argument("--low-limit", type=float, default=0.45)
    args = parser.parse_args()

    loads = [args.full, args.low, args.empty]
    try:
        table = {}
        for load in loads:
            window = os.path.join(args.work, f"workload_{load}.window")
            if not os.path.isfile(window):
                raise CheckError(f"missing {window}")
            start, end = (float(value) for value in open(window).read().split())
            print(f"check_power: workload_{load}: activity from {start} ns to {end} ns")
            for level, labels in LEVELS:
                for label in labels:
                    table[(load, label)] = level_power(args.work, level, label, load)
    except (CheckError, ValueError, KeyError, OSError) as error:
        print(f"check_power: {error}")
        print("POWER FAIL")
        sys.exit(1)

    estimated = any(row["parasitics"] != "extracted" for row in table.values())
    labels = [label for _, names in LEVELS for label in names]

    # Print the power by level and group
    print()
    print("Standard-cell power in mW, typical corner"
          + (", placement estimates of parasitics" if estimated else ", extracted parasitics"))
    print(f"{'load':>5} {'level':<6} {'clock':>8} {'registers':>10} {'combinational':>14} {'macro pins':>11} "
          f"{'cells':>8} {'SRAMs':>8}")
    totals = {}
    for load in loads:
        total = {key: 0.0 for key in ("Clock", "Sequential", "Combinational", "pins", "cells", "srams")}
        for label in labels:
            row = table[(load, label)]
            for key in total:
                total[key] += row[key]
            print(f"{load:>4}% {label:<6} {row['Clock'] * 1e3:8.2f} {row['Sequential'] * 1e3:10.2f} "
                  f"{row['Combinational'] * 1e3:14.2f} {row['pins'] * 1e3:11.2f} {row['cells'] * 1e3:8.2f} "
                  f"{row['srams'] * 1e3:8.2f}")
        print(f"{load:>4}% {'all':<6} {total['Clock'] * 1e3:8.2f} {total['Sequential'] * 1e3:10.2f} "
              f"{total['Combinational'] * 1e3:14.2f} {total['pins'] * 1e3:11.2f} {total['cells'] * 1e3:8.2f} "
              f"{total['srams'] * 1e3:8.2f}")
        totals[load] = total

    # Print how often the gates of each group open, per cycle of their clock
    print()
    print("Clock gate openings per clock cycle, mean over the gates of a group")
    print(f"{'group':<44} {'gates':>5} " + " ".join(f"{str(load) + '%':>6}" for load in loads))
    for level, names in LEVELS:
        groups = {}
        for label in names:
            for gate in table[(args.full, label)]["gates"]:
                groups.setdefault(group_name(gate), set()).add(gate)
        for group in sorted(groups):
            rates = []
            for load in loads:
                values = [table[(load, label)]["gates"][gate] for label in names for gate in groups[group]
                          if gate in table[(load, label)]["gates"]]
                rates.append(sum(values) / len(values))
            prefix = "tile " if level == "htf_tile" else "top "
            count = len(groups[group]) * len(names)
            print(f"{prefix + group:<44} {count:>5} " + " ".join(f"{rate:6.3f}" for rate in rates))

    # Print the split and the ratios as one table
    limits = {args.empty: args.empty_limit, args.low: args.low_limit}
    rows = []
    for load in sorted(loads):
        total = totals[load]
        ratio = total["cells"] / totals[args.full]["cells"]
        limit = f"{limits[load]:.2f}" if load in limits else ""
        rows.append([f"{load}%", f"{total['Clock'] * 1e3:.2f}", f"{total['Sequential'] * 1e3:.2f}",
                     f"{total['Combinational'] * 1e3:.2f}", f"{total['pins'] * 1e3:.2f}",
                     f"{total['cells'] * 1e3:.2f}", f"{ratio:.3f}", limit, f"{total['srams'] * 1e3:.2f}"])
    heads = ["Load", "Clock network", "Registers", "Logic", "Macro pins", "Cells", "Ratio", "Limit", "SRAMs"]
    widths = [max(len(head), *(len(row[column]) for row in rows)) for column, head in enumerate(heads)]
    rule = "  ".join("=" * width for width in widths)
    text_lines = ["  ".join(head.rjust(width) for head, width in zip(heads, widths))]
    text_lines += ["  ".join(cell.rjust(width) for cell, width in zip(row, widths)) for row in rows]
    rst_lines = [rule, "  ".join(head.ljust(width) for head, width in zip(heads, widths)), rule]
    rst_lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    rst_lines.append(rule)
    caption = ("Power in mW at the typical corner over the traffic window, "
               + ("placement estimates of parasitics" if estimated else "extracted parasitics")
               + f". Cells is the standard-cell sum, and Ratio is Cells against {args.full}% occupancy. "
               + "SRAMs are the six macros, outside the ratios.")
    print()
    print(caption)
    print("\n".join(text_lines))
    for name, lines in (("power_table.txt", [caption, ""] + text_lines), ("power_table.rst", rst_lines)):
        with open(os.path.join(args.work, name), "w") as channel:
            channel.write("\n".join(lines) + "\n")
    print(f"check_power: table written to {os.path.join(args.work, 'power_table.txt')} and .rst")

    # Compare the ratios with their limits
    full = totals[args.full]
    clock_share = full["Clock"] / full["cells"]
    clock_ratio = totals[args.low]["Clock"] / full["Clock"]
    empty_ratio = totals[args.empty]["cells"] / full["cells"]
    low_ratio = totals[args.low]["cells"] / full["cells"]
    print()
    print(f"check_power: clock network at {args.full}%: {clock_share:.3f} of standard-cell power")
    print(f"check_power: clock network {args.low}%/{args.full}%: {clock_ratio:.3f}")
    print(f"check_power: P({args.empty}%)/P({args.full}%) = {empty_ratio:.3f}, limit {args.empty_limit}")
    print(f"check_power: P({args.low}%)/P({args.full}%) = {low_ratio:.3f}, limit {args.low_limit}")
    if estimated:
        print("check_power: note: parasitics are placement estimates, so the figures are estimates")

    failures = []
    if not empty_ratio <= args.empty_limit:
        failures.append(f"empty frames at {empty_ratio:.3f} of full load")
    if not low_ratio <= args.low_limit:
        failures.append(f"{args.low}% occupancy at {low_ratio:.3f} of full load")
    for failure in failures:
        print(f"check_power: over the limit: {failure}")
    print("POWER FAIL" if failures else "POWER PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
