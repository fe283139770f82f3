#!/usr/bin/env python3
# Register-port access length in reg_clk cycles, on the RTL

import argparse
import concurrent.futures
import json
import pathlib
import re
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from own_check import Check

check = Check("register_access")
SCRIPTS = pathlib.Path(__file__).resolve().parent
BENCH = SCRIPTS / "register_access_tb.sv"
CLASSES = ("gap0", "gap1", "gap2", "gap3", "first")
COLUMNS = (("gap 0", ("gap0",)), ("gap 1 to 3", ("gap1", "gap2", "gap3")), ("first", ("first",)))
LENGTHS_LINE = re.compile(r"REGISTER_ACCESS lengths (\w+)((?: \d+:\d+)*)")
PHASE_LINE = re.compile(r"register_access: seed \d+, reg_clk phase ([0-9.]+) ns, \d+ accesses")
VERDICT_LINE = re.compile(r"REGISTER_ACCESS (PASS|FAIL) seed (\d+) accesses (\d+) wrong (\d+) unended (\d+)")
EARLY_LINE = re.compile(r"REGISTER_ACCESS FAIL seed (\d+): (.+)")
WRONG_LINE = re.compile(r"REGISTER_ACCESS wrong seed \d+ access \d+ at [0-9.]+ ns: (.+)")
UNENDED_LINE = re.compile(r"REGISTER_ACCESS unended seed \d+ access \d+: (.+)")


# Read one seed's log into its histograms, verdict and messages
def read_log(seed, log, status):
    output = log.read_text(errors="replace").splitlines()
    phases = [match.group(1) for line in output if (match := PHASE_LINE.fullmatch(line))]
    if not phases:
        check.fail("-", f"seed {seed}: the build failed or the bench did not start, exit {status}, see {log}")
    result = {"seed": seed, "phase": phases[0], "counts": {}, "wrong": [], "unended": [], "verdict": None}
    for line in output:
        if not line.startswith("REGISTER_ACCESS "):
            continue
        if match := LENGTHS_LINE.fullmatch(line):
            if match.group(1) not in CLASSES or match.group(1) in result["counts"]:
                check.fail("-", f"seed {seed}: unexpected histogram line: {line}")
            result["counts"][match.group(1)] = {int(length): int(count) for length, count in
                                                (pair.split(":") for pair in match.group(2).split())}
        elif match := VERDICT_LINE.fullmatch(line):
            result["verdict"] = (match.group(1), int(match.group(3)), int(match.group(4)), int(match.group(5)))
        elif match := EARLY_LINE.fullmatch(line):
            check.fail("-", f"seed {seed}: {match.group(2)}")
        elif match := WRONG_LINE.fullmatch(line):
            result["wrong"].append(match.group(1))
        elif match := UNENDED_LINE.fullmatch(line):
            result["unended"].append(match.group(1))
        else:
            check.fail("-", f"seed {seed}: unparsed bench line: {line}")
    if result["verdict"] is None or status != 0:
        check.fail("-", f"seed {seed}: the simulation ended with exit {status} and "
                        f"{'no verdict' if result['verdict'] is None else 'a verdict'}, see {log}")
    if sorted(result["counts"]) != sorted(CLASSES):
        check.fail("-", f"seed {seed}: histograms for {', '.join(sorted(result['counts']))}, see {log}")
    return result


