"""Cell counts and areas of a placed or routed DEF, sized from the kit's LEF views."""

import os
import re
import subprocess
import sys

SETTINGS = "flow/settings.tcl"
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP)")


class CheckError(Exception):
    pass


def report(name, passed, figure, limit=""):
    """Prints the check's one line and returns its exit code."""
    if passed:
        print(f"PASS {name}: {figure}")
        return 0
    print(f"FAIL {name}: {figure}" + (f" ({limit})" if limit else ""))
    return 1


def run(name, check):
    """Runs check(), which returns an exit code; a check that cannot run fails."""
    try:
        sys.exit(check())
    except (CheckError, OSError, ValueError, KeyError, IndexError) as problem:
        print(f"FAIL {name}: cannot run: {problem}")
        sys.exit(2)


def read_settings(names, path=SETTINGS):
    script = f"source {{{path}}}\n" + "".join(f'puts "{name}\\t${name}"\n' for name in names)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=False)
    if result.returncode != 0:
        raise CheckError(f"cannot read {path}: {result.stderr.strip()}")
    return dict(line.split("\t", 1) for line in result.stdout.splitlines())


def kit_lefs():
    settings = read_settings(["tech_lef", "cell_lefs", "sram_lef", "tap_master"])
    paths = [settings["tech_lef"], *settings["cell_lefs"].split(), settings["sram_lef"]]
    return paths, settings["tap_master"]


def read_lefs(paths):
    """Sites and macros by name: (width, height) in um and the macro's class."""
    sites = {}
    masters = {}
    for path in paths:
        kind = name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("SITE", "MACRO") and kind is None and len(words) == 2:
                    kind, name = words
                    if kind == "MACRO":
                        masters[name] = {"size": None, "class": ""}
                elif kind and words[0] == "END" and len(words) == 2 and words[1] == name:
                    kind = name = None
                elif kind == "SITE" and words[0] == "SIZE":
                    sites[name] = (float(words[1]), float(words[3]))
                elif kind == "MACRO" and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif kind == "MACRO" and words[0] == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
    return sites, masters


def placement(entry):
    """Origin in database units and orientation of one component, or None if it is unplaced."""
    for index, word in enumerate(entry[3:], 3):
        if word in ("PLACED", "FIXED", "COVER") and entry[index - 1] == "+":
            return int(entry[index + 2]), int(entry[index + 3]), entry[index + 5]
    return None


class Layout:
    """Components and core rectangle of one DEF."""

    def __init__(self, path, sites, masters):
        self.masters = masters
        self.units = None
        self.components = []
        self.places = {}
        rows = []
        section = None
        pending = ""
        with open(path) as def_file:
            for line in def_file:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                        self.units = int(words[3])
                    elif words[0] == "ROW":
                        rows.append(self.row_box(words, sites))
                    elif words[0] == "COMPONENTS":
                        section = "COMPONENTS"
                    continue
                if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                    break
                pending += " " + line.strip()
                while ";" in pending:
                    entry, pending = pending.split(";", 1)
                    entry = entry.split()
                    if len(entry) >= 3 and entry[0] == "-":
                        self.components.append((entry[1], entry[2]))
                        self.places[entry[1]] = placement(entry)
                    elif entry:
                        raise CheckError(f"{path}: unreadable component '{' '.join(entry)}'")
        if self.units is None:
            raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
        if not rows:
            raise CheckError(f"{path}: no rows")
        if section is None or not self.components:
            raise CheckError(f"{path}: no COMPONENTS")
        box = [min(row[0] for row in rows), min(row[1] for row in rows),
               max(row[2] for row in rows), max(row[3] for row in rows)]
        self.core = [value / self.units for value in box]
        unknown = sorted({master for _, master in self.components if master not in masters})
        if unknown:
            raise CheckError(f"{len(unknown)} masters without a LEF view, such as {', '.join(unknown[:3])}")

    def row_box(self, words, sites):
        # ROW name site x y orient DO nx BY ny STEP sx sy
        site = words[2]
        if site not in sites:
            raise CheckError(f"row {words[1]} on unknown site {site}")
        x, y = int(words[3]), int(words[4])
        columns, lines = int(words[7]), int(words[9])
        step_x, step_y = (int(words[11]), int(words[12])) if len(words) > 12 else (0, 0)
        width, height = (round(size * self.units) for size in sites[site])
        return (x, y, x + (columns - 1) * step_x + width, y + (lines - 1) * step_y + height)

    def core_area(self):
        return (self.core[2] - self.core[0]) * (self.core[3] - self.core[1])

    def area(self, master):
        width, height = self.masters[master]["size"]
        return width * height

    def is_block(self, master):
        return self.masters[master]["class"].startswith("BLOCK")

    def is_physical_only(self, master):
        """Fill and decap cells, which carry no logic and are left out of every figure."""
        return bool(PHYSICAL_ONLY.match(master)) or self.masters[master]["class"] == "CORE SPACER"

    def is_tap(self, master, tap_master):
        return master == tap_master or self.masters[master]["class"] in ("CORE WELLTAP", "ENDCAP")


def vt_flavour(master):
    match = VT_SUFFIX.search(master)
    if not match:
        raise CheckError(f"no threshold flavour in the cell name {master}")
    return match.group(1)


def open_layout(path):
    if not os.path.isfile(path):
        raise CheckError(f"no layout {path}")
    lefs, tap_master = kit_lefs()
    sites, masters = read_lefs(lefs)
    return Layout(path, sites, masters), tap_master
