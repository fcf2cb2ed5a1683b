#!/usr/bin/env python3
"""ECO bounds: cells added, resized and moved against the start layout, the farthest move, and flops added or removed."""

import argparse
import gzip
import re
import subprocess

from layout import SETTINGS, CheckError, open_layout, report, run

CHANGE_LIMIT = 2000
MOVE_LIMIT = 10.0
LIBERTY_CORNER = "SS"

# A cell is sequential where the kit's Liberty gives it a flop, latch or
# clock-gating state, which takes in the scan flops, the lockup latches and the
# clock gates. The flow's libraries have no ASYNC* master.
LIBERTY_GROUP = re.compile(r'\bcell\s*\(\s*"?(\w+)"?\s*\)|\b(ff|ff_bank|latch|latch_bank)\s*\('
                           r'|\b(clock_gating_integrated_cell)\b')
MASTER_FAMILY = re.compile(r"(x\d\w*)?_ASAP7_75t_\w+$")


def corner_libraries(corner):
    script = f"source {{{SETTINGS}}}\nputs [corner_libs {corner}]\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=False)
    if result.returncode != 0:
        raise CheckError(f"cannot list the {corner} libraries from {SETTINGS}: {result.stderr.strip()}")
    return result.stdout.split()


def read_liberty(paths):
    """Every cell of the libraries, and the sequential ones."""
    cells = set()
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as liberty:
            text = liberty.read()
        cell = None
        for match in LIBERTY_GROUP.finditer(text):
            if match.group(1):
                cell = match.group(1)
                cells.add(cell)
            elif cell:
                sequential.add(cell)
    if not sequential:
        raise CheckError(f"no sequential cell in the {LIBERTY_CORNER} libraries")
    return cells, sequential


def counted_cells(layout, tap_master, liberty_cells):
    """Cells by name with master and place, and the number of fill, decap and tap cells left out."""
    cells = {}
    left_out = 0
    for name, master in layout.components:
        if layout.is_physical_only(master) or layout.is_tap(master, tap_master):
            left_out += 1
            continue
        if master not in liberty_cells:
            raise CheckError(f"no Liberty view of {master} ({name})")
        if name in cells:
            raise CheckError(f"component {name} appears twice")
        cells[name] = (master, layout.places[name])
    return cells, left_out


def check():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="routed DEF that the ECO starts from")
    parser.add_argument("--def", dest="eco_def", required=True, help="routed DEF after the ECO")
    parser.add_argument("--no-moves", action="store_true", help="fail if any start cell moved or was removed")
    arguments = parser.parse_args()

    liberty_cells, sequential = read_liberty(corner_libraries(LIBERTY_CORNER))
    start_layout, tap_master = open_layout(arguments.start)
    eco_layout, _ = open_layout(arguments.eco_def)
    if start_layout.units != eco_layout.units:
        raise CheckError(f"database units differ: {start_layout.units} and {eco_layout.units}")
    units = eco_layout.units
    start, start_left_out = counted_cells(start_layout, tap_master, liberty_cells)
    eco, eco_left_out = counted_cells(eco_layout, tap_master, liberty_cells)

    # changes by cell name
    added = [name for name in eco if name not in start]
    removed = [name for name in start if name not in eco]
    resized = []
    moved = []
    farthest = 0.0
    farthest_name = "none"
    for name, (master, place) in eco.items():
        if name not in start:
            continue
        start_master, start_place = start[name]
        if master != start_master:
            resized.append(name)
        if place == start_place:
            continue
        if place is None or start_place is None:
            raise CheckError(f"{name} is placed in one layout only")
        # A flip in place counts as a move, because it moves the pins.
        moved.append(name)
        distance = (abs(place[0] - start_place[0]) + abs(place[1] - start_place[1])) / units
        if distance > farthest:
            farthest, farthest_name = distance, name
    changed = len(set(added) | set(resized) | set(moved))

    # flops, a flop resized to another function counted as removed and added
    flops_added = sum(1 for name, (master, _) in eco.items()
                      if master in sequential and (name not in start or start[name][0] not in sequential))
    flops_removed = sum(1 for name, (master, _) in start.items()
                        if master in sequential and (name not in eco or eco[name][0] not in sequential))

    families = sorted({MASTER_FAMILY.sub("", master) for master in sequential})
    print(f"eco_bounds: start {arguments.start}, ECO {arguments.eco_def}")
    print(f"eco_bounds: {len(added)} cells added, {len(removed)} removed, {len(resized)} resized, "
          f"{len(moved)} moved, farthest move {farthest:.3f} um ({farthest_name}), "
          f"{flops_added} flops added, {flops_removed} flops removed")
    print(f"eco_bounds: {len(start)} cells compared in the start and {len(eco)} in the ECO, "
          f"fill, decap and tap cells left out ({start_left_out} and {eco_left_out})")
    print(f"eco_bounds: flops are the {len(sequential)} sequential masters of the kit's {LIBERTY_CORNER} Liberty "
          f"({', '.join(families)})")

    failed = 0
    failed |= report("eco_bounds", changed <= CHANGE_LIMIT,
                     f"{changed} cells added, resized or moved", f"at most {CHANGE_LIMIT}")
    failed |= report("eco_bounds", farthest <= MOVE_LIMIT,
                     f"{farthest:.3f} um farthest move, Manhattan", f"at most {MOVE_LIMIT:.0f} um")
    failed |= report("eco_bounds", flops_added == 0, f"{flops_added} flops added", "none allowed")
    failed |= report("eco_bounds", flops_removed == 0, f"{flops_removed} flops removed", "none allowed")
    if arguments.no_moves:
        failed |= report("eco_bounds", not moved, f"{len(moved)} start cells moved", "none allowed with --no-moves")
        failed |= report("eco_bounds", not removed, f"{len(removed)} start cells removed",
                         "none allowed with --no-moves")
    return failed


if __name__ == "__main__":
    run("eco_bounds", check)