def body():
    parser = argparse.ArgumentParser(description="no register access takes longer than a limit in reg_clk cycles")
    parser.add_argument("--root", default=".", help="checkout whose design.json and RTL are simulated")
    parser.add_argument("--cells", required=True, help="kit cell models")
    parser.add_argument("--simulator", required=True, help="simulator command taking TOP FILE_LIST PLUSARGS")
    parser.add_argument("--limit", type=int, help="longest allowed access in reg_clk cycles")
    parser.add_argument("--seeds", type=int, default=8)
    parser.add_argument("--accesses", type=int, default=500, help="accesses for each seed")
    parser.add_argument("--jobs", type=int, default=1, help="simulations run at once")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each simulation")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    if args.limit is None:
        check.fail("-", "no --limit given")
    if args.seeds < 1 or args.accesses < 1:
        check.fail("-", f"{args.seeds} seeds of {args.accesses} accesses leave nothing to measure")

    # List the cells, the macro models, the RTL of the checkout and the bench
    root = pathlib.Path(args.root).absolute()
    design = json.loads(check.need_file(root / "design.json").read_text())
    macros = [root / "rtl" / "macros" / f"{name}.sv" for name in design["macros"]]
    sources = [pathlib.Path(args.cells).absolute(), *macros, *(root / path for path in design["files"]), BENCH]
    for path in sources:
        check.need_file(path)
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    file_list = work / "files.f"
    file_list.write_text("\n".join(str(path) for path in sources) + "\n")
    check.progress(f"simulating the RTL of {root}, {args.seeds} seeds of {args.accesses} accesses, "
                   f"{args.jobs} at a time, logs in {work}")

    # Simulate each seed with its own reg_clk phase
    def simulate(seed):
        log = work / f"seed_{seed}.log"
        status = check.run(args.simulator.split() + ["register_access_tb", str(file_list), f"+seed={seed}",
                                                     f"+accesses={args.accesses}"],
                           log, allow_failure=True, timeout=args.timeout)
        return read_log(seed, log, status)

    started = time.monotonic()
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for result in pool.map(simulate, range(1, args.seeds + 1)):
            lengths = sorted({length for counts in result["counts"].values() for length in counts})
            check.progress(f"seed {result['seed']}, reg_clk phase {result['phase']} ns: {result['verdict'][1]} accesses"
                           + (f", lengths {lengths[0]}..{lengths[-1]}" if lengths else "")
                           + f", {result['verdict'][2]} wrong, {result['verdict'][3]} unended")
            results.append(result)
    elapsed = time.monotonic() - started

    # Add up the histograms
    totals = {name: {} for name in CLASSES}
    for result in results:
        for name, counts in result["counts"].items():
            for length, count in counts.items():
                totals[name][length] = totals[name].get(length, 0) + count
    accesses = sum(result["verdict"][1] for result in results)
    counted = sum(sum(counts.values()) for counts in totals.values())
    lengths = sorted({length for counts in totals.values() for length in counts})
    check.progress(f"{accesses} accesses over {len(results)} seeds in {elapsed:.1f} s")
    check.progress("lengths in reg_clk cycles, by reg_clk cycles between reg_ack low and the next reg_req")
    table = [f"{'cycles':>8}" + "".join(f"{title:>12}" for title, _ in COLUMNS)]
    for length in lengths:
        table.append(f"{length:>8}" + "".join(f"{sum(totals[name].get(length, 0) for name in names):>12}"
                                             for _, names in COLUMNS))
    table.append(f"{'all':>8}" + "".join(f"{sum(sum(totals[name].values()) for name in names):>12}"
                                        for _, names in COLUMNS))
    (work / "lengths.txt").write_text("\n".join(table) + "\n")
    for line in table:
        check.progress(line)

    # Judge the run
    figure = f"{lengths[0]}..{lengths[-1]} cycles over {accesses} accesses" if lengths else "no access ended"
    unended = [(result["seed"], message) for result in results for message in result["unended"]]
    wrong = [(result["seed"], message) for result in results for message in result["wrong"]]
    wrong_count = sum(result["verdict"][2] for result in results)
    for seed, message in unended + wrong[:10]:
        check.progress(f"seed {seed}: {message}")
    if unended:
        check.fail(figure, f"{len(unended)} accesses never ended, first in seed {unended[0][0]}: {unended[0][1]}")
    if wrong_count or wrong:
        first = f", first in seed {wrong[0][0]}: {wrong[0][1]}" if wrong else ""
        check.fail(figure, f"{max(wrong_count, len(wrong))} wrong or stale responses{first}")
    if any(result["verdict"][0] != "PASS" for result in results):
        check.fail(figure, "a seed failed without a reason, see its log")
    if accesses != args.seeds * args.accesses or counted != accesses:
        check.fail(figure, f"{accesses} accesses ended and {counted} were measured, of {args.seeds * args.accesses}")
    over = sum(count for counts in totals.values() for length, count in counts.items() if length > args.limit)
    if over:
        check.fail(figure, f"{over} of {accesses} accesses over {args.limit} reg_clk cycles, the longest {lengths[-1]}")
    return figure


check.main(body)
