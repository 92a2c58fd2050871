#!/usr/bin/env python3
# Completeness of a passing point proof

import json
import sys

report = json.load(open(sys.argv[1]))
problems = []
if report.get("verdict") != "EQUIVALENT" or report.get("exit_code") != 0:
    problems.append(f"verdict {report.get('verdict')}, exit {report.get('exit_code')}")

# check that both modules kept every output and input
designs = report.get("designs", [])
if len(designs) != 2:
    problems.append(f"{len(designs)} designs in the report")
for design in designs:
    points = design["compare_points"]
    skipped = sum(points["skipped"].values())
    if points["one_sided"] or points["open"] or points["broken"] or skipped or points["common"] != points["collected"]:
        problems.append(f"{design['role']}: {points['common']} of {points['collected']} outputs common, "
                        f"{points['one_sided']} one-sided, {points['open']} open, {points['broken']} broken, "
                        f"{skipped} skipped")
    if design["free_variables"]["one_sided"]:
        problems.append(f"{design['role']}: {design['free_variables']['one_sided']} one-sided inputs")

# check that every common output was compared
compared = report.get("comparison", {}).get("compare_points_compared")
collected = designs[0]["compare_points"]["collected"] if designs else None
if compared != collected or not compared:
    problems.append(f"{compared} of {collected} outputs compared")

for problem in problems:
    print(f"equiv_point: {problem}")
if not problems:
    print(f"equiv_point: {compared} outputs compared")
sys.exit(1 if problems else 0)
