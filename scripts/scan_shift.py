#!/usr/bin/env python3
# Scan shift through every chain of the chain file

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from own_check import Check, last_line

check = Check("scan_shift")
SCRIPTS = pathlib.Path(__file__).resolve().parent
SCAN_PORTS = 16


def parse_arguments():
    parser = argparse.ArgumentParser(description="shift a pattern through every scan chain of the netlist")
    parser.add_argument("--netlist", required=True, help="scan-stitched netlist")
    parser.add_argument("--chains", required=True, help="chain file of the stitching stage")
    parser.add_argument("--cells", required=True, help="kit cell models")
    parser.add_argument("--macro", action="append", default=[], help="macro model")
    parser.add_argument("--simulator", required=True, help="simulator command taking TOP FILE_LIST")
    parser.add_argument("--work", required=True, help="folder for the generated taps and logs")
    return parser.parse_args()


# Read the chain file: chain lines, then one flop line for each position
def read_chains(path):
    chains = {}
    flops = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain" and len(fields) == 5:
            index, clock, length, inversion = int(fields[1]), fields[2], int(fields[3]), int(fields[4])
            if index in chains or not 0 <= index < SCAN_PORTS or inversion not in (0, 1):
                check.fail("-", f"{path}:{number}: bad chain line")
            chains[index] = {"clock": clock, "length": length, "inversion": inversion}
        elif fields[0] == "flop" and len(fields) == 5:
            chain, position, inversion, name = int(fields[1]), int(fields[2]), int(fields[3]), fields[4]
            if chain not in chains or inversion not in (0, 1):
                check.fail("-", f"{path}:{number}: flop of an unknown chain or bad inversion")
            flops.append((chain, position, inversion, name))
        else:
            check.fail("-", f"{path}:{number}: unparsed line: {line.strip()}")
    if sorted(chains) != list(range(len(chains))):
        check.fail("-", f"{path}: chains are not numbered from 0 without a gap")

    # Every chain's positions run from 0 to its length without a gap
    for index, chain in chains.items():
        positions = sorted(position for flop_chain, position, _, _ in flops if flop_chain == index)
        if positions != list(range(chain["length"])):
            check.fail(f"chain{index}", f"chain {index} lists {len(positions)} positions for length {chain['length']}")
    return chains, flops


# Find every scan flop instance of the netlist
def netlist_scan_flops(path):
    pattern = re.compile(r"^\s*(SDF\w+_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\(", re.M)
    return {match.group(2).lstrip("\\") for match in pattern.finditer(path.read_text())}


def escaped(name):
    return f"\\{name} "


def write_taps(path, chains, flops):
    lines = ["// Scan chain table and flop taps", "", "module scan_taps;", ""]
    lines.append(f"  localparam int CHAINS = {max(chains) + 1};")
    lines.append(f"  localparam int FLOPS = {len(flops)};")
    lines += ["", "  int length [CHAINS];", "  bit output_inversion [CHAINS];", "  int chain [FLOPS];",
              "  int position [FLOPS];", "  bit inversion [FLOPS];", "  string name [FLOPS];",
              "  wire [FLOPS-1:0] state_n;", ""]
    for index, (_, _, _, name) in enumerate(flops):
        lines.append(f"  assign state_n[{index}] = scan_shift_tb.dut.{escaped(name)}.QN;")
    lines += ["", "  initial begin"]
    for index in range(max(chains) + 1):
        chain = chains.get(index, {"length": 0, "inversion": 0})
        lines.append(f"    length[{index}] = {chain['length']};")
        lines.append(f"    output_inversion[{index}] = {chain['inversion']};")
    for index, (chain, position, inversion, name) in enumerate(flops):
        lines.append(f"    chain[{index}] = {chain}; position[{index}] = {position}; inversion[{index}] = {inversion}; "
                     f"name[{index}] = \"{name}\";")
    lines += ["  end", "", "endmodule", ""]
    path.write_text("\n".join(lines))


def body():
    args = parse_arguments()
    netlist = check.need_file(args.netlist)
    chains_file = check.need_file(args.chains)
    cells = check.need_file(args.cells)
    macros = [check.need_file(macro) for macro in args.macro]
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Match the chain file against the netlist's scan flops
    chains, flops = read_chains(chains_file)
    check.progress(f"{chains_file}: {len(chains)} chains, {len(flops)} flops")
    listed = [name for _, _, _, name in flops]
    if len(set(listed)) != len(listed):
        check.fail("-", "a flop is listed twice in the chain file")
    in_netlist = netlist_scan_flops(netlist)

    # Leave out the spare flops, which join a chain only when a metal change uses them
    spares = {name for name in in_netlist if name.startswith("spare_")}
    in_netlist -= spares
    check.progress(f"{netlist}: {len(in_netlist)} scan flops, {len(spares)} spare flops left out")
    missing = sorted(set(listed) - in_netlist)
    unlisted = sorted(in_netlist - set(listed))
    if missing:
        check.fail("-", f"{len(missing)} listed flops are not scan flops of the netlist, such as {missing[0]}")
    if unlisted:
        check.fail("-", f"{len(unlisted)} scan flops of the netlist are on no chain, such as {unlisted[0]}")

    # Simulate the shift
    taps = work / "scan_taps.sv"
    write_taps(taps, chains, flops)
    file_list = work / "files.f"
    file_list.write_text("\n".join(str(path) for path in [cells, *macros, netlist, taps, SCRIPTS / "scan_shift_tb.sv"]) + "\n")
    log = work / "simulation.log"
    check.progress(f"simulating, log {log}")
    status = check.run(args.simulator.split() + ["scan_shift_tb", str(file_list)], log, allow_failure=True)
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("scan_shift: "):
            print(line, flush=True)
    verdict = last_line(log, "SCAN_SHIFT ")
    if status != 0 or verdict is None:
        check.fail("-", f"the simulation ended with exit {status} and {'no verdict' if verdict is None else verdict}")

    # Judge each chain from the bench's lines
    bad = []
    for line in log.read_text(errors="replace").splitlines():
        if not line.startswith("SCAN_CHAIN "):
            continue
        index, length, output_errors, flop_errors = (int(field) for field in line.split()[1:5])
        if index not in chains:
            continue
        if output_errors:
            bad.append(f"chain {index} scan_out is not scan_in after {length} shifts")
        if flop_errors:
            bad.append(f"chain {index} flops out of order or inversion")
    judged = sum(1 for line in log.read_text(errors="replace").splitlines() if line.startswith("SCAN_CHAIN "))
    if judged != max(chains) + 1:
        check.fail("-", f"the bench reported {judged} chains of {max(chains) + 1}")
    figure = f"{len(chains) - len({item.split()[1] for item in bad})}/{len(chains)}"
    if bad or not verdict.startswith("SCAN_SHIFT PASS"):
        check.fail(figure, "; ".join(bad) if bad else verdict)
    return figure


check.main(body)
