#!/usr/bin/env python3
# Release 1.2's expectations on the fix

import argparse
import json
import re
import sys
from pathlib import Path

TAG = "metal_old_cases"
RUNS = {"old": "+test=orders +cases=eco/cases", "new": "+test=orders +cases=eco/floor_cases"}
LOGS = {"old": "run.test=orders,cases=cases.log", "new": "run.test=orders,cases=floor_cases.log"}

# Failures that the floor may cause: the flat fields of a store pair and summary words 9 and 10
FLOORED = re.compile(r"^(\w+)(?: packet \d+)?: (summary word (9|10) is |store pair \d+ \(tones \d+ and \d+\) flat_[ab] differs|"
                     r"\d+ store pairs differ in all)")


def fail(text):
    print(f"{TAG}: FAIL {text}")
    sys.exit(1)


def configure(arguments):
    """Write a copy of the fix's design and configuration whose bench runs orders with both case folders."""
    design = json.loads(arguments.design.read_text())
    design["bench"]["data"] = ["eco/cases", "eco/floor_cases"]
    design["bench"]["plusargs"] = [RUNS["old"], RUNS["new"]]
    arguments.work.mkdir(parents=True, exist_ok=True)
    design_path = arguments.work / "design.json"
    design_path.write_text(json.dumps(design, indent=2) + "\n")

    config = arguments.config.read_text()
    line = re.compile(r'^design = ".*"$', re.MULTILINE)
    if len(line.findall(config)) != 1:
        fail(f"{arguments.config} has no single design line")
    (arguments.work / arguments.config.name).write_text(line.sub(f'design = "{design_path}"', config))
    print(f"{TAG}: wrote {design_path} and {arguments.work / arguments.config.name}")


def reasons(log):
    """The failure lines that the bench lists after its verdict."""
    lines = log.read_text(errors="replace").splitlines()
    verdicts = [index for index, line in enumerate(lines) if line.startswith("BENCH ")]
    if len(verdicts) != 1:
        fail(f"{log} holds {len(verdicts)} verdict lines")
    verdict = lines[verdicts[0]]
    listed = []
    for line in lines[verdicts[0] + 1:]:
        if not line.startswith("  "):
            break
        listed.append(line.strip())
    return verdict, listed


def judge(arguments):
    logs = {run: arguments.bench / name for run, name in LOGS.items()}
    for run, log in logs.items():
        if not log.is_file():
            fail(f"no log of the {run} cases' run in {arguments.bench}")

    # release 1.3's expectations pass
    verdict, listed = reasons(logs["new"])
    if verdict != "BENCH PASS" or listed:
        fail(f"orders with eco/floor_cases: {verdict}")
    print(f"{TAG}: orders with eco/floor_cases: {verdict}")

    # release 1.2's fail on the floored fields alone, small_estimates among them
    verdict, listed = reasons(logs["old"])
    if not verdict.startswith("BENCH FAIL"):
        fail(f"orders with eco/cases: {verdict}, expected failures on the floored fields")
    cases = {}
    for line in listed:
        match = FLOORED.match(line)
        if not match:
            fail(f"orders with eco/cases fails on more than the floored fields: {line}")
        kind = "word" if match.group(3) else "flat"
        cases.setdefault(match.group(1), set()).add(kind)
        print(f"{TAG}:   {line}")
    if cases.get("small_estimates") != {"word", "flat"}:
        fail(f"small_estimates does not fail on both its flat fields and its summary: {cases}")
    print(f"{TAG}: orders with eco/cases: {verdict}; on the floored fields alone, in "
          + ", ".join(f"{name} ({' and '.join(sorted(kinds))})" for name, kinds in sorted(cases.items())))
    print(f"{TAG}: PASS")


parser = argparse.ArgumentParser(description="Run the fix's bench on release 1.2's and release 1.3's cases.")
commands = parser.add_subparsers(dest="command", required=True)
step = commands.add_parser("configure", help="write the bench's design and configuration")
step.add_argument("--design", type=Path, required=True)
step.add_argument("--config", type=Path, required=True)
step.add_argument("--work", type=Path, required=True)
step = commands.add_parser("judge", help="read the two runs' logs")
step.add_argument("--bench", type=Path, required=True, help="bench folder of the sign-off run")
arguments = parser.parse_args()
configure(arguments) if arguments.command == "configure" else judge(arguments)
