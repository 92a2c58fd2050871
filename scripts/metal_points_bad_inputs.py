#!/usr/bin/env python3
# Bad inputs for the metal fix's point proofs

import argparse
import contextlib
import io
import os
import pathlib
import re
import sys

import eco_points
import metal_points


def invert_first_leaf(expression):
    return re.sub(r"\b(leaf_\w+)", r"(~\1)", expression, count=1)


class Fault:
    """One bad input and the message that must stop the script."""

    def __init__(self, name, expected, label=None, golden=None, steps=None, swap=None, kit_drop=None, clusters=None,
                 zero=None):
        self.name = name
        self.expected = expected
        self.label = label
        self.golden = golden
        self.steps = steps
        self.swap = swap
        self.kit_drop = kit_drop
        self.clusters = clusters
        self.zero = zero
        self.applied = 0


def run_case(fault, arguments, work):
    prove = eco_points.prove
    cell = metal_points.Patch.cell
    totals = metal_points.spare_totals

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

    # Build the first gate of one type as another
    def faulty_cell(patch, cell_type, inputs):
        if fault.swap and cell_type == fault.swap[0] and fault.applied == 0:
            fault.applied += 1
            cell_type = fault.swap[1]
        return cell(patch, cell_type, inputs)

    # Leave the layout with as many spares as the given number of clusters holds
    def faulty_totals(netlist, prefix):
        counts, clusters = totals(netlist, prefix)
        if fault.clusters is None:
            return counts, clusters
        fault.applied += 1
        return {master: count * fault.clusters // clusters for master, count in counts.items()}, fault.clusters

    extra = []
    if fault.kit_drop:
        kit = pathlib.Path(arguments[arguments.index("--kit") + 1]).read_text()
        bad_kit = work / f"{fault.name}.spares.tcl"
        bad_kit.write_text(re.sub(rf"^\s*{re.escape(fault.kit_drop)}\s+\d+\n", "", kit, flags=re.M))
        fault.applied += kit.count(fault.kit_drop)
        extra = ["--kit", str(bad_kit)]

    # Take another stage's zero flag for one point
    points = metal_points.POINTS
    if fault.zero:
        metal_points.POINTS = {name: dict(point) for name, point in points.items()}
        metal_points.POINTS[fault.zero[0]]["zero"] = fault.zero[1]
        fault.applied += 1

    (work / f"{fault.name}.tcl").unlink(missing_ok=True)
    eco_points.prove = faulty_prove
    metal_points.Patch.cell = faulty_cell
    metal_points.spare_totals = faulty_totals
    sys.argv = ["metal_points.py", *arguments, *extra, "--work", str(work / fault.name),
                "--tcl", str(work / f"{fault.name}.tcl")]
    output = io.StringIO()
    try:
        with contextlib.redirect_stdout(output):
            status = metal_points.main()
    except SystemExit as stop:
        status = stop.code
        if isinstance(status, str):
            output.write(status + "\n")
            status = 1
    finally:
        eco_points.prove = prove
        metal_points.Patch.cell = cell
        metal_points.spare_totals = totals
        metal_points.POINTS = points
    (work / f"{fault.name}.log").write_text(output.getvalue())
    return status, output.getvalue()


def main():
    parser = argparse.ArgumentParser(description="Run the metal fix's point proofs on bad inputs, each of which must stop them.")
    parser.add_argument("--work", required=True, help="folder for the cases; every other argument goes to metal_points.py")
    args, arguments = parser.parse_known_args()
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    points = [name + part for name, point in metal_points.POINTS.items() if "input" not in point
              for part in ([""] + (["_carry", "_addend"] if "carry" in point else []))]
    faults = [Fault(f"point_{name}", f"FAIL no net of the layout is proven equal to {name} ",
                    label=f"point_{name}", golden=invert_first_leaf) for name in points]
    differs = "FAIL the patched layout netlist differs from the new netlist"
    faults.append(Fault("endpoints_or_as_and", differs, swap=("OR2x2", "AND2x2")))
    faults.append(Fault("endpoints_nor_as_nand", differs, swap=("NOR4xp75", "NAND4xp75")))
    faults.append(Fault("endpoints_ao_as_aoi", differs, swap=("AO22x1", "AOI22x1")))
    faults.append(Fault("endpoints_term_zero_late", differs, zero=("flat_term", "tone.reciprocal.zero_3")))
    faults.append(Fault("endpoints_code_zero_early", differs, zero=("flat_code", "tone.reciprocal.zero_9")))
    # Each point is one register bit, which the equivalence tool proves without search, so only
    # the endpoint proof can be starved of its budget
    faults.append(Fault("endpoints_no_answer", "FAIL the proof endpoints ended without an answer",
                        label="endpoints", steps=1))
    faults.append(Fault("kit_without_nor4", "FAIL the spare kit in ", kit_drop="NOR4xp75_ASAP7_75t_L"))
    faults.append(Fault("one_cluster", "FAIL the fix needs 5 NOR4xp75_ASAP7_75t_L cells, more than the 1 that",
                        clusters=1))

    # run each case and keep those that did not stop as expected
    missed = []
    for fault in faults:
        status, output = run_case(fault, arguments, work)
        stop = [line for line in output.splitlines() if line.startswith("FAIL")]
        stopped = status != 0 and fault.applied and any(line.startswith(fault.expected) for line in stop)
        verdict = "stopped" if stopped else "MISSED"
        print(f"metal_points_bad_inputs: {fault.name}: {verdict} (exit {status}, fault applied {fault.applied} times)"
              f": {stop[-1] if stop else 'no FAIL line'}", flush=True)
        if not stopped:
            missed.append(fault.name)
        if status != 0 and (work / f"{fault.name}.tcl").exists():
            print(f"metal_points_bad_inputs: {fault.name}: the patch was written despite the stop")
            missed.append(fault.name)

    print(f"metal_points_bad_inputs: {len(faults) - len(missed)} of {len(faults)} bad inputs stopped the script")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
