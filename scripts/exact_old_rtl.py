#!/usr/bin/env python3
# The error_sum run of release 1.4, or of the two-butterfly derivative, on the RTL before the
# exact error sum: it must fail, and on word 3 alone

import argparse
import json
import re
import sys
from pathlib import Path

TAG = "exact_old_rtl"
RUN = "+test=error_sum +cases=eco/floor_cases"


def log_name(run):
    """The sign-off command's log of a run: its plusargs joined by commas, a folder by its last name."""
    parts = [part.lstrip("+") for part in run.split()]
    parts = [part.split("=", 1)[0] + "=" + part.split("=", 1)[1].rstrip("/").split("/")[-1] if "=" in part else part
             for part in parts]
    return "run." + ",".join(parts) + ".log"

# The only failures that the clip may cause: word 3 of the case's summary, in the exact compare
# and in the run's own check
CLIPPED = re.compile(r"^error_sum(?: packet 0)?: (summary )?word 3 is 0x[0-9a-f]{16}, (model|not the exact error sum) ")


def fail(text):
    print(f"{TAG}: FAIL {text}")
    sys.exit(1)


def configure(arguments):
    """Write a design and configuration whose bench runs error_sum on the copy in --rtl-folder."""
    design = json.loads(arguments.design.read_text())
    source = arguments.source.rstrip("/") + "/"
    target = str(arguments.copy).rstrip("/") + "/"
    for group in (design, design["bench"]):
        moved = [name.replace(source, target, 1) for name in group["files"]]
        if moved == group["files"]:
            fail(f"no file of {arguments.design} lies in {source}")
        group["files"] = moved
    design["bench"]["plusargs"] = [arguments.run]
    arguments.work.mkdir(parents=True, exist_ok=True)
    design_path = arguments.work / "design.json"
    design_path.write_text(json.dumps(design, indent=2) + "\n")

    config = arguments.config.read_text()
    line = re.compile(r'^design = ".*"$', re.MULTILINE)
    if len(line.findall(config)) != 1:
        fail(f"{arguments.config} has no single design line")
    (arguments.work / arguments.config.name).write_text(line.sub(f'design = "{design_path}"', config))
    print(f"{TAG}: wrote {design_path} and {arguments.work / arguments.config.name}")


def judge(arguments):
    log = arguments.bench / log_name(arguments.run)
    if not log.is_file():
        fail(f"no log of the run error_sum in {arguments.bench}")
    lines = log.read_text(errors="replace").splitlines()
    verdicts = [index for index, line in enumerate(lines) if line.startswith("BENCH ")]
    if len(verdicts) != 1:
        fail(f"{log} holds {len(verdicts)} verdict lines")
    verdict = lines[verdicts[0]]
    if not verdict.startswith("BENCH FAIL"):
        fail(f"error_sum on {arguments.label}: {verdict}, expected a failure on word 3")

    # every listed failure is word 3
    listed = []
    for line in lines[verdicts[0] + 1:]:
        if not line.startswith("  "):
            break
        listed.append(line.strip())
    if not listed:
        fail(f"{verdict} lists no failure")
    for line in listed:
        if not CLIPPED.match(line):
            fail(f"error_sum on {arguments.label} fails on more than word 3: {line}")
        print(f"{TAG}:   {line}")
    print(f"{TAG}: error_sum on {arguments.label}: {verdict}, on word 3 alone")
    print(f"{TAG}: PASS")


parser = argparse.ArgumentParser(description="Run error_sum on the RTL before the exact error sum.")
commands = parser.add_subparsers(dest="command", required=True)
step = commands.add_parser("configure", help="write the bench's design and configuration")
step.add_argument("--design", type=Path, required=True)
step.add_argument("--config", type=Path, required=True)
step.add_argument("--source", required=True, help="folder of the copy that the design names")
step.add_argument("--copy", type=Path, required=True, help="folder of the copy without the mend")
step.add_argument("--work", type=Path, required=True)
step.add_argument("--run", default=RUN, help=f"the run's plusargs (default {RUN!r})")
step = commands.add_parser("judge", help="read the run's log")
step.add_argument("--bench", type=Path, required=True, help="bench folder of the sign-off run")
step.add_argument("--run", default=RUN, help=f"the run's plusargs (default {RUN!r})")
step.add_argument("--label", default="release 1.3's RTL", help="what the RTL is, for the messages")
arguments = parser.parse_args()
configure(arguments) if arguments.command == "configure" else judge(arguments)
