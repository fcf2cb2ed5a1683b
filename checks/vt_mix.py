#!/usr/bin/env python3
"""SLVT share of the standard cells by count, fill, decap and taps left out."""

import argparse
import collections

from layout import open_layout, report, run, vt_flavour

LIMIT = 25.0


def check():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF")
    arguments = parser.parse_args()

    layout, tap_master = open_layout(arguments.def_file)
    counts = collections.Counter()
    for _, master in layout.components:
        if layout.is_block(master) or layout.is_physical_only(master) or layout.is_tap(master, tap_master):
            continue
        counts[vt_flavour(master)] += 1
    total = sum(counts.values())
    if total == 0:
        return report("slvt_share", False, "no standard cells in the layout")
    value = 100 * counts["SL"] / total
    figure = (f"{value:.2f}% of {total} cells (SLVT {counts['SL']}, LVT {counts['L']}, RVT {counts['R']})")
    return report("slvt_share", value <= LIMIT, figure, f"at most {LIMIT:.0f}%")


if __name__ == "__main__":
    run("slvt_share", check)
