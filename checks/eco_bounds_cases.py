#!/usr/bin/env python3
"""Bad ECO layouts for the eco_bounds self-test: a copy of a real DEF with one change."""

import argparse
import re

LOGIC = re.compile(r"^\s*- (\S+) (\S+) .*\+ PLACED \( (-?\d+) (-?\d+) \) (\S+) ;$")
LEFT_OUT = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLOP = re.compile(r"^(DFF|SDF)")
SITE_WIDTH = 0.054

# case: what it changes
CASES = {
    "move_far": "one cell 7 um east and 7 um north, 14 um Manhattan and 9.9 um straight",
    "move_many": "2001 cells one site east",
    "move_one": "one cell one site east",
    "flop_removed": "one flop taken out",
    "flop_added": "one flop more, a copy of another beside it",
    "remove_one": "one cell that is not a flop taken out",
}


def shifted(line, match, east, north):
    x, y = int(match.group(3)) + east, int(match.group(4)) + north
    return line[:match.start(3)] + f"{x} {y}" + line[match.end(4):]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="routed DEF to copy")
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("out", help="DEF to write")
    arguments = parser.parse_args()

    with open(arguments.base) as base:
        lines = base.read().split("\n")
    units = next(int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS"))
    first = lines.index(next(line for line in lines if line.startswith("COMPONENTS ")))
    last = lines.index("END COMPONENTS", first)

    # cells to change, in file order
    logic = []
    flops = []
    for index in range(first + 1, last):
        match = LOGIC.match(lines[index])
        if not match or LEFT_OUT.match(match.group(2)):
            continue
        logic.append((index, match))
        if FLOP.match(match.group(2)):
            flops.append((index, match))

    count = int(lines[first].split()[1])
    site = round(SITE_WIDTH * units)
    changed = flops[0][1].group(1) if arguments.case.startswith("flop") else logic[0][1].group(1)
    if arguments.case == "move_far":
        index, match = logic[0]
        lines[index] = shifted(lines[index], match, 7 * units, 7 * units)
    elif arguments.case in ("move_many", "move_one"):
        for index, match in logic[:2001 if arguments.case == "move_many" else 1]:
            lines[index] = shifted(lines[index], match, site, 0)
    elif arguments.case == "flop_removed":
        del lines[flops[0][0]]
        count -= 1
    elif arguments.case == "remove_one":
        index, match = next(cell for cell in logic if not FLOP.match(cell[1].group(2)))
        changed = match.group(1)
        del lines[index]
        count -= 1
    else:
        index, match = flops[0]
        copy = lines[index].replace(f"- {match.group(1)} ", f"- {match.group(1)}_eco_copy ", 1)
        lines.insert(index + 1, copy)
        count += 1
    lines[first] = f"COMPONENTS {count} ;"

    with open(arguments.out, "w") as out:
        out.write("\n".join(lines))
    print(f"{arguments.out}: {CASES[arguments.case]} ({changed})")


if __name__ == "__main__":
    main()
