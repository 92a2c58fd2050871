#!/usr/bin/env python3
# Unknown control outputs after reset

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_models import ROOT, MACRO_MODELS, fail, kit_models, masters, model_files, simulate

TAG = "reset_x_check"
BENCH = ROOT / "tb" / "reset_x_tb.sv"

parser = argparse.ArgumentParser(description="Four-state reset simulation of the RTL or of a netlist.")
parser.add_argument("netlist", nargs="?", type=Path, help="synthesized or final netlist; the RTL when left out")
parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="RTL folder (default rtl)")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--work", type=Path, help="work folder (default build/potomac/reset_x or reset_x_netlist)")
parser.add_argument("--timeout", type=int, default=900, help="seconds")
arguments = parser.parse_args()

# Collect the sources
if not BENCH.is_file():
    fail(TAG, f"{BENCH} not found")
if len(MACRO_MODELS) != 2:
    fail(TAG, "the SRAM models tb/models/fakeram7_*.v are missing")
if arguments.netlist:
    if not arguments.netlist.is_file():
        fail(TAG, f"netlist {arguments.netlist} not found")
    work = arguments.work or ROOT / "build" / "potomac" / "reset_x_netlist"
    work.mkdir(parents=True, exist_ok=True)
    print(f"{TAG}: netlist {arguments.netlist}", flush=True)
    design = [arguments.netlist.resolve()]
    models = model_files(TAG, design, work)
else:
    sources = sorted(arguments.rtl.glob("*.v"))
    if not sources:
        fail(TAG, f"no RTL in {arguments.rtl}")
    work = arguments.work or ROOT / "build" / "potomac" / "reset_x"
    work.mkdir(parents=True, exist_ok=True)
    print(f"{TAG}: RTL, {len(sources)} files in {arguments.rtl}", flush=True)
    design = [path.resolve() for path in sources]
    models = [*MACRO_MODELS, *kit_models(TAG)]

# Watch every clock gate cell of the design
gates = sorted({name for path in design for name in masters(path) if name.startswith("ICG")})
binds = work / "reset_x_binds.sv"
binds.write_text("".join(f"bind {name} reset_x_gate_monitor gate_monitor (.CLK(CLK), .GCLK(GCLK));\n"
                         for name in gates))
print(f"{TAG}: watching the output of every {', '.join(gates) or 'clock gate'} cell", flush=True)
files = [BENCH, binds, *design, *models]

# Simulate from an unknown start
code, lines = simulate(TAG, files, "reset_x_tb", arguments.seed, work / "reset_x.log", arguments.timeout, "reset_x:")

# Judge the run by its own verdict and the exit code
passed = any(line.strip() == "reset_x: PASS" for line in lines)
failed = any("reset_x: FAIL" in line for line in lines)
if failed:
    fail(TAG, "a control output or a gated clock is unknown after reset")
if code != 0 or not passed:
    for line in lines[-15:]:
        print(f"  {line}")
    fail(TAG, f"the simulation ended without a verdict (exit code {code}), see {work / 'reset_x.log'}")
print(f"{TAG}: PASS", flush=True)
