#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys


def fail(message):
    print(f"IR FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(description="static IR drop of nested levels, added per rail")
parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply for every rail")
parser.add_argument("--current", action="store_true", help="fail unless every input of each run is unchanged")
parser.add_argument("reports", nargs="+", help="report.json of each level's whole sign-off run")
arguments = parser.parse_args()

# per-rail drops of every level
drops = {}
levels = []
for path in arguments.reports:
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"can't read {path}: {error}")
    name = report.get("name", path)
    if name in levels:
        fail(f"{name} is given twice")
    levels.append(name)
    if report.get("verdict") in (None, "PARTIAL", "ERROR"):
        fail(f"{path} is not a whole run (verdict {report.get('verdict')})")
    if arguments.current:
        inputs = report.get("inputs")
        if not inputs:
            fail(f"{path} lists no inputs")
        for input_path, digest in inputs.items():
            try:
                with open(input_path, "rb") as handle:
                    now = hashlib.file_digest(handle, "sha256").hexdigest()
            except OSError:
                fail(f"{name} ran on {input_path}, which is gone")
            if now != digest:
                fail(f"{name} ran on another {input_path}")
    check = report.get("checks", {}).get("ir")
    if not check:
        fail(f"{path} has no ir check")
    if check.get("status") not in ("pass", "fail"):
        fail(f"the ir check of {name} ended with status {check.get('status')}")
    items = [item for item in check.get("items", []) if item.get("name", "").startswith("drop/")]
    if not items:
        fail(f"the ir check of {name} has no drop/ items")
    for item in items:
        match = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
        if not match:
            fail(f"{name} {item['name']}: can't read '{item.get('text')}'")
        drops.setdefault(item["name"][5:], {})[name] = float(match.group(1))

# every rail at every level, and their sum within the limit
failed = False
print(f"{'rail':6} " + " ".join(f"{level:>12}" for level in levels) + f" {'sum':>8}")
for rail, figures in sorted(drops.items()):
    missing = [level for level in levels if level not in figures]
    if missing:
        fail(f"rail {rail} has no drop at {', '.join(missing)}")
    total = sum(figures.values())
    verdict = "ok" if total <= arguments.limit else "MISS"
    failed = failed or total > arguments.limit
    print(f"{rail:6} " + " ".join(f"{figures[level]:11.3f}%" for level in levels) + f" {total:7.3f}% {verdict}")

if failed:
    print(f"IR FAIL: a rail drops more than {arguments.limit}% over the levels")
    sys.exit(1)
print(f"IR PASS: every rail drops at most {arguments.limit}% over the levels")
