#!/usr/bin/env python3
"""File list of the lockstep check: A0's RTL and the grade's or stepping's RTL with their modules renamed apart, the SRAM model, the kit cells and the testbench."""

import argparse
import json
import os
import re
import sys

from xcheck_files import KIT_CELL, kit_models

SRAM_MODEL = "tb/fakeram_256x128.sv"
TESTBENCH = "checks/lockstep_tb.sv"
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)


def rtl_sources(design, replacements):
    with open(design) as design_file:
        files = json.load(design_file)["files"]
    unknown = set(replacements) - set(files)
    if unknown:
        sys.exit(f"lockstep files: {', '.join(sorted(unknown))} not in {design}")
    return [replacements.get(path, path) for path in files]


def renamed_copy(sources, prefix, folder):
    """Writes each file with every module of the set renamed to PREFIX + name, and returns the copies and the kit cells they name."""
    texts = {}
    for path in sources:
        if not os.path.isfile(path):
            sys.exit(f"lockstep files: no {path}")
        with open(path) as source:
            texts[path] = source.read()
    modules = sorted({name for text in texts.values() for name in MODULE.findall(text)}, key=len, reverse=True)
    if not modules:
        sys.exit(f"lockstep files: no module in {', '.join(sources)}")
    pattern = re.compile(r"\b(" + "|".join(modules) + r")\b")

    os.makedirs(folder, exist_ok=True)
    copies = []
    cells = set()
    for path, text in texts.items():
        copy = os.path.join(folder, os.path.basename(path))
        with open(copy, "w") as out:
            out.write(pattern.sub(lambda match: prefix + match.group(1), text))
        copies.append(os.path.abspath(copy))
        cells |= set(KIT_CELL.findall(re.sub(r"//.*", "", text)))
    return copies, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--a0-design", default="design.json")
    parser.add_argument("--grade-design", default="design-1228.json")
    parser.add_argument("--kit-models", required=True, help="the kit's verilog/stdcell folder")
    parser.add_argument("--out", required=True, help="folder for the copies, the cell models and files.f")
    parser.add_argument("--replace-grade", action="append", default=[], metavar="RTL_FILE=COPY",
                        help="take COPY in place of the grade's RTL_FILE")
    parser.add_argument("--define", action="append", default=[], metavar="MACRO",
                        help="a macro of the testbench, such as LOCKSTEP_C0")
    arguments = parser.parse_args()

    replacements = dict(entry.split("=", 1) for entry in arguments.replace_grade)
    a0_files, a0_cells = renamed_copy(rtl_sources(arguments.a0_design, {}), "a0_",
                                      os.path.join(arguments.out, "a0"))
    grade_files, grade_cells = renamed_copy(rtl_sources(arguments.grade_design, replacements), "grade_",
                                            os.path.join(arguments.out, "grade"))

    # Both copies share the SRAM model and the kit cells, which neither changes.
    cells = a0_cells | grade_cells
    models = os.path.join(arguments.out, "kit_cells.v")
    kit_models(arguments.kit_models, cells, models)
    with open(os.path.join(arguments.out, "files.f"), "w") as files:
        files.write("\n".join([*(f"+define+{macro}" for macro in arguments.define), os.path.abspath(models),
                               os.path.abspath(SRAM_MODEL), *a0_files, *grade_files, os.path.abspath(TESTBENCH)]) + "\n")
    print(f"lockstep files: {len(a0_files)} A0 and {len(grade_files)} grade RTL files, "
          f"{len(cells)} kit cells, in {arguments.out}")


if __name__ == "__main__":
    main()
