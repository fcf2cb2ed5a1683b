#!/usr/bin/env python3
"""Sort failing endpoints into classes from the reports of flow/path_classes.tcl.

Each endpoint's worst path takes the first class that fits:
  sram        starts or ends at an SRAM pin
  port        starts at an input port or ends at an output port
  fan-out     a driver on it reaches at least FANOUT loads through buffers
  wire        its nets take at least WIRE of the data path delay
  depth       the rest, logic depth
Data transition and hold come from the slew and hold reports.
"""

import argparse
import collections
import re
import sys

POINT = re.compile(r"^\s*(?:(\d+)\s+([\d.]+)\s+)?([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$")


def parse_paths(text):
    paths = []
    for block in ("\n" + text).split("\nStartpoint: ")[1:]:
        start = block.split()[0]
        start_kind = block.split("Endpoint:")[0]
        end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
        end_kind = block.split("Endpoint:")[1].split("Path Group")[0]
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack", block, re.M)
        if not slack:
            raise ValueError(f"no slack for endpoint {end}")
        arrival_part = block.split("data arrival time")[0]
        points = []
        for line in arrival_part.split("\n"):
            match = POINT.match(line)
            if match:
                fanout, cap, slew, delay, time, pin, cell = match.groups()
                points.append({"pin": pin, "cell": cell, "delay": float(delay), "time": float(time),
                               "slew": float(slew), "output": fanout is not None})
        paths.append({"start": start, "start_kind": start_kind, "end": end, "end_kind": end_kind,
                      "slack": float(slack.group(1)), "points": points})
    return paths


def classify(path, fanout, args):
    points = path["points"]
    if not points:
        raise ValueError(f"no points on the path to {path['end']}")
    cells = [point["cell"] for point in points]
    if "input port" in path["start_kind"] or "output port" in path["end_kind"]:
        kind = "port"
    else:
        kind = None
    if any(cell.startswith("fakeram") for cell in (cells[0], cells[-1])):
        return "sram", 0
    if kind:
        return kind, 0
    drivers = [point for point in points if point["output"]] + [points[0]]
    widest = max((fanout.get(point["pin"], 0) for point in drivers), default=0)
    if widest >= args.fanout:
        return "fan-out", widest
    data = points[-1]["time"] - points[0]["time"]
    wire = sum(point["delay"] for point in points[1:] if not point["output"])
    if data > 0 and wire / data >= args.wire:
        return "wire", round(wire)
    stages = sum(1 for point in points if point["output"] and not re.match(r"(BUF|INV|HB)", point["cell"]))
    return "depth", stages


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("reports", help="folder of setup.rpt, hold.rpt, slew.rpt and fanout.tsv")
    parser.add_argument("--fanout", type=int, default=64)
    parser.add_argument("--wire", type=float, default=0.25)
    parser.add_argument("--worst", type=int, default=3, help="worst paths listed per class")
    args = parser.parse_args()

    fanout = {}
    with open(f"{args.reports}/fanout.tsv") as table:
        for line in table:
            pin, count = line.rstrip("\n").split("\t")
            fanout[pin] = int(count)
    with open(f"{args.reports}/setup.rpt") as report:
        setup = parse_paths(report.read())
    with open(f"{args.reports}/hold.rpt") as report:
        hold = parse_paths(report.read())
    slew = []
    with open(f"{args.reports}/slew.rpt") as report:
        for line in report:
            match = re.match(r"^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-?[\d.]+)\s+\(VIOLATED\)", line)
            if match:
                slew.append((match.group(1), float(match.group(3))))
            elif "VIOLATED" in line:
                sys.exit(f"unparsed slew line: {line.strip()}")

    classes = collections.defaultdict(list)
    for path in setup:
        if path["slack"] >= 0:
            continue
        kind, measure = classify(path, fanout, args)
        classes[kind].append((path["slack"], path["start"], path["end"], measure))
    for path in hold:
        if path["slack"] < 0:
            classes["hold"].append((path["slack"], path["start"], path["end"], 0))

    print(f"{'class':<18}{'endpoints':>10}{'worst ps':>10}")
    for kind in ("fan-out", "depth", "wire", "sram", "port", "transition", "hold"):
        if kind == "transition":
            worst = max((value for _, value in slew), default=None)
            print(f"{kind:<18}{len(slew):>10}{'' if worst is None else f'{90 - worst:10.1f}'}")
            continue
        items = sorted(classes.get(kind, []))
        worst = f"{items[0][0]:10.1f}" if items else ""
        print(f"{kind:<18}{len(items):>10}{worst}")
    print()
    for kind in ("fan-out", "depth", "wire", "sram", "port", "hold"):
        items = sorted(classes.get(kind, []))
        if not items:
            continue
        starts = collections.Counter(start for _, start, _, _ in items)
        print(f"{kind}: {len(items)} endpoints from {len(starts)} startpoints; most from "
              + ", ".join(f"{start} ({count})" for start, count in starts.most_common(4)))
        for slack, start, end, measure in items[:args.worst]:
            detail = {"fan-out": "loads", "depth": "stages", "wire": "ps of wire"}.get(kind)
            print(f"  {slack:7.1f} ps  {start} -> {end}" + (f"  ({measure} {detail})" if detail else ""))
    for pin, value in slew:
        print(f"transition: {pin} {value:.1f} ps")


if __name__ == "__main__":
    main()
