#!/usr/bin/env python3
"""Holds a placed or routed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import collections
import os
import re
import subprocess
import sys

SETTING_NAMES = [
    "core_rows", "row_height", "core_margin", "target_utilization", "sram_master", "sram_count",
    "sram_name_pattern", "channel_width", "sram_halo", "route_layer_max", "signal_layers",
    "tap_distance", "tech_lef", "cell_lefs", "sram_lef", "outline_style", "die_aspect_range", "die_area_range",
    "sram_row_bottom", "north_order", "south_order", "west_order",
]
CLOCK_PORTS = {"clk_core", "clk_cfg", "rst_core_n", "rst_cfg_n"}
MIN_CHANNEL_UM = 15.0
SCAN_CHAINS = 16
CHAIN_SPREAD = 0.02
ASPECT_RANGE = (3.5, 4.5)
PIN_LAYERS = {"north": {"M5", "M7"}, "south": {"M5", "M7"}, "west": {"M4", "M6"}}
BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")
PLACE_UTILIZATION_FLOOR = 0.10
PLACE_UTILIZATION_CEILING = 0.02
ROUTE_UTILIZATION_TOLERANCE = 0.01
# cells that a scan chain may pass through: buffers, inverters and lockup latches
PASS_THROUGH = re.compile(r"^(BUF|INV|HB\d|DLL|DHL)")


# A setting that the sourced files leave unset is left out, and a list that
# spans lines is printed on one.
SHOW_SETTINGS = """
foreach name {%s} {
    if {[info exists $name]} {
        puts "$name\\t[string map {"\\n" " "} [set $name]]"
    }
}
"""


def read_settings(path):
    script = f"source {{{path}}}\n" + SHOW_SETTINGS % " ".join(SETTING_NAMES)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=False)
    if result.returncode != 0:
        raise SystemExit(f"cannot read {path}: {result.stderr.strip()}")
    return dict(line.split("\t", 1) for line in result.stdout.splitlines())


def read_lefs(paths):
    """Size, class and pin directions of every macro."""
    masters = {}
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = masters[words[1]] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif master is None:
                    continue
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and not master["class"]:
                    master["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = words[1]
                    master["pins"][pin] = "INOUT"
                elif words[0] == "DIRECTION" and pin:
                    master["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


class Layout:
    def __init__(self, path, masters, row_height):
        self.masters = masters
        self.row_height = row_height
        self.units = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.routed_layers = collections.Counter()
        self.special_layers = collections.Counter()
        with open(path) as def_file:
            text = def_file.read()
        for match in re.finditer(r"UNITS DISTANCE MICRONS (\d+)", text):
            self.units = int(match.group(1))
        match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(value) / self.units for value in match.groups())
        for match in re.finditer(r"^ROW\s+(\S+)\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                                 text, re.M):
            x, y, count_x, count_y, step_x, step_y = map(int, match.groups()[1:])
            self.rows.append((match.group(1), x, y, count_x, step_x))
        self._components(self._section(text, "COMPONENTS"))
        self._pins(self._section(text, "PINS"))
        self._nets(self._section(text, "NETS"), self.routed_layers, True)
        self._nets(self._section(text, "SPECIALNETS"), self.special_layers, False)

    @staticmethod
    def _section(text, name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    def _components(self, text):
        for statement in text.split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+)", statement)
            if not match:
                continue
            name, master = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
            if not place:
                self.components[name] = {"master": master, "box": None, "orient": None, "status": "UNPLACED"}
                continue
            status, x, y, orient = place.groups()
            width, height = self.masters[master]["size"]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(x) / self.units, int(y) / self.units
            self.components[name] = {"master": master, "box": (x, y, x + width, y + height),
                                     "orient": orient, "status": status}

    def _pins(self, text):
        for statement in text.split(";"):
            match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
            if not match:
                continue
            name, net = match.groups()
            use = re.search(r"\+\s+USE\s+(\S+)", statement)
            layers = re.findall(r"LAYER\s+(\S+)", statement)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            location = tuple(int(value) / self.units for value in place.groups()) if place else None
            self.pins[name] = {"net": net, "use": use.group(1) if use else "SIGNAL", "layers": layers,
                               "location": location}

    def _nets(self, text, layers, keep):
        for statement in re.split(r";\s*\n", text):
            match = re.search(r"-\s+(\S+)", statement)
            if not match:
                continue
            for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+)\s+(M\d+|Pad)", statement):
                layers[layer] += 1
            if keep:
                connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
                self.nets[match.group(1)] = [(inst, pin) for inst, pin in connections if not inst.lstrip("-").isdigit()]

    def core(self):
        """The extent of the rows, which is what readers of a DEF take for the core."""
        boxes = [(x, y, x + count * step, y) for name, x, y, count, step in self.rows]
        return (min(box[0] for box in boxes) / self.units, min(box[1] for box in boxes) / self.units,
                max(box[2] for box in boxes) / self.units, max(box[3] for box in boxes) / self.units + self.row_height)

    def row_boxes(self):
        return {name: (x / self.units, y / self.units, (x + count * step) / self.units, y / self.units + self.row_height)
                for name, x, y, count, step in self.rows}


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def bus_and_bit(name):
    match = BUS_BIT.match(name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


class Checker:
    def __init__(self, layout, settings, stage, scan_stitched):
        self.layout = layout
        self.settings = settings
        self.stage = stage
        self.scan_stitched = scan_stitched
        self.row_style = settings.get("outline_style", "strip") == "row"
        self.failed = 0
        self.srams = {}
        pattern = re.compile(settings["sram_name_pattern"])
        for name, component in layout.components.items():
            if component["master"] == settings["sram_master"]:
                match = pattern.search(name.replace("\\", ""))
                key = tuple(int(value) for value in match.groups()) if match else None
                self.srams[name] = dict(component, key=key)

    def result(self, rule, problems, detail):
        if problems:
            self.failed += 1
            shown = "; ".join(problems[:5]) + (f"; and {len(problems) - 5} more" if len(problems) > 5 else "")
            print(f"FAIL {rule}: {shown}")
        else:
            print(f"PASS {rule}: {detail}")

    def groups(self):
        """SRAM boxes by group (0 west, 1 east), and the span of the logic between them."""
        boxes = collections.defaultdict(list)
        for sram in self.srams.values():
            if sram["key"] and sram["box"]:
                boxes[sram["key"][1]].append(sram["box"])
        spans = {group: (min(b[0] for b in found), min(b[1] for b in found), max(b[2] for b in found), max(b[3] for b in found))
                 for group, found in boxes.items()}
        if 0 in spans and 1 in spans:
            logic = (spans[0][2], spans[1][0])
        else:
            logic = (self.layout.die[0], self.layout.die[2])
        return spans, logic

    def sram_row(self):
        """Bottom and top of the SRAMs of the row outline."""
        boxes = [sram["box"] for sram in self.srams.values() if sram["box"]]
        if not boxes:
            return None
        return min(box[1] for box in boxes), max(box[3] for box in boxes)

    def middle_gap(self):
        """What the row leaves between the groups, over the SRAMs' height."""
        spans, _ = self.groups()
        if 0 not in spans or 1 not in spans or spans[1][0] - spans[0][2] < 0.001:
            return None
        return (spans[0][2], min(spans[0][1], spans[1][1]), spans[1][0], max(spans[0][3], spans[1][3]))

    def edge(self, location):
        x, y = location
        die = self.layout.die
        edges = [edge for edge, on in (("west", abs(x - die[0]) < 0.5), ("east", abs(x - die[2]) < 0.5),
                                        ("south", abs(y - die[1]) < 0.5), ("north", abs(y - die[3]) < 0.5)) if on]
        return edges[0] if edges else "inside"

    def outline(self):
        problems = []
        core = self.layout.core()
        die = self.layout.die
        height = core[3] - core[1]
        if self.settings["core_rows"]:
            expected = int(self.settings["core_rows"]) * float(self.settings["row_height"])
            if abs(height - expected) > 0.001:
                problems.append(f"core height {height:.3f} um, not {expected:.3f} um")
        margin = float(self.settings["core_margin"])
        gaps = (core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3])
        if any(abs(gap - margin) > 0.001 for gap in gaps):
            problems.append("core margins " + ", ".join(f"{gap:.3f}" for gap in gaps) + f" um, not {margin:.3f} um")
        aspect = (die[2] - die[0]) / (die[3] - die[1])
        sizes = f"core {core[2] - core[0]:.3f} x {height:.3f} um, die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um"
        if not self.row_style:
            if not ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1]:
                problems.append(f"aspect {aspect:.2f}:1 is no 4:1 strip")
            self.result("outline", problems, f"{sizes}, aspect {aspect:.2f}:1")
            return

        low, high = map(float, self.settings["die_aspect_range"].split())
        if not low <= aspect <= high:
            problems.append(f"aspect {aspect:.3f}:1 outside {low:g} to {high:g}")
        low, high = map(float, self.settings["die_area_range"].split())
        if not low <= area(die) <= high:
            problems.append(f"die area {area(die):.0f} um2 outside {low:.0f} to {high:.0f} um2")
        self.result("outline", problems, f"{sizes}, aspect {aspect:.3f}:1, die area {area(die):.0f} um2")

    def utilization(self):
        core = self.layout.core()
        used = 0.0
        for component in self.layout.components.values():
            master = self.layout.masters[component["master"]]
            if component["box"] and not master["class"].startswith(("CORE SPACER", "CORE ANTENNACELL")) \
                    and "FILL" not in component["master"] and "DECAP" not in component["master"]:
                used += area(component["box"])
        value = used / area(core)
        target = float(self.settings["target_utilization"])
        problems = []
        if self.stage == "route" and abs(value - target) > ROUTE_UTILIZATION_TOLERANCE:
            problems.append(f"{100 * value:.1f}% against {100 * target:.0f}% on the routed layout")
        if self.stage == "place" and value > target + PLACE_UTILIZATION_CEILING:
            problems.append(f"{100 * value:.1f}% at placement leaves no room for the tree and repair under {100 * target:.0f}%")
        if self.stage == "place" and value < target - PLACE_UTILIZATION_FLOOR:
            problems.append(f"{100 * value:.1f}% at placement: the outline is far too large for {100 * target:.0f}%")
        self.result("utilization", problems, f"{100 * value:.1f}% (cells, taps and SRAMs over the core) at {self.stage}, "
                    f"target {100 * target:.0f}% at route")

    def keep_outs(self):
        spans, _ = self.groups()
        core = self.layout.core()
        bands = []
        for group, span in spans.items():
            bands.append((group, "south", (span[0], core[1], span[2], span[1])))
            bands.append((group, "north", (span[0], span[3], span[2], core[3])))
        problems = []
        for name, component in self.layout.components.items():
            master = self.layout.masters[component["master"]]
            if not component["box"] or master["class"].startswith("BLOCK") or "WELLTAP" in master["class"] \
                    or component["master"].startswith("TAPCELL"):
                continue
            for group, side, band in bands:
                if area(band) > 0 and overlaps(component["box"], band):
                    problems.append(f"{name} in the {side} band of group {group}")
        heights = ", ".join(f"{side} {band[3] - band[1]:.2f} um" for group, side, band in bands if group == 0)
        self.result("keep-outs", problems, f"{len(bands)} routing bands free of logic ({heights})")

    def row_keep_outs(self):
        problems = []
        core = self.layout.core()
        row = self.sram_row()
        if row is None:
            self.result("keep-outs", ["no SRAM is placed"], "")
            return
        bottom, top = row
        if len({round(sram["box"][1], 3) for sram in self.srams.values() if sram["box"]}) > 1:
            problems.append("the SRAMs stand at more than one height, not in one row")
        flush = core[1] + float(self.settings["sram_row_bottom"])
        if abs(bottom - flush) > 0.001:
            problems.append(f"SRAM row at y {bottom:.3f} um, not flush with the core's south edge at {flush:.3f} um")

        halo = float(self.settings["sram_halo"])
        grown = {name: tuple(value + sign * halo for value, sign in zip(sram["box"], (-1, -1, 1, 1)))
                 for name, sram in self.srams.items() if sram["box"]}
        channels = []
        for halves in self.pairs().values():
            if sorted(halves) == [0, 1]:
                west, east = sorted((sram["box"] for name, sram in halves.values()), key=lambda box: box[0])
                channels.append((west[2], east[0]))
        gap = self.middle_gap()
        in_band = in_channels = 0
        for name, component in self.layout.components.items():
            master = self.layout.masters[component["master"]]
            box = component["box"]
            if not box or master["class"].startswith("BLOCK"):
                continue
            if gap and overlaps(box, gap):
                problems.append(f"{name} in the gap between the groups")
                continue
            over = [sram for sram, sram_box in grown.items() if overlaps(box, sram_box)]
            if over:
                problems.append(f"{name} over {over[0]} or its halo")
                continue
            if "WELLTAP" in master["class"] or component["master"].startswith("TAPCELL"):
                continue
            if box[1] >= top - 0.001:
                in_band += 1
            elif any(left - 0.001 <= box[0] and box[2] <= right + 0.001 for left, right in channels):
                in_channels += 1
            else:
                problems.append(f"{name} beside the SRAM row at x {box[0]:.2f} um, y {box[1]:.2f} um")
        self.result("keep-outs", problems, f"one SRAM row flush with the core's south edge, {in_band} cells in the "
                    f"{core[3] - top:.2f} um band above it and {in_channels} in its channels, none over an SRAM's halo "
                    "or in the gap between the groups")

    def pin_sides(self):
        _, logic = self.groups()
        band = ((self.sram_row() or (0.0, 0.0))[1], self.layout.core()[3])
        problems = []
        rules = [("s_axis_", "north", True), ("det_", "south", True), ("s_axil_", "west", False), ("scan_", "west", False)]
        counted = collections.Counter()
        for name, pin in self.layout.pins.items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            if pin["location"] is None:
                problems.append(f"{name} is not placed")
                continue
            x, y = pin["location"]
            edge = self.edge(pin["location"])
            if name in CLOCK_PORTS:
                wanted, middle = "north", True
            else:
                found = [rule for rule in rules if name.startswith(rule[0])]
                if not found:
                    problems.append(f"{name} belongs to no interface")
                    continue
                _, wanted, middle = found[0]
            if edge != wanted:
                problems.append(f"{name} on the {edge} edge, not {wanted}")
            elif self.row_style and wanted == "west" and not band[0] < y < band[1]:
                problems.append(f"{name} at y {y:.2f} um, outside the band above the SRAM row ({band[0]:.2f} to "
                                f"{band[1]:.2f} um)")
            elif self.row_style and not set(pin["layers"]) <= PIN_LAYERS[wanted]:
                problems.append(f"{name} on {'/'.join(pin['layers'])}, not {' or '.join(sorted(PIN_LAYERS[wanted]))}")
            elif not self.row_style and middle and not logic[0] <= x <= logic[1]:
                problems.append(f"{name} at x {x:.2f} um, outside the middle {logic[0]:.2f} to {logic[1]:.2f} um")
            counted[wanted] += 1
        detail = ", ".join(f"{count} {edge}" for edge, count in sorted(counted.items()))
        if self.row_style:
            detail += ", on their edges' layers, west pins within the band above the SRAM row"
        self.result("pin-sides", problems, detail)

    def pin_order(self):
        problems = []
        placed = {name: pin for name, pin in self.layout.pins.items()
                  if pin["use"] not in ("POWER", "GROUND") and pin["location"]}
        edge_of = {name: self.edge(pin["location"]) for name, pin in placed.items()}
        counted = []
        for edge in ("north", "south", "west"):
            along = 1 if edge == "west" else 0
            order = self.settings[f"{edge}_order"].split()
            found = sorted((pin["location"][along], name) for name, pin in placed.items() if edge_of[name] == edge)
            for (first, first_name), (second, second_name) in zip(found, found[1:]):
                if abs(second - first) < 0.001:
                    problems.append(f"{first_name} and {second_name} share a place on the {edge} edge")
            problems += [f"{name} on the {edge} edge is not in {edge}_order" for _, name in found
                         if bus_and_bit(name)[0] not in order]
            sequence = [bus_and_bit(name) for _, name in found if bus_and_bit(name)[0] in order]

            # each bus in one run, bits ascending
            runs = [name for index, (name, bit) in enumerate(sequence) if index == 0 or sequence[index - 1][0] != name]
            for name in sorted(set(runs)):
                if runs.count(name) > 1:
                    problems.append(f"{name} is split on the {edge} edge")
                bits = [bit for entry, bit in sequence if entry == name and bit is not None]
                for first, second in zip(bits, bits[1:]):
                    if first > second:
                        problems.append(f"{name}[{first}] lies before {name}[{second}] on the {edge} edge")
                        break

            # entries in the listed order, each on its own edge
            seen = list(dict.fromkeys(runs))
            listed = [entry for entry in order if entry in seen]
            if seen != listed:
                index = next(index for index, (got, wanted) in enumerate(zip(seen, listed)) if got != wanted)
                problems.append(f"the {edge} edge has {seen[index]} where {edge}_order puts {listed[index]}")
            missing = []
            for entry in order:
                if entry in seen:
                    continue
                elsewhere = sorted({edge_of[name] for name in placed if bus_and_bit(name)[0] == entry})
                if elsewhere:
                    problems.append(f"{entry} is listed for the {edge} edge but lies on the {' and '.join(elsewhere)} edge")
                else:
                    missing.append(entry)
            if missing:
                problems.append(f"no pin for {', '.join(missing)} of {edge}_order")
            counted.append(f"{len(sequence)} {edge}")
        self.result("pin-order", problems, f"{', '.join(counted)} pins in the listed order, every bus contiguous and in "
                    "ascending bit order")

    def pairs(self):
        by_pair = collections.defaultdict(dict)
        for name, sram in self.srams.items():
            if sram["key"]:
                half, group, word = sram["key"]
                by_pair[(group, word)][half] = (name, sram)
        return by_pair

    def macro_orientation(self):
        problems = []
        count = int(self.settings["sram_count"])
        if len(self.srams) != count:
            problems.append(f"{len(self.srams)} SRAMs, not {count}")
        unnamed = [name for name, sram in self.srams.items() if not sram["key"]]
        problems += [f"{name} names no half, group and word" for name in unnamed]
        middle = (self.layout.die[0] + self.layout.die[2]) / 2
        for (group, word), halves in sorted(self.pairs().items()):
            if sorted(halves) != [0, 1]:
                problems.append(f"group {group} word {word} has halves {sorted(halves)}")
                continue
            west, east = sorted(halves.values(), key=lambda item: item[1]["box"][0])
            if west[1]["orient"] != "FN" or east[1]["orient"] != "N":
                problems.append(f"group {group} word {word}: {west[0]} {west[1]['orient']} and {east[0]} {east[1]['orient']}, "
                                "not MY and R0 with pins facing")
            if abs(west[1]["box"][1] - east[1]["box"][1]) > 0.001:
                problems.append(f"group {group} word {word}: halves at different heights")
            for name, sram in halves.values():
                if sram["status"] != "FIXED":
                    problems.append(f"{name} is {sram['status'].lower()}, not fixed")
                centre = (sram["box"][0] + sram["box"][2]) / 2
                if (centre < middle) != (group == 0):
                    problems.append(f"{name} of group {group} lies at the {'west' if centre < middle else 'east'} end")
        if not self.row_style:
            self.result("macro-orientation", problems, f"{len(self.pairs())} mirrored pairs with pins facing their "
                        "channel, group 0 west and group 1 east")
            return

        # words counted from the row's ends
        for group, end in ((0, "west"), (1, "east")):
            starts = sorted((min(sram["box"][0] for _, sram in halves.values()), word)
                            for (pair_group, word), halves in self.pairs().items() if pair_group == group)
            words = [word for _, word in (starts if group == 0 else reversed(starts))]
            if words != sorted(words):
                problems.append(f"group {group} has words {', '.join(map(str, words))} from its {end} end")
        self.result("macro-orientation", problems, f"{len(self.pairs())} mirrored pairs with pins facing their channel, "
                    "group 0 west and group 1 east, words in order from the row's ends")

    def channels(self):
        problems = []
        setting = float(self.settings["channel_width"])
        if setting < MIN_CHANNEL_UM:
            problems.append(f"channel_width {setting} um in the settings")
        widths = []
        for (group, word), halves in sorted(self.pairs().items()):
            if sorted(halves) != [0, 1]:
                continue
            west, east = sorted((sram["box"] for name, sram in halves.values()), key=lambda box: box[0])
            width = east[0] - west[2]
            widths.append(width)
            if width < MIN_CHANNEL_UM:
                problems.append(f"group {group} word {word} channel {width:.2f} um")
        core = self.layout.core()
        boxes = sorted((sram["box"] for sram in self.srams.values() if sram["box"]), key=lambda box: box[0])
        edges = [core[0]] + [edge for box in boxes for edge in (box[0], box[2])] + [core[2]]
        middle = self.middle_gap() if self.row_style else None
        for left, right in zip(edges[0::2], edges[1::2]):
            gap = right - left
            if not 0.001 < gap < MIN_CHANNEL_UM:
                continue
            if middle and abs(left - middle[0]) < 0.001 and abs(right - middle[2]) < 0.001:
                continue
            problems.append(f"gap of {gap:.3f} um at x {left:.3f} um, too narrow for tapped rows")
        shown = f"narrowest {min(widths):.2f} um" if widths else "none"
        if not self.row_style:
            self.result("channels", problems, f"{len(widths)} channels, {shown}; other gaps abut or exceed "
                        f"{MIN_CHANNEL_UM:g} um")
            return

        # A gap between the groups too narrow for tapped rows must be cut and
        # blocked, or it takes cells without taps.
        held = "no gap between the groups"
        if middle and middle[2] - middle[0] < MIN_CHANNEL_UM:
            rows = [name for name, box in self.layout.row_boxes().items() if overlaps(box, middle)]
            cells = [name for name, component in self.layout.components.items()
                     if component["box"] and component["master"] != self.settings["sram_master"]
                     and overlaps(component["box"], middle)]
            problems += [f"row {name} in the {middle[2] - middle[0]:.3f} um gap between the groups" for name in rows]
            problems += [f"{name} in the {middle[2] - middle[0]:.3f} um gap between the groups" for name in cells]
            held = f"the {middle[2] - middle[0]:.3f} um gap between the groups holds no row or cell"
        elif middle:
            held = f"the gap between the groups is {middle[2] - middle[0]:.3f} um"
        self.result("channels", problems, f"{len(widths)} channels, {shown}; {held}; other gaps abut or exceed "
                    f"{MIN_CHANNEL_UM:g} um")

    def chains(self):
        loads = collections.defaultdict(list)
        scan_flops = set()
        si_connected = False
        for net, connections in self.layout.nets.items():
            for inst, pin in connections:
                if inst == "PIN":
                    loads[net].append(("PIN", pin))
                    continue
                component = self.layout.components.get(inst)
                if component is None:
                    continue
                direction = self.layout.masters[component["master"]]["pins"].get(pin, "INOUT")
                if direction == "INPUT":
                    loads[net].append((inst, pin))
                if pin == "SI":
                    si_connected = True
        output_net = {}
        for net, connections in self.layout.nets.items():
            for inst, pin in connections:
                component = self.layout.components.get(inst)
                if component and self.layout.masters[component["master"]]["pins"].get(pin) == "OUTPUT":
                    output_net[inst] = net
        for name, component in self.layout.components.items():
            if "SI" in self.layout.masters[component["master"]]["pins"]:
                scan_flops.add(name)
        if not si_connected:
            if self.scan_stitched:
                self.result("chains", ["no chain is stitched, yet the flow stitches them"], "")
            else:
                print(f"SKIP chains: not stitched yet, {len(scan_flops)} scan flops")
            return
        port_net = {name: pin["net"] for name, pin in self.layout.pins.items()}

        def next_stop(net, visited):
            """The next SI pin or scan output reached from a net through buffers, inverters and latches."""
            frontier, seen, found = [net], set(), []
            while frontier:
                current = frontier.pop()
                if current in seen:
                    continue
                seen.add(current)
                for inst, pin in loads[current]:
                    if inst == "PIN":
                        if pin.startswith("scan_out"):
                            found.append(("PIN", pin))
                    elif pin == "SI" and inst not in visited:
                        found.append((inst, pin))
                    elif PASS_THROUGH.match(self.layout.components[inst]["master"]) and inst in output_net:
                        frontier.append(output_net[inst])
            return found

        problems, lengths = [], []
        visited = set()
        for chain in range(SCAN_CHAINS):
            start = port_net.get(f"scan_in[{chain}]")
            if start is None:
                problems.append(f"no scan_in[{chain}]")
                continue
            net, length, end = start, 0, None
            while end is None:
                stops = next_stop(net, visited)
                flops = [stop for stop in stops if stop[0] != "PIN"]
                outputs = [stop for stop in stops if stop[0] == "PIN"]
                if len(flops) == 1:
                    visited.add(flops[0][0])
                    length += 1
                    net = output_net.get(flops[0][0])
                    if net is None:
                        end = f"breaks at {flops[0][0]}"
                elif len(flops) > 1:
                    end = f"forks after {length} flops"
                elif outputs:
                    end = outputs[0][1]
                else:
                    end = f"breaks after {length} flops"
            if end != f"scan_out[{chain}]":
                problems.append(f"chain {chain} from scan_in[{chain}] ends at {end}")
            lengths.append(length)
        if len(visited) != len(scan_flops):
            problems.append(f"{len(scan_flops) - len(visited)} scan flops are on no chain")
        if lengths and min(lengths) > 0 and max(lengths) > (1 + CHAIN_SPREAD) * min(lengths):
            problems.append(f"lengths {min(lengths)} to {max(lengths)} differ by more than {100 * CHAIN_SPREAD:g}%")
        shown = f"lengths {min(lengths)} to {max(lengths)}" if lengths else ""
        self.result("chains", problems, f"{len(lengths)} chains through {len(visited)} scan flops, {shown}")

    def routing_layers(self):
        problems = []
        top = self.settings["route_layer_max"]
        signal_top = self.settings["signal_layers"].split("-")[-1]
        if top != "M7" or signal_top != "M7":
            problems.append(f"the settings route signals up to {top} and {signal_top}, not M7")
        for name, pin in self.layout.pins.items():
            if pin["use"] not in ("POWER", "GROUND") and set(pin["layers"]) & {"M8", "M9", "Pad"}:
                problems.append(f"signal pin {name} on {'/'.join(pin['layers'])}")
        high = {layer: count for layer, count in self.layout.routed_layers.items() if layer in ("M8", "M9", "Pad")}
        if high:
            problems.append("signal wires on " + ", ".join(sorted(high)))
        power = sorted(layer for layer in self.layout.special_layers if layer in ("M8", "M9"))
        routed = sum(self.layout.routed_layers.values())
        self.result("routing-layers", problems, f"signals on M1 to M7 ({routed} wire segments), power straps on "
                    f"{', '.join(power) or 'no layer above M7'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--stage", choices=("place", "route"), default="place")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lefs = [settings["tech_lef"], *settings["cell_lefs"].split(), settings["sram_lef"]]
    masters = read_lefs(lefs)
    layout = Layout(args.def_file, masters, float(settings["row_height"]))
    stitched = os.path.exists(os.path.join(os.path.dirname(args.settings), "scan_stitch.tcl"))
    checker = Checker(layout, settings, args.stage, stitched)
    rules = [checker.outline, checker.utilization, checker.keep_outs, checker.pin_sides,
             checker.macro_orientation, checker.channels, checker.chains, checker.routing_layers]
    if checker.row_style:
        rules[2:4] = [checker.row_keep_outs, checker.pin_sides, checker.pin_order]
    for rule in rules:
        rule()
    print(f"floorplan check: {checker.failed} of {len(rules)} rules failed on {args.def_file}")
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
