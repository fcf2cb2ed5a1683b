#!/usr/bin/env python3
"""Utilization of the routed layout: standard cells, taps and SRAMs over the core area, fill and decap left out."""

import argparse

from layout import open_layout, report, run

TARGET = 52.0
TOLERANCE = 0.5


def check():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF")
    arguments = parser.parse_args()

    layout, _ = open_layout(arguments.def_file)
    cells = srams = 0.0
    for _, master in layout.components:
        if layout.is_physical_only(master):
            continue
        if layout.is_block(master):
            srams += layout.area(master)
        else:
            cells += layout.area(master)
    core = layout.core_area()
    value = 100 * (cells + srams) / core
    figure = (f"{value:.2f}% ({cells:.1f} um2 of cells and taps, {srams:.1f} um2 of SRAMs, "
              f"core {core:.1f} um2)")
    return report("utilization", abs(value - TARGET) <= TOLERANCE, figure,
                  f"{TARGET - TOLERANCE:.1f}% to {TARGET + TOLERANCE:.1f}%")


if __name__ == "__main__":
    run("utilization", check)
