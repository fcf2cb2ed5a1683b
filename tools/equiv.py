#!/usr/bin/env python3
"""Prove a gate netlist of fhrx equal to the RTL with eqcheck."""

import argparse
import os
import re
import shutil
import subprocess
import sys

SCAN_OUTPUTS = "scan_out"
CLOCKS = ["clk_core", "clk_cfg"]


def kit_libraries():
    nldm = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    libraries = []
    for vt in ("LVT", "SLVT", "RVT"):
        libraries.append(f"{nldm}/asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib")
        libraries.append(f"{nldm}/asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz")
        for group in ("AO", "OA", "SIMPLE"):
            libraries.append(f"{nldm}/asap7sc7p5t_{group}_{vt}_SS_nldm_211120.lib.gz")
    libraries.append(f"{nldm}/fakeram_256x128.lib")
    return libraries


def without_port(text, port):
    """Turn an output port of the top into a plain wire, so that nothing compares it."""
    header = re.search(r"\bmodule\s+fhrx\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("equiv: no module fhrx in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"equiv: the netlist has no port {port}")
    kept = ", ".join(name for name in names if name != port)
    text = text[: header.start(1)] + kept + text[header.end(1):]
    declaration = re.compile(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;")
    text, count = declaration.subn(lambda match: "wire" + match.group(1) + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"equiv: no output declaration of {port}")
    return text


def without_physical_cells(text):
    """Drop tap, filler and decap instances, which have no pins."""
    pattern = r"\n\s*(?:TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+\s+\S+\s*\(\s*\);"
    return re.sub(pattern, "", text)


def yaml_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True, help="folder of the job; a link is resolved")
    parser.add_argument("--stages", help="stages folder of the synthesis, as hints")
    parser.add_argument("--param", action="append", default=[], help="NAME=VALUE of the top")
    parser.add_argument("--wall", type=int, default=1800, help="seconds")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()

    # Paths are resolved first, because eqcheck refuses a path through a link.
    work = os.path.realpath(args.work)
    rtl = [os.path.realpath(path) for path in args.rtl]
    netlist = os.path.realpath(args.netlist)
    if not os.path.isfile(netlist):
        sys.exit(f"equiv: no netlist {args.netlist}")
    shutil.rmtree(work, ignore_errors=True)
    inputs = os.path.join(work, "in")
    os.makedirs(inputs)

    # reference
    libraries = kit_libraries()
    command = os.environ.get("GATESYN", "gatesyn").split()
    command += ["ref", "--top", "fhrx", "-o", "in/ref.v", "--findings", "in/ref.found"]
    for library in libraries:
        command += ["--lib", library]
    for word in args.param:
        command += ["-G", word]
    command += ["--remove-port", SCAN_OUTPUTS]
    result = subprocess.run(command + rtl, cwd=work)
    if result.returncode != 0:
        sys.exit(f"equiv: the reference was not written ({result.returncode})")

    # candidate, with the chain outputs made internal
    with open(netlist) as source:
        text = source.read()
    with open(os.path.join(inputs, "net.v"), "w") as copy:
        copy.write(without_port(without_physical_cells(text), SCAN_OUTPUTS))

    hints = []
    if args.stages and os.path.isdir(args.stages):
        shutil.copytree(os.path.realpath(args.stages), os.path.join(inputs, "stages"))
        hints.append("in/stages")

    # Both clocks are listed. With two clocks the pulse and crossing guards
    # must be off, so glitches and crossings are left to timing sign-off.
    # no_guess stops the proof at any cell that it would drop or guess.
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: 'fhrx'",
        "verilog_design2_top: 'fhrx'",
        f"liberty_files: {yaml_list(libraries)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {yaml_list(CLOCKS)}",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "no_guess: true",
        f"hints: {yaml_list(hints)}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as job_file:
        job_file.write("\n".join(job) + "\n")

    # Only exit 0 is a proof; 2 is no answer and fails too.
    try:
        eqcheck = os.environ.get("EQCHECK", "eqcheck").split()
        result = subprocess.run(eqcheck + ["--config", "job.yaml"], cwd=work, timeout=args.wall + 120)
    except subprocess.TimeoutExpired:
        sys.exit("equiv: eqcheck ran past its wall budget")
    if result.returncode != 0:
        sys.exit(f"equiv: FAIL, eqcheck exit {result.returncode} (see {work}/eqcheck.log)")
    print("equiv: PASS")


if __name__ == "__main__":
    main()
