#!/usr/bin/env python3
# Bad inputs for the ECO point proofs

import argparse
import contextlib
import io
import os
import pathlib
import re
import sys

import eco_points

POINTS = ["use_first", "use_second", "not_interpolating", "position", "not_position",
          "first", "not_first", "last", "not_last"]


def invert_first_leaf(expression):
    return re.sub(r"\b(leaf_\w+)", r"(~\1)", expression, count=1)


class Fault:
    """One bad input: a change to a proof or to the patch, and the message that must stop the script."""

    def __init__(self, name, expected, label=None, golden=None, steps=None, wrong_select=False):
        self.name = name
        self.expected = expected
        self.label = label
        self.golden = golden
        self.steps = steps
        self.wrong_select = wrong_select
        self.applied = 0


def run_case(fault, arguments, work):
    prove = eco_points.prove
    mux = eco_points.Patch.mux

    def faulty_prove(command, golden, candidate, leaves, folder, label):
        if label != fault.label:
            return prove(command, golden, candidate, leaves, folder, label)
        fault.applied += 1
        if fault.golden:
            golden = (golden[0], [fault.golden(golden[1][0])] + golden[1][1:])
        if fault.steps is None:
            return prove(command, golden, candidate, leaves, folder, label)
        os.environ["EQUIV_POINT_STEPS"] = str(fault.steps)
        try:
            return prove(command, golden, candidate, leaves, folder, label)
        finally:
            del os.environ["EQUIV_POINT_STEPS"]

    # The first mux picks the neighbour after the last tone, so its select is swapped there
    def faulty_mux(patch, select, one, zero):
        if fault.wrong_select and fault.applied == 0:
            fault.applied += 1
            select = (select[1], select[0])
        return mux(patch, select, one, zero)

    (work / f"{fault.name}.tcl").unlink(missing_ok=True)
    eco_points.prove = faulty_prove
    eco_points.Patch.mux = faulty_mux
    sys.argv = ["eco_points.py", *arguments, "--work", str(work / fault.name),
                "--tcl", str(work / f"{fault.name}.tcl")]
    output = io.StringIO()
    try:
        with contextlib.redirect_stdout(output):
            status = eco_points.main()
    except SystemExit as stop:
        status = stop.code
        if isinstance(status, str):
            output.write(status + "\n")
            status = 1
    finally:
        eco_points.prove = prove
        eco_points.Patch.mux = mux
    (work / f"{fault.name}.log").write_text(output.getvalue())
    return status, output.getvalue()


def main():
    parser = argparse.ArgumentParser(description="Run the ECO point proofs on bad inputs, each of which must stop them.")
    parser.add_argument("--work", required=True, help="folder for the cases; every other argument goes to eco_points.py")
    args, arguments = parser.parse_known_args()
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    faults = [Fault(f"point_{name}", f"FAIL no net of the layout is proven equal to {name} ",
                    label=f"point_{name}", golden=invert_first_leaf) for name in POINTS]
    faults.append(Fault("endpoints_wrong_select", "FAIL the patched layout netlist differs from the new netlist",
                        wrong_select=True))
    faults.append(Fault("point_use_first_no_answer", "FAIL the proof point_use_first ended without an answer",
                        label="point_use_first", steps=1))
    faults.append(Fault("endpoints_no_answer", "FAIL the proof endpoints ended without an answer",
                        label="endpoints", steps=1))

    # run each case and keep those that did not stop as expected
    missed = []
    for fault in faults:
        status, output = run_case(fault, arguments, work)
        stop = [line for line in output.splitlines() if line.startswith("FAIL")]
        stopped = status != 0 and fault.applied and any(line.startswith(fault.expected) for line in stop)
        verdict = "stopped" if stopped else "MISSED"
        print(f"eco_points_bad_inputs: {fault.name}: {verdict} (exit {status}, fault applied {fault.applied} times)"
              f": {stop[-1] if stop else 'no FAIL line'}", flush=True)
        if not stopped:
            missed.append(fault.name)
        if status != 0 and (work / f"{fault.name}.tcl").exists():
            print(f"eco_points_bad_inputs: {fault.name}: the patch was written despite the stop")
            missed.append(fault.name)

    print(f"eco_points_bad_inputs: {len(faults) - len(missed)} of {len(faults)} bad inputs stopped the script")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
