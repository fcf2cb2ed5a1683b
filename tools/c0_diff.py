#!/usr/bin/env python3
"""Compare B0's netlist with C0's register by register in eqcheck, and pass only where they differ at exactly the expected points."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from equiv import CLOCKS, kit_libraries, without_physical_cells, yaml_list  # noqa: E402

DETAIL = re.compile(r"(\d+) compare points seem to differ and (\d+) are not decided")
# The synthesis tool names a register's flop after the RTL bit, with the kind of flop behind a dollar sign.
REGISTER_SUFFIX = re.compile(r"\$_\w+_$")


def fail(message):
    print(f"FAIL c0_diff: {message}")
    sys.exit(1)


def rtl_name(point):
    """u_x.data0[0]$_DFF_P_:data becomes u_x.data0[0]; ports and box pins keep their names."""
    name = point
    if name.endswith(":data"):
        name = name[: -len(":data")]
    return REGISTER_SUFFIX.sub("", name)


def read_points(path):
    with open(path) as points:
        names = [line.split("#")[0].strip() for line in points]
    names = [name for name in names if name]
    if len(names) != len(set(names)):
        fail(f"cannot run: {path} lists a point twice")
    return set(names)


def copy_netlist(source, target):
    with open(source) as netlist:
        text = netlist.read()
    with open(target, "w") as copy:
        copy.write(without_physical_cells(text))


def listed(names, limit=60):
    names = sorted(names)
    shown = ", ".join(names[:limit])
    return shown + (f" and {len(names) - limit} more" if len(names) > limit else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="B0's netlist")
    parser.add_argument("--netlist", required=True, help="C0's netlist")
    parser.add_argument("--points", required=True, help="the expected points, one register bit a line")
    parser.add_argument("--work", required=True, help="folder of the job; a link is resolved")
    parser.add_argument("--wall", type=int, default=1800, help="seconds")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    expected = read_points(args.points)
    for role, path in (("base", args.base), ("C0", args.netlist)):
        if not os.path.isfile(path):
            fail(f"cannot run: no {role} netlist {path}")

    # The checker refuses a path through a link and inputs in its own folder.
    work = os.path.realpath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(os.path.join(work, "in"))
    copy_netlist(os.path.realpath(args.base), os.path.join(work, "in", "base.v"))
    copy_netlist(os.path.realpath(args.netlist), os.path.join(work, "in", "c0.v"))

    # Registers are paired by name, so every register input is a point of its
    # own, and the sweep of points gives a verdict on each of them rather
    # than stopping at the first difference.
    job = [
        "input_paths: ['in/base.v', 'in/c0.v']",
        "verilog_design1_top: 'fhrx'",
        "verilog_design2_top: 'fhrx'",
        f"liberty_files: {yaml_list(kit_libraries())}",
        "registers: paired",
        "mode: strict",
        "search: points",
        f"clock: {yaml_list(CLOCKS)}",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "no_guess: true",
        "max_reported_differences: 100000",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as job_file:
        job_file.write("\n".join(job) + "\n")

    eqcheck = os.environ.get("EQCHECK", "eqcheck").split()
    try:
        with open(os.path.join(work, "eqcheck.out"), "w") as out:
            result = subprocess.run(eqcheck + ["--config", "job.yaml"], cwd=work, stdout=out,
                                    stderr=subprocess.STDOUT, timeout=args.wall + 120)
    except subprocess.TimeoutExpired:
        fail("cannot run: eqcheck ran past its wall budget")
    report_path = os.path.join(work, "report.json")
    if not os.path.isfile(report_path):
        fail(f"cannot run: eqcheck exit {result.returncode} without a report (see {work}/eqcheck.out)")
    with open(report_path) as report_file:
        report = json.load(report_file)

    # Exit 0 proves every point equal. Exit 2 with the points left as its
    # only reason lists the points that differ or stay open. Anything else,
    # a budget or a refused netlist among them, is no answer.
    differing = set()
    undecided = []
    reasons = report.get("reasons", [])
    if result.returncode == 0:
        if report.get("verdict") != "EQUIVALENT":
            fail(f"cannot run: exit 0 with verdict {report.get('verdict')}")
    elif result.returncode == 2 and [reason.get("code") for reason in reasons] == ["points-left"]:
        reason = reasons[0]
        detail = DETAIL.search(reason.get("detail", ""))
        objects = reason.get("objects", [])
        if not detail or len(objects) != reason.get("objects_count"):
            fail(f"cannot run: the list of points is incomplete: {reason.get('detail')}")
        for entry in objects:
            kind, _, point = entry.partition(" ")
            if kind == "differs":
                differing.add(rtl_name(point))
            else:
                undecided.append(entry)
        if int(detail.group(1)) != len(differing) or int(detail.group(2)) != len(undecided):
            fail(f"cannot run: the points listed do not match the count: {reason.get('detail')}")
    else:
        why = report.get("why") or "; ".join(reason.get("detail", "") for reason in reasons)
        fail(f"cannot run: eqcheck exit {result.returncode}, {report.get('verdict')}: {why} (see {work}/eqcheck.log)")

    # Every point must be found in both netlists and be compared.
    total = None
    for design in report.get("designs", []):
        points = design["compare_points"]
        left_out = points["one_sided"] + points["open"] + points["broken"] + sum(points["skipped"].values())
        if left_out or points["common"] != points["collected"]:
            fail(f"cannot run: {design['role']} has {left_out} compare points that are one-sided, open, broken or "
                 f"skipped, {points['common']} of {points['collected']} common")
        total = points["common"]
    dropped = report.get("counted", {}).get("instances_dropped", [])
    if total is None or any(dropped):
        fail(f"cannot run: no compare points, or instances dropped: {dropped}")

    unexpected = differing - expected
    missing = expected - differing
    equal = total - len(differing) - len(undecided)
    print(f"c0_diff: {total} compare points: {equal} equal, {len(differing)} differ "
          f"({len(differing & expected)} of the {len(expected)} expected), {len(undecided)} undecided")
    failed = False
    if unexpected:
        verb = "point differs" if len(unexpected) == 1 else "points differ"
        print(f"FAIL c0_diff: {len(unexpected)} unexpected {verb}: {listed(unexpected)}")
        failed = True
    if missing:
        verb = "point is" if len(missing) == 1 else "points are"
        print(f"FAIL c0_diff: {len(missing)} expected {verb} equal: {listed(missing)}")
        failed = True
    if undecided:
        print(f"FAIL c0_diff: {len(undecided)} undecided: {listed(undecided)}")
        failed = True
    if failed:
        sys.exit(1)
    print(f"PASS c0_diff: the netlists differ at exactly the {len(expected)} expected register inputs "
          f"and are proved equal at the other {equal} points, in {report['resources']['wall_s']:.0f} s")


if __name__ == "__main__":
    main()
