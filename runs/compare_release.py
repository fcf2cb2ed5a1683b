# Compare one release run's outputs with another run's, for the run records:
#     python3 runs/compare_release.py reports NEW/report.json OLD/report.json
#     python3 runs/compare_release.py gds NEW.gds OLD.gds
# reports: every value of two sign-off reports, after taking out the build
# folder's path, the order in which planted faults finished and the run
# times (keys ending in _s or seconds); prints each difference.
# gds: the two streams byte for byte, naming the record type of each
# differing byte (BGNLIB and BGNSTR hold the write date).
# Exit status 0 when nothing differs but what is named as left out,
# 1 when something does, 2 when a file cannot be read or parsed.

import json
import os
import re
import struct
import sys

TIMES = re.compile(r"(_s(/value)?|seconds)$")
DATES = {0x01: "BGNLIB", 0x05: "BGNSTR"}
NAMES = {0x00: "HEADER", 0x02: "LIBNAME", 0x03: "UNITS", 0x04: "ENDLIB",
         0x06: "STRNAME", 0x07: "ENDSTR", 0x08: "BOUNDARY", 0x09: "PATH",
         0x0A: "SREF", 0x0B: "AREF", 0x0C: "TEXT", 0x0D: "LAYER",
         0x0E: "DATATYPE", 0x0F: "WIDTH", 0x10: "XY", 0x11: "ENDEL",
         0x12: "SNAME", 0x13: "COLROW", 0x16: "TEXTTYPE", 0x19: "STRING",
         0x1A: "STRANS", 0x1B: "MAG", 0x1C: "ANGLE"}


class CompareError(Exception):
    pass


def flatten(value, prefix, out):
    if isinstance(value, dict):
        for key, item in value.items():
            flatten(item, f"{prefix}/{key}", out)
    elif isinstance(value, list):
        for index, item in enumerate(value):
            flatten(item, f"{prefix}/{index}", out)
    else:
        out[prefix] = value
    return out


def build_root(report):
    # the folder that holds signoff/NAME/report.json
    match = re.match(r"^(.*)/signoff/[^/]+/report\.json$", report)
    if not match:
        raise CompareError(f"{report} is not SIGNOFF_RUN/report.json under a build folder")
    return match.group(1)


def load_report(path):
    root = os.path.realpath(build_root(os.path.abspath(path)))
    with open(path) as source:
        report = json.load(source)
    if "checks" not in report or "figures" not in report:
        raise CompareError(f"{path} has no checks or figures")
    faults = report["checks"].get("faults")
    if isinstance(faults, dict) and isinstance(faults.get("items"), list):
        faults["items"].sort(key=lambda item: str(item.get("name", "")))
    text = json.dumps(report).replace(root, "BUILD")
    text = text.replace(build_root(os.path.abspath(path)), "BUILD")
    return flatten(json.loads(text), "", {})


def compare_reports(new, old):
    a = load_report(new)
    b = load_report(old)
    differ = sorted(key for key in set(a) | set(b)
                    if a.get(key) != b.get(key) and not TIMES.search(key))
    print(f"reports: {len(a)} and {len(b)} values, {len(differ)} differ "
          f"(run times and fault order left out)")
    for key in differ:
        print(f"  {key}: {str(a.get(key))[:100]!r} | {str(b.get(key))[:100]!r}")
    return 1 if differ else 0


def records(data):
    starts = []
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise CompareError(f"stream ends inside a record header at {position}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4:
            raise CompareError(f"record of length {length} at {position}")
        starts.append((position, kind >> 8))
        position += length
        if kind >> 8 == 0x04:
            break
    return starts


def differing_bytes(a, b, chunk=1 << 16):
    for start in range(0, len(a), chunk):
        if a[start:start + chunk] != b[start:start + chunk]:
            for offset in range(start, min(start + chunk, len(a))):
                if a[offset] != b[offset]:
                    yield offset


def compare_gds(new, old):
    with open(new, "rb") as source:
        a = source.read()
    with open(old, "rb") as source:
        b = source.read()
    if len(a) != len(b):
        print(f"gds: sizes differ, {len(a)} and {len(b)} bytes")
        return 1
    starts = records(a)
    if [kind for _, kind in starts] != [kind for _, kind in records(b)]:
        print("gds: the record sequences differ")
        return 1
    counts = {}
    index = 0
    for offset in differing_bytes(a, b):
        while index + 1 < len(starts) and starts[index + 1][0] <= offset:
            index += 1
        kind = starts[index][1]
        name = DATES.get(kind) or NAMES.get(kind, f"0x{kind:02x}")
        counts[name] = counts.get(name, 0) + 1
    total = sum(counts.values())
    print(f"gds: {len(a)} bytes, {len(starts)} records, {total} bytes differ"
          + (": " + ", ".join(f"{n} {c}" for n, c in sorted(counts.items())) if counts else ""))
    other = {name: count for name, count in counts.items() if name not in DATES.values()}
    if other:
        print(f"gds: bytes differ outside the date stamps: {other}")
        return 1
    return 0


def main(arguments):
    if len(arguments) != 3 or arguments[0] not in ("reports", "gds"):
        print("usage: compare_release.py reports|gds NEW OLD", file=sys.stderr)
        return 2
    kind, new, old = arguments
    try:
        return compare_reports(new, old) if kind == "reports" else compare_gds(new, old)
    except (CompareError, OSError, ValueError) as error:
        print(f"compare_release: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
