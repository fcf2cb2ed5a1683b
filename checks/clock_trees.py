#!/usr/bin/env python3
"""Clock trees from the tables of clock_trees.tcl: insertion and skew of each clock at its rising-edge registers, the gap between the two clocks' mean insertion, and slew at every clock pin."""

import argparse
import csv
import statistics

from layout import CheckError, report, run

CLOCKS = ("clk_core", "clk_cfg")
TREE_CORNERS = ("SS", "FF")
GAP_LIMIT_PS = 30.0
SLEW_LIMIT_PS = 60.0


def read_table(path):
    rows = []
    with open(path, newline="") as table:
        reader = csv.DictReader(table, delimiter="\t")
        if reader.fieldnames != ["clock", "kind", "pin", "early_ps", "late_ps", "slew_ps"]:
            raise CheckError(f"{path}: unexpected columns {reader.fieldnames}")
        for row in reader:
            row["slew_ps"] = float(row["slew_ps"])
            if row["kind"] != "gate":
                # The arrival of a pin is taken midway between early and late,
                # as the port budgets take it.
                row["arrival_ps"] = (float(row["early_ps"]) + float(row["late_ps"])) / 2
            rows.append(row)
    if not rows:
        raise CheckError(f"{path}: no clock pins")
    return rows


def tree(rows, corner):
    """Mean insertion and skew of each clock, and how far the SRAMs are clocked ahead of their registers."""
    result = {}
    parts = []
    for clock in CLOCKS:
        arrivals = [row["arrival_ps"] for row in rows if row["clock"] == clock and row["kind"] == "register"]
        if not arrivals:
            raise CheckError(f"no registers of {clock} at {corner}")
        mean = statistics.fmean(arrivals)
        result[clock] = mean
        parts.append(f"{clock} {len(arrivals)} registers, mean insertion {mean:.1f} ps, "
                     f"skew {max(arrivals) - min(arrivals):.1f} ps")
    for clock in CLOCKS:
        ahead = [result[clock] - row["arrival_ps"] for row in rows if row["clock"] == clock and row["kind"] == "sram"]
        if ahead:
            parts.append(f"{len(ahead)} SRAMs {min(ahead):.1f} to {max(ahead):.1f} ps ahead of {clock}")
    if not any(row["kind"] == "sram" for row in rows):
        raise CheckError(f"no SRAM clock pins at {corner}")
    print(f"clock trees at {corner}: " + "; ".join(parts))
    return result


def check():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", action="append", required=True, metavar="CORNER=FILE",
                        help="one corner's table; SS and FF are needed, TT is judged for slew too")
    arguments = parser.parse_args()

    tables = {}
    for entry in arguments.table:
        corner, _, path = entry.partition("=")
        tables[corner] = read_table(path)
    missing = [corner for corner in TREE_CORNERS if corner not in tables]
    if missing:
        raise CheckError(f"no table for {', '.join(missing)}")

    gaps = {}
    for corner in TREE_CORNERS:
        means = tree(tables[corner], corner)
        gaps[corner] = means["clk_core"] - means["clk_cfg"]
    gap_figure = ", ".join(f"{abs(gap):.1f} ps at {corner} ({'clk_core' if gap < 0 else 'clk_cfg'} earlier)"
                           for corner, gap in gaps.items())
    failed = report("clock_insertion_gap", all(abs(gap) <= GAP_LIMIT_PS for gap in gaps.values()),
                    gap_figure, f"at most {GAP_LIMIT_PS:.0f} ps")

    slews = {}
    for corner, rows in tables.items():
        worst = max(rows, key=lambda row: row["slew_ps"])
        slews[corner] = (worst["slew_ps"], worst["pin"])
    slew_figure = ", ".join(f"{slew:.1f} ps at {corner} ({pin})" for corner, (slew, pin) in slews.items())
    failed |= report("clock_slew", all(slew <= SLEW_LIMIT_PS for slew, _ in slews.values()),
                     slew_figure, f"at most {SLEW_LIMIT_PS:.0f} ps")
    return failed


if __name__ == "__main__":
    run("clock_trees", check)
