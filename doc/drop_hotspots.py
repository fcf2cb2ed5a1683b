# Where each rail's static drop is worst, and how much cell power lies around
# that point, read from a sign-off run's drop folder:
#     python3 doc/drop_hotspots.py build/signoff/fhrx-2to1/ir
# It reads the per-cell power that the sign-off handed its drop solver
# (RAIL.tcl) and the solved voltages (RAIL.voltage.csv). It judges nothing;
# a missing file, rail or unparsed power list stops it with an error.

import csv
import re
import sys

RAILS = (("VDD", True), ("VSS", False))
SQUARES_UM = (5.0, 10.0)
SRAM = re.compile(r"\.u_macro$")
PROBES = (("band, west", 80.0, 120.0), ("band, east", 240.0, 120.0))


class DropError(Exception):
    pass


def read_power(path):
    with open(path) as script:
        text = script.read()
    watts = re.search(r"set ::so::watts \[list (.*?)\]\n", text, re.S)
    volts = re.search(r'set ::so::volts "([0-9.eE+-]+)"', text)
    if not watts or not volts:
        raise DropError(f"{path}: no cell power list or supply voltage")
    words = re.findall(r'"((?:[^"\\]|\\.)*)"', watts.group(1))
    if not words or len(words) % 2:
        raise DropError(f"{path}: the cell power list is not name, watts pairs")
    power = {}
    for name, value in zip(words[::2], words[1::2]):
        power[name.replace("\\", "")] = float(value)
    return power, float(volts.group(1))


def read_voltages(path):
    points = []
    with open(path) as table:
        rows = csv.DictReader(table)
        wanted = {"Instance", "X location", "Y location", "Voltage"}
        if not rows.fieldnames or not wanted <= set(rows.fieldnames):
            raise DropError(f"{path}: columns {rows.fieldnames}, wanted {sorted(wanted)}")
        for row in rows:
            points.append((row["Instance"], float(row["X location"]),
                           float(row["Y location"]), float(row["Voltage"])))
    if not points:
        raise DropError(f"{path}: no voltages")
    return points


def around(power, places, x0, y0, half):
    total = 0.0
    outputs = 0.0
    for name, (x, y) in places.items():
        if SRAM.search(name):
            continue
        if abs(x - x0) <= half and abs(y - y0) <= half:
            watts = power.get(name, 0.0)
            total += watts
            if name.startswith("output"):
                outputs += watts
    density = total / (2 * half) ** 2 * 1e6
    return total, outputs, density


def main(folder):
    power, supply = read_power(f"{folder}/VDD.tcl")
    places = {}
    worst = {}
    for rail, is_power in RAILS:
        points = read_voltages(f"{folder}/{rail}.voltage.csv")
        for name, x, y, _ in points:
            places.setdefault(name, (x, y))
        reference = supply if is_power else 0.0
        worst[rail] = max(points, key=lambda point: abs(point[3] - reference))
        name, x, y, volts = worst[rail]
        drop = abs(volts - reference)
        print(f"{rail} worst: {drop * 1e3:.2f} mV ({drop / supply * 100:.2f}%) "
              f"at {name}, x {x:.1f} um, y {y:.1f} um")
    print("standard-cell power in squares about a point (SRAMs not counted):")
    probes = [(f"{rail} worst", worst[rail][1], worst[rail][2]) for rail, _ in RAILS]
    for label, x, y in probes + list(PROBES):
        for half in SQUARES_UM:
            total, outputs, density = around(power, places, x, y, half)
            print(f"  {label:12s} ({x:5.1f}, {y:5.1f}) {2 * half:4.0f} um square: "
                  f"{total * 1e3:.3f} mW, output buffers {outputs * 1e3:.3f} mW, "
                  f"{density:.2f} W/mm2")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: python3 doc/drop_hotspots.py SIGNOFF_RUN/ir")
    try:
        main(sys.argv[1])
    except (DropError, OSError, ValueError) as error:
        sys.exit(f"drop_hotspots: {error}")
