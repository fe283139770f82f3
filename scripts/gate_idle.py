#!/usr/bin/env python3
# Clock gates that pulse while the block is idle, in the bench's idle run on the RTL

import argparse
import json
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from own_check import Check

check = Check("gate_idle")
GATE_LINE = re.compile(r"GATE_IDLE gate (\w+) +(\S+) +(core|access) +(\d+)")
CYCLES_LINE = re.compile(r"GATE_IDLE cycles (\d+) (\d+) settle (\d+)")
END_LINE = re.compile(r"GATE_IDLE end (\d+)")
HUNK_LINE = re.compile(r"@@ -(\d+)(?:,(\d+))? \+\d+(?:,\d+)? @@")


# Apply a unified diff to a copy of the one source file it names, refusing any hunk that does not match exactly
def apply_patch(patch, sources, work):
    lines = check.need_file(patch).read_text().splitlines()
    targets = [line[6:].strip() for line in lines if line.startswith("+++ b/")]
    if len(targets) != 1 or targets[0] not in sources:
        check.fail("-", f"{patch} must change exactly one RTL file of the design, not {targets or 'none'}")
    target = targets[0]
    text = pathlib.Path(target).read_text().split("\n")
    hunks = []
    for number, line in enumerate(lines):
        match = HUNK_LINE.match(line)
        if not match:
            continue
        old, new = [], []
        for body in lines[number + 1:]:
            if body.startswith(("@@", "--- ", "+++ ")):
                break
            if body[:1] in (" ", "-"):
                old.append(body[1:])
            if body[:1] in (" ", "+"):
                new.append(body[1:])
        hunks.append((int(match.group(1)), old, new))
    if not hunks:
        check.fail("-", f"{patch} holds no hunk")

    # Replace from the last hunk up, so that earlier line numbers stay valid
    for start, old, new in sorted(hunks, reverse=True):
        if text[start - 1:start - 1 + len(old)] != old:
            check.fail("-", f"{patch} does not apply to {target} at line {start}")
        text[start - 1:start - 1 + len(old)] = new
    copy = work / "patched" / target
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text("\n".join(text))
    check.progress(f"applied {patch} to a copy of {target} in {copy}")
    return target, copy


def body():
    parser = argparse.ArgumentParser(description="no clock gate of the units pulses while the block is idle")
    parser.add_argument("--design", required=True, help="design.json")
    parser.add_argument("--monitor", required=True, help="monitor bound into the design")
    parser.add_argument("--cells", required=True, help="kit cell models, for the clock-gate cell")
    parser.add_argument("--macro", action="append", default=[], help="macro model")
    parser.add_argument("--simulator", required=True, help="simulator command taking TOP FILE_LIST PLUSARGS")
    parser.add_argument("--patch", help="unified diff applied to a copy of one RTL file")
    parser.add_argument("--min-idle-cycles", type=int, default=1000)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    design = json.loads(check.need_file(args.design).read_text())
    rtl = list(design["files"])
    bench = design["bench"]
    period_ns = design["clocks"][0]["period_ns"]
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # List the sources, with the patched copy in place of its original
    if args.patch:
        target, copy = apply_patch(args.patch, rtl, work)
        rtl = [str(copy) if path == target else path for path in rtl]
    sources = [args.cells, *args.macro, *rtl, *bench["files"], args.monitor]
    for path in sources:
        check.need_file(path)
    file_list = work / "files.f"
    file_list.write_text("\n".join(str(path) for path in sources) + "\n")

    # Build and run the idle test with the monitor bound into the design
    log = work / "simulation.log"
    check.progress(f"simulating test=idle on the RTL with {args.monitor}, log {log}")
    status = check.run(args.simulator.split() + [bench["top"], str(file_list), "+test=idle", f"+period_ns={period_ns}"],
                       log, allow_failure=True, timeout=600)
    output = log.read_text(errors="replace").splitlines()
    if not any(line.startswith("bench: test idle") for line in output):
        check.fail("-", f"the build failed or the bench did not start, exit {status}, see {log}")
    if status != 0 or "BENCH PASS" not in output:
        check.fail("-", f"the idle run did not pass (exit {status}), see {log}")

    # Read the monitor's summary
    gates = []
    cycles = None
    end = None
    for line in output:
        if not line.startswith("GATE_IDLE "):
            continue
        if match := GATE_LINE.fullmatch(line):
            gates.append((match.group(1), match.group(2), match.group(3), int(match.group(4))))
        elif match := CYCLES_LINE.fullmatch(line):
            cycles = tuple(int(value) for value in match.groups())
        elif match := END_LINE.fullmatch(line):
            end = int(match.group(1))
        else:
            check.fail("-", f"unparsed monitor line: {line}")
    if cycles is None or end is None:
        check.fail("-", f"the monitor printed no summary, see {log}")
    if end != len(gates) or not gates or len({gate[1] for gate in gates}) != len(gates):
        check.fail("-", f"the monitor listed {len(gates)} distinct gates of {end}, see {log}")
    core_cycles, access_cycles, settle = cycles

    # Report the gates watched by unit
    units = {}
    for unit, _, _, _ in gates:
        units[unit] = units.get(unit, 0) + 1
    check.progress(f"watching {len(gates)} gated clocks: " + ", ".join(f"{unit} {count}" for unit, count in units.items()))
    access_gates = [path for _, path, kind, _ in gates if kind == "access"]
    check.progress(f"{core_cycles} idle cycles after {settle} quiet cycles at the ports, {access_cycles} of them "
                   f"with no register access, which alone count for {', '.join(access_gates)}")
    if min(core_cycles, access_cycles) < args.min_idle_cycles:
        check.fail("-", f"only {core_cycles} idle cycles, {access_cycles} without register access, "
                        f"fewer than {args.min_idle_cycles}")

    # Fail on every gate that pulsed
    pulsed = [(path, kind, pulses) for _, path, kind, pulses in gates if pulses]
    for path, kind, pulses in pulsed:
        idle = core_cycles if kind == "core" else access_cycles
        check.progress(f"{path} pulsed {pulses} times in {idle} idle cycles")
    figure = f"{len(pulsed)}/{len(gates)}"
    if pulsed:
        check.fail(figure, "pulsed while idle: " + ", ".join(f"{path} ({pulses})" for path, _, pulses in pulsed))
    return f"{figure} gated clocks pulsed in {core_cycles} idle cycles"


check.main(body)
