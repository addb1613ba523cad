#!/usr/bin/env python3
import glob
import json
import os
import re
import sys

USAGE = "usage: handoff_compare.py TOLERANCE_PS SIGNOFF_DIR VIEWS_DIR LOG..."
if len(sys.argv) < 5:
    sys.exit(USAGE)
tolerance = float(sys.argv[1])
signoff_dir = sys.argv[2]
views_dir = sys.argv[3]
logs = sys.argv[4:]
failures = []

# CONSTRAINTS THAT STAND ALONE
# The chip's timing session has the views alone, so no constraint file may read another.
sdc_files = sorted(glob.glob(os.path.join(views_dir, "*", "*.sdc")))
if not sdc_files:
    failures.append(f"no hand-off constraints in {views_dir}")
for path in sdc_files:
    for number, line in enumerate(open(path), 1):
        if re.match(r"\s*(source|read_sdc|include)\b", line) or "/opt/" in line:
            failures.append(f"{path}:{number} reads another file: {line.strip()}")

# SLACK AGAINST THE SIGN-OFF
# Each log ends with its level's worst slack, which is held to the sign-off's figure of
# the same mode and corner.
figures = {}
rows = []
pattern = re.compile(r"^(\S+) (\S+) (\S+): setup (-?[0-9.]+) ps, hold (-?[0-9.]+) ps$")
for log in logs:
    found = None
    for line in open(log):
        match = pattern.match(line.strip())
        if match:
            found = match
    if found is None:
        failures.append(f"{log}: no slack line")
        continue
    level, mode, corner, setup, hold = found.groups()
    if level not in figures:
        report = os.path.join(signoff_dir, level, "report.json")
        if not os.path.exists(report):
            failures.append(f"{report} is missing")
            figures[level] = None
            continue
        figures[level] = json.load(open(report))["checks"]["slack"]["figures"]
    if figures[level] is None:
        continue
    for side, value in (("setup", setup), ("hold", hold)):
        key = f"{side}_slack_{mode}_{corner.upper()}_ns"
        if key not in figures[level]:
            failures.append(f"{level}: the sign-off report has no {key}")
            continue
        reference = figures[level][key]["value"] * 1000.0
        difference = float(value) - reference
        rows.append((level, mode, corner, side, float(value), reference, difference))
        if abs(difference) > tolerance:
            failures.append(f"{level} {mode} {corner} {side}: {float(value):.1f} ps against the sign-off's "
                            f"{reference:.1f} ps, {difference:+.1f} ps")

print(f"{'level':<11} {'mode':<6} {'corner':<6} {'check':<6} {'views':>9} {'sign-off':>9} {'diff':>7}")
for level, mode, corner, side, value, reference, difference in rows:
    print(f"{level:<11} {mode:<6} {corner:<6} {side:<6} {value:9.1f} {reference:9.1f} {difference:+7.1f}")
print(f"{len(sdc_files)} constraint files read, {len(rows)} figures compared, tolerance {tolerance} ps")
for failure in failures:
    print(f"FAIL {failure}")
if failures:
    sys.exit(1)
print("PASS hand-off timing")
