#!/usr/bin/env python3
# Clock-tree slew at every corner and mode

import argparse
import concurrent.futures
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from own_check import Check, last_line

check = Check("clock_slew")


def parse_arguments():
    parser = argparse.ArgumentParser(description="slew at every clock-tree pin against the clock-path limit")
    parser.add_argument("--def", dest="def_file", required=True, help="layout to read")
    parser.add_argument("--spef", default="", help="extracted parasitics; without them placement estimates are used")
    parser.add_argument("--mode", action="append", required=True, metavar="NAME=SDC", help="a mode and its SDC")
    parser.add_argument("--limit-sdc", required=True, help="the SDC that sets set_max_transition -clock_path")
    parser.add_argument("--corners", default="SS,TT,FF")
    parser.add_argument("--openroad", required=True, help="OpenROAD command line, as one string")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--work", required=True, help="folder for logs")
    return parser.parse_args()


def body():
    args = parse_arguments()
    check.need_file(args.def_file)
    if args.spef:
        check.need_file(args.spef)
    modes = []
    for entry in args.mode:
        name, _, sdc = entry.partition("=")
        check.need_file(sdc)
        modes.append((name, sdc))
    corners = args.corners.split(",")
    work = pathlib.Path(args.work)
    script = pathlib.Path(__file__).resolve().parent / "clock_slew.tcl"
    check.progress(f"{args.def_file}, {'extracted' if args.spef else 'estimated'} parasitics, "
                   f"corners {' '.join(corners)}, modes {' '.join(name for name, _ in modes)}")

    # Run one session for each corner and mode
    def session(corner, mode, sdc):
        log = work / f"{corner}_{mode}.log"
        env = {"CHECK_CORNER": corner, "CHECK_MODE": mode, "CHECK_DEF": args.def_file, "CHECK_SDC": sdc,
               "CHECK_LIMIT_SDC": args.limit_sdc, "CHECK_SPEF": args.spef}
        status = check.run(args.openroad.split() + [str(script)], log, env=env, allow_failure=True)
        return corner, mode, status, log

    jobs = [(corner, mode, sdc) for corner in corners for mode, sdc in modes]
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for corner, mode, status, log in pool.map(lambda job: session(*job), jobs):
            result = last_line(log, "RESULT ")
            verdict = last_line(log, "CHECK clock_slew ")
            check.progress(f"{corner} {mode}: {verdict or 'no verdict'} (log {log})")
            if result is None:
                check.fail("-", f"no result at {corner} in {mode}: {verdict or f'exit {status}'}")
            fields = result.split()
            if len(fields) != 8:
                check.fail("-", f"unparsed result line at {corner} in {mode}: {result}")
            results.append((corner, mode, int(fields[3]), float(fields[4]), int(fields[5]), float(fields[6]), fields[7]))

    # Report each corner and mode, then judge the worst
    check.progress("corner  mode    pins   worst ps  over  limit ps  worst pin")
    for corner, mode, pins, worst, over, limit, pin in results:
        check.progress(f"{corner:<7} {mode:<7} {pins:>5} {worst:>10.1f} {over:>5} {limit:>9.1f}  {pin}")
    worst = max(results, key=lambda row: row[3])
    figure = f"{worst[3]:.1f}ps"
    if not args.spef:
        check.progress("the slews rest on placement estimates, not extracted parasitics")
    failing = [row for row in results if row[4] > 0]
    if failing:
        where = ", ".join(f"{row[0]} {row[1]} ({row[4]} pins)" for row in failing)
        check.fail(figure, f"over {worst[5]:.0f} ps at {where}")
    return figure


check.main(body)
