"""Times the hand-off views in plain OpenSTA and compares with the sign-off's worst slacks."""

import argparse
import concurrent.futures
import hashlib
import json
import math
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

SOURCING = re.compile(r"^\s*(source|read_sdc|include)\b", re.MULTILINE)
WORST = re.compile(r"^worst slack (max|min) (\S+)\s*$", re.MULTILINE)
UNTIMED = re.compile(r"There (?:are|is) (\d+) unconstrained endpoints?")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def number(value):
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        return None
    return float(value)


def run_sta(command, views, corner, mode, log):
    environment = dict(os.environ, VIEW_DIR=str(views), VIEW_CORNER=corner, VIEW_MODE=mode)
    start = time.monotonic()
    with open(log, "w") as stream:
        result = subprocess.run(shlex.split(command) + ["flow/views_check.tcl"], env=environment,
                                stdout=stream, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL)
    seconds = time.monotonic() - start
    text = Path(log).read_text(errors="replace")
    marker = text.rfind(f"views: {mode} {corner.upper()}")
    found = dict(WORST.findall(text[marker:])) if marker >= 0 else {}
    figures = {}
    for side, word in (("setup", "max"), ("hold", "min")):
        try:
            figures[side] = float(found[word])
        except (KeyError, ValueError):
            figures[side] = None
    untimed = sum(int(count) for count in UNTIMED.findall(text))
    return result.returncode, figures, untimed, seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stepping", required=True, help="name in the report, such as A0")
    parser.add_argument("--views", required=True, type=Path, help="folder of the hand-off views")
    parser.add_argument("--layout", required=True, help="DEF that the views and the sign-off were made from")
    parser.add_argument("--report", required=True, type=Path, help="the sign-off's report.json")
    parser.add_argument("--out", required=True, type=Path, help="folder for the logs and the summary")
    parser.add_argument("--sta", default="sta -threads 4 -no_splash -exit")
    parser.add_argument("--corners", default="ss tt ff")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--tolerance-ps", type=float, default=5.0)
    parser.add_argument("--jobs", type=int, default=3)
    options = parser.parse_args()
    options.out.mkdir(parents=True, exist_ok=True)

    lines = []
    notes = []
    failures = 0

    def fail(text):
        nonlocal failures
        failures += 1
        lines.append(f"FAIL {options.stepping} {text}")

    figures = {}
    recorded = None
    try:
        report = json.loads(options.report.read_text())
        figures = report["figures"]
        recorded = report["inputs"].get(options.layout)
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        fail(f"cannot read the sign-off report {options.report}: {error}")
    try:
        layout = sha256(options.layout)
    except OSError as error:
        fail(f"cannot read the layout: {error}")
    else:
        if recorded is None:
            fail(f"the sign-off report {options.report} does not name {options.layout}")
        elif recorded != layout:
            fail(f"the sign-off report {options.report} is of another {options.layout}")

    # Every combination is checked for its files and figures before any timing runs.
    jobs = []
    for corner in options.corners.split():
        for mode in options.modes.split():
            label = f"{mode} {corner.upper()}"
            needed = [options.views / name for name in
                      ("fhrx.v", f"fhrx_{corner}.spef", f"fhrx_{mode}_{corner}.sdc")]
            missing = [str(path) for path in needed if not path.is_file()]
            if missing:
                fail(f"{label}: missing view {', '.join(missing)}")
                continue
            sdc_text = needed[2].read_text(errors="replace")
            if SOURCING.search(sdc_text):
                fail(f"{label}: {needed[2]} reads another file ({SOURCING.search(sdc_text).group(0).strip()})")
                continue
            signoff = {}
            for side in ("setup", "hold"):
                key = f"{side}_slack_{mode}_{corner.upper()}_ns"
                signoff[side] = number(figures.get(key))
                if signoff[side] is None:
                    fail(f"{label}: sign-off figure {key} is {figures.get(key)!r}, not a number")
            if None in signoff.values():
                continue
            jobs.append((corner, mode, label, signoff))

    rows = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
        runs = [pool.submit(run_sta, options.sta, options.views, corner, mode, options.out / f"{mode}_{corner}.log")
                for corner, mode, label, signoff in jobs]
    for (corner, mode, label, signoff), run in zip(jobs, runs):
        status, timed, untimed, seconds = run.result()
        if untimed:
            notes.append(f"note: {label}: {untimed} endpoints are untimed in the plain session (check_setup)")
        if status != 0:
            fail(f"{label}: the timer exited {status}, see {options.out / f'{mode}_{corner}.log'}")
        for side in ("setup", "hold"):
            if timed[side] is None:
                fail(f"{label} {side}: no worst slack in {options.out / f'{mode}_{corner}.log'}")
                continue
            difference = (timed[side] - signoff[side]) * 1000
            verdict = "ok" if abs(difference) <= options.tolerance_ps else "FAIL"
            rows.append((label, side, timed[side] * 1000, signoff[side] * 1000, difference, untimed, seconds, verdict))
            if verdict != "ok":
                fail(f"{label} {side}: views {timed[side] * 1000:.3f} ps, sign-off {signoff[side] * 1000:.3f} ps, "
                     f"{difference:+.3f} ps is over {options.tolerance_ps:g} ps")

    table = [f"Hand-off views of {options.stepping} in plain OpenSTA against {options.report}",
             f"{'mode corner':<12} {'check':<6} {'views ps':>10} {'sign-off ps':>12} {'diff ps':>8} {'untimed':>8} {'run s':>6}"]
    for label, side, timed, signoff, difference, untimed, seconds, verdict in rows:
        table.append(f"{label:<12} {side:<6} {timed:>10.3f} {signoff:>12.3f} {difference:>+8.3f} {untimed:>8} "
                     f"{seconds:>6.0f}  {verdict}")
    passed = sum(1 for row in rows if row[-1] == "ok")
    closing = f"views {options.stepping}: {passed} passed, {failures} failed"
    summary = "\n".join(table + notes + lines + [closing]) + "\n"
    (options.out / "summary.txt").write_text(summary)
    sys.stdout.write(summary)
    return 1 if failures or not rows else 0


if __name__ == "__main__":
    sys.exit(main())
