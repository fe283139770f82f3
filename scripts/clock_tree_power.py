#!/usr/bin/env python3
# Clock-tree power at full load against its bar

import argparse
import csv
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from own_check import Check, last_line

check = Check("clock_tree_power")
SCRIPTS = pathlib.Path(__file__).resolve().parent
CLASS = "clock_tree"


def parse_arguments():
    parser = argparse.ArgumentParser(description="clock-tree class of the standard-cell power at full load, TT")
    parser.add_argument("--classes", help="judge this class table (RUN.csv of the power classes) alone")
    parser.add_argument("--limit", type=float, required=True, help="bar in mW")
    parser.add_argument("--def", dest="def_file", help="final layout")
    parser.add_argument("--netlist", help="netlist of that layout")
    parser.add_argument("--spef", help="parasitics of that layout at TT")
    parser.add_argument("--vcd", help="activity of the full-load run on that netlist")
    parser.add_argument("--sdc", help="functional constraints")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the cells and macros, for the classes")
    parser.add_argument("--macro-liberty", action="append", default=[], help="SRAM Liberty copy without power")
    parser.add_argument("--openroad", help="OpenROAD command line, as one string")
    parser.add_argument("--work", help="folder for the classes, reports and logs")
    return parser.parse_args()


# Read one class's row of a class table
def class_row(path):
    with open(check.need_file(path), newline="") as table:
        rows = list(csv.DictReader(line for line in table if not line.startswith("#")))
    expected = ["class", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw"]
    if not rows or list(rows[0].keys()) != expected:
        check.fail("-", f"{path}: unexpected header, not {','.join(expected)}")
    found = [row for row in rows if row["class"] == CLASS]
    if len(found) != 1:
        check.fail("-", f"{path}: {len(found)} rows of class {CLASS}")
    try:
        return int(found[0]["cells"]), float(found[0]["total_mw"]), float(next(row for row in rows if row["class"] == "all")["total_mw"])
    except (ValueError, StopIteration):
        check.fail("-", f"{path}: unparsed {CLASS} or all row")


def body():
    args = parse_arguments()
    if args.classes:
        table = pathlib.Path(args.classes)
        check.progress(f"judging the class table {table}")
    else:
        for option in ("def_file", "netlist", "spef", "vcd", "sdc", "openroad", "work"):
            if not getattr(args, option):
                check.fail("-", f"--{option.replace('_file', '')} is needed to measure")
        if not args.lef:
            check.fail("-", "--lef is needed to classify the cells")
        for path in [args.def_file, args.netlist, args.spef, args.vcd, args.sdc, *args.lef, *args.macro_liberty]:
            check.need_file(path)
        work = pathlib.Path(args.work)
        work.mkdir(parents=True, exist_ok=True)

        # Classify the netlist's cells
        instances = work / "instances.csv"
        check.progress(f"classifying the cells of {args.netlist}")
        check.run([sys.executable, str(SCRIPTS / "cell_classes.py"), *[item for lef in args.lef for item in ("--lef", lef)],
                   args.netlist, "--instances", str(instances), "--csv", str(work / "classes.csv")], work / "cell_classes.log")

        # Add up the power of each class in the full-load run
        check.progress(f"power by class at TT from {args.vcd} and {args.spef}")
        log = work / "workload.log"
        env = {"CLASS_RUN": "workload", "CLASS_INSTANCES": str(instances), "CLASS_DEF": args.def_file,
               "CLASS_SPEF": args.spef, "CLASS_SDC": args.sdc, "CLASS_MACRO_LIBS": " ".join(args.macro_liberty),
               "CLASS_VCD": args.vcd, "CLASS_SCOPE": "power_trace_top/bench/dut", "CLASS_REPORTS": str(work)}
        status = check.run(args.openroad.split() + [str(SCRIPTS / "power_classes.tcl")], log, env=env, allow_failure=True)
        verdict = last_line(log, "CHECK power_classes ")
        if status != 0 or verdict is None or " PASS " not in verdict:
            check.fail("-", f"the power classes failed: {verdict or f'exit {status}'}, see {log}")
        table = work / "workload.csv"

    # Hold the clock-tree class to the bar
    cells, power, total = class_row(table)
    check.progress(f"{CLASS}: {cells} cells, {power:.3f} mW of {total:.3f} mW at full load, bar {args.limit:.3f} mW")
    figure = f"{power:.3f}mW"
    if power > args.limit:
        check.fail(figure, f"{CLASS} {power:.3f} mW over {args.limit:.3f} mW at full load")
    return figure


check.main(body)
