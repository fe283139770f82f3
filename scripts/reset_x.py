#!/usr/bin/env python3
# Control outputs after reset, four-state, on the synthesized netlist

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from own_check import Check, last_line

check = Check("reset_x")
SCRIPTS = pathlib.Path(__file__).resolve().parent


def body():
    parser = argparse.ArgumentParser(description="no control output is unknown once both resets have acted")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True, help="kit cell models")
    parser.add_argument("--macro", action="append", default=[], help="macro model")
    parser.add_argument("--simulator", required=True, help="simulator command taking TOP FILE_LIST")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    sources = [check.need_file(path) for path in [args.cells, *args.macro, args.netlist]]
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    file_list = work / "files.f"
    file_list.write_text("\n".join(str(path) for path in [*sources, SCRIPTS / "reset_x_tb.sv"]) + "\n")

    # Simulate from an unknown start
    log = work / "simulation.log"
    check.progress(f"simulating {args.netlist} from an unknown state, log {log}")
    status = check.run(args.simulator.split() + ["reset_x_tb", str(file_list)], log, allow_failure=True)
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("reset_x: "):
            print(line, flush=True)
    verdict = last_line(log, "RESET_X ")
    if status != 0 or verdict is None:
        check.fail("-", f"the simulation ended with exit {status} and {'no verdict' if verdict is None else verdict}")
    fields = verdict.split()
    if len(fields) != 4:
        check.fail("-", f"unparsed verdict: {verdict}")
    unknown, samples = int(fields[2]), int(fields[3])
    if samples == 0:
        check.fail("0", "no output was sampled")
    figure = f"{unknown}/{samples}"
    if fields[1] != "PASS" or unknown:
        check.fail(figure, f"{unknown} control output samples unknown after both resets acted")
    return figure


check.main(body)
