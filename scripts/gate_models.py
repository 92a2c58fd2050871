# Kit cell models for gate-level simulation

import os
import re
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MACRO_MODELS = sorted((ROOT / "tb" / "models").glob("fakeram7_*.v"))
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL)|fakeram7_\w+)\s+\S+\s*\(", re.MULTILINE)
MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)


def fail(tag, message):
    print(f"{tag}: FAIL: {message}", flush=True)
    sys.exit(1)


def kit_models(tag):
    """Return the platform's behavioural cell models, which cover the RVT cells only."""
    flow = os.environ.get("FLOW_HOME")
    if not flow:
        fail(tag, "FLOW_HOME is not set, so the kit's cell models cannot be found")
    folder = Path(flow) / "platforms" / "asap7" / "verilog" / "stdcell"
    files = sorted(folder.glob("asap7sc7p5t_*.v")) + [folder / "empty.v"]
    missing = [str(path) for path in files if not path.is_file()]
    if len(files) < 2 or missing:
        fail(tag, f"kit cell models missing in {folder}")
    return files


def masters(netlist):
    """Return the masters that a netlist instantiates, with their counts."""
    found = {}
    for name in CELL.findall(netlist.read_text()):
        found[name] = found.get(name, 0) + 1
    return found


def model_files(tag, netlists, work):
    """Return model files for the given netlists, with renamed copies for the LVT and SLVT cells."""
    files = kit_models(tag)
    used = {}
    for netlist in netlists:
        for name, count in masters(netlist).items():
            used[name] = used.get(name, 0) + count

    # Copy the RVT models under each other flavour's names. The primitives are guarded by
    # ifdefs, so the copies share them.
    for flavour in sorted({name.rsplit("_", 1)[1] for name in used if "_ASAP7_75t_" in name} - {"R"}):
        folder = work / f"cells_{flavour}"
        folder.mkdir(parents=True, exist_ok=True)
        for path in kit_models(tag):
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", path.read_text())
            copy = folder / path.name
            copy.write_text(text)
            files.append(copy)

    # Stop on a cell without a model
    known = set()
    for path in files + MACRO_MODELS:
        known.update(MODULE.findall(path.read_text()))
    unknown = sorted(set(used) - known)
    if unknown:
        fail(tag, f"no simulation model for {len(unknown)} masters, such as {', '.join(unknown[:5])}")
    cells = sum(used.values())
    print(f"{tag}: {cells} cell and macro instances of {len(used)} masters, all with models", flush=True)
    return files + MACRO_MODELS


def simulate(tag, files, top, seed, log, timeout, echo):
    """Run the four-state simulator on a file list, echo the lines that begin with echo, and
    return its exit code and output."""
    hook = os.environ.get("SIM_FOURSTATE", "tools/sim_fourstate.sh").split()
    if not (ROOT / hook[0]).is_file():
        fail(tag, f"simulator hook {hook[0]} not found")
    log.parent.mkdir(parents=True, exist_ok=True)
    file_list = log.with_suffix(".f")
    file_list.write_text("".join(f"{path}\n" for path in files))
    command = hook + [str(file_list), top, str(seed)]
    print(f"{tag}: simulating {top} with {len(files)} files, seed {seed}, log in {log}", flush=True)
    start = time.time()
    lines = []
    with open(log, "w") as stream:
        # Run the simulator in a process group of its own, so that a time-out stops everything that
        # the hook started.
        process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   start_new_session=True)
        watchdog = threading.Timer(timeout, os.killpg, (process.pid, signal.SIGKILL))
        watchdog.start()
        for line in process.stdout:
            stream.write(line)
            lines.append(line.rstrip("\n"))
            if line.startswith(echo):
                print(line, end="", flush=True)
        code = process.wait()
        timed_out = not watchdog.is_alive()
        watchdog.cancel()
    if timed_out:
        fail(tag, f"the simulation ran past {timeout} s and was stopped, see {log}")
    print(f"{tag}: simulator exited with {code} after {time.time() - start:.0f} s", flush=True)
    return code, lines
