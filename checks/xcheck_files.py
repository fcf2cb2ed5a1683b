#!/usr/bin/env python3
"""File list of the four-state reset check: the RTL of design.json, the SRAM model, run-time models of the kit cells the RTL names, and the testbench."""

import argparse
import json
import os
import re
import sys

KIT_CELL = re.compile(r"\b(\w+)_ASAP7_75t_(SL|L|R)\b")
SRAM_MODEL = "tb/fakeram_256x128.sv"
TESTBENCH = "tb/fhrx_xcheck_tb.sv"


def kit_models(kit_model_dir, cells, path):
    """Writes the kit's Verilog of each cell, which ships in its RVT flavour only, under the flavour the RTL names."""
    texts = []
    for name in sorted(os.listdir(kit_model_dir)):
        if name.endswith(".v"):
            with open(os.path.join(kit_model_dir, name)) as model_file:
                texts.append(model_file.read())
    primitives = {}
    for text in texts:
        for block in re.findall(r"^primitive\b.*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(re.match(r"primitive\s+(\w+)", block).group(1), block)
    modules = []
    for base, flavour in sorted(cells):
        for text in texts:
            match = re.search(rf"^module\s+{base}_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M)
            if match:
                modules.append(match.group(0).replace(f"{base}_ASAP7_75t_R", f"{base}_ASAP7_75t_{flavour}"))
                break
        else:
            sys.exit(f"xcheck files: no model of {base}_ASAP7_75t_{flavour} in {kit_model_dir}")
    used = {name: block for name, block in primitives.items()
            if any(re.search(rf"\b{name}\b", module) for module in modules)}
    with open(path, "w") as out:
        out.write("// Run-time copy of the kit's cell models that the RTL instantiates\n")
        out.write("`timescale 1ns/1ps\n")
        out.write("\n".join(used.values()) + "\n")
        out.write("\n".join(modules) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--kit-models", required=True, help="the kit's verilog/stdcell folder")
    parser.add_argument("--out", required=True, help="folder for files.f and the cell models")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL_FILE=COPY",
                        help="simulate COPY in place of RTL_FILE")
    arguments = parser.parse_args()

    with open(arguments.design) as design_file:
        rtl_files = json.load(design_file)["files"]
    replacements = dict(entry.split("=", 1) for entry in arguments.replace)
    unknown = set(replacements) - set(rtl_files)
    if unknown:
        sys.exit(f"xcheck files: {', '.join(sorted(unknown))} not in {arguments.design}")
    sources = [replacements.get(path, path) for path in rtl_files]

    cells = set()
    for path in sources:
        with open(path) as source:
            text = re.sub(r"//.*", "", source.read())
        cells |= set(KIT_CELL.findall(text))

    os.makedirs(arguments.out, exist_ok=True)
    models = os.path.join(arguments.out, "kit_cells.v")
    kit_models(arguments.kit_models, cells, models)
    with open(os.path.join(arguments.out, "files.f"), "w") as files:
        files.write("\n".join([os.path.abspath(models), *map(os.path.abspath, sources),
                               os.path.abspath(SRAM_MODEL), os.path.abspath(TESTBENCH)]) + "\n")
    print(f"xcheck files: {len(sources)} RTL files, {len(cells)} kit cells, in {arguments.out}")


if __name__ == "__main__":
    main()
