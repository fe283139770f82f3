#!/usr/bin/env python3
# Nets that the layout's repair cells buffer, by root driver and by unit

import argparse
import collections
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from cell_classes import Graph, classify, read_lef, read_netlist
from own_check import Check

check = Check("repair_roots")

REPAIR = ("repair_inverter", "repair_buffer")


def parse_arguments():
    parser = argparse.ArgumentParser(description="group the repair cells of a layout by the net that each tree buffers")
    parser.add_argument("netlist", help="flat Verilog netlist of the layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the same layout, for the cells' places")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the kit's cells or of a macro")
    parser.add_argument("--scan-enable", default="scan_en", help="scan-enable port, the root of its tree")
    parser.add_argument("--top", type=int, default=20, help="roots to list")
    parser.add_argument("--stages", nargs="*", default=[], metavar="NAME=DEF",
                        help="DEFs of earlier stages, to tell in which stage each repair cell first stands")
    return parser.parse_args()


# Read the centre of every component and the place of every pin, in um
def read_places(path, masters):
    places = {}
    section = None
    pin = None
    units = 1000.0
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for line in check.need_file(path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "UNITS":
            units = float(fields[3])
        elif fields[0] in ("COMPONENTS", "PINS"):
            section = fields[0]
        elif fields[0] == "END":
            section = None
        elif section == "COMPONENTS" and fields[0] == "-":
            match = component.match(line)
            if not match:
                continue
            name, master_name, x, y, orientation = match.groups()
            master = masters.get(master_name)
            width, height = (master.width, master.height) if master else (0.0, 0.0)
            if orientation in ("W", "E", "FW", "FE"):
                width, height = height, width
            places[name.replace("\\", "")] = (int(x) / units + width / 2, int(y) / units + height / 2)
        elif section == "PINS":
            if fields[0] == "-":
                pin = fields[1].replace("\\", "")
            placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if placed and pin:
                places[("port", pin)] = (int(placed.group(1)) / units, int(placed.group(2)) / units)
    return places


# Read the instance names that a stage's DEF holds
def stage_instances(path):
    names = set()
    inside = False
    for line in check.need_file(path).read_text().splitlines():
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.lstrip().startswith("- "):
            names.add(line.split()[1].replace("\\", ""))
    return names


def hierarchical_unit(name):
    return name.split(".")[0] if name.startswith("u_") and "." in name else None


class Units:
    """The unit of a cell: its own name's first level, else the most common one among the nearest named cells."""

    def __init__(self, graph):
        self.graph = graph
        self.forward = {}
        self.backward = {}

    def search(self, name, ahead):
        cache = self.forward if ahead else self.backward
        if name in cache:
            return cache[name]
        found = collections.Counter()
        frontier = [name]
        seen = {name}
        for _ in range(12):
            following = []
            for cell in frontier:
                if ahead:
                    nets = [net for nets in self.graph.outputs.get(cell, {}).values() for net in nets]
                    neighbours = [load for net in nets for load, _ in self.graph.loads.get(net, [])]
                else:
                    nets = [net for nets in self.graph.inputs.get(cell, {}).values() for net in nets]
                    neighbours = [self.graph.drivers.get(net, ("port", None))[0] for net in nets]
                for neighbour in neighbours:
                    if neighbour == "port":
                        found["port"] += 1
                    elif neighbour not in seen:
                        seen.add(neighbour)
                        unit = hierarchical_unit(neighbour)
                        if unit:
                            found[unit] += 1
                        else:
                            following.append(neighbour)
            if found or not following:
                break
            frontier = following[:2000]
        cache[name] = found.most_common(1)[0][0] if found else "unknown"
        return cache[name]

    def of(self, name, ahead):
        if name == "port":
            return "port"
        return hierarchical_unit(name) or self.search(name, ahead)


def body():
    args = parse_arguments()
    masters = read_lef(args.lef)
    netlist = read_netlist(args.netlist)
    graph = Graph(netlist, masters)
    classes = classify(graph, args.scan_enable)
    places = read_places(args.def_file, masters)
    units = Units(graph)
    repair = [name for name, found in classes.items() if found in REPAIR]
    check.progress(f"{args.netlist}: {len(repair)} repair cells, {len(places)} places from {args.def_file}")

    # Follow each repair cell back to the driver of its tree
    root_of = {}
    for name in repair:
        chain = []
        driver, net = name, None
        while driver != "port" and classes[driver] in REPAIR and driver not in root_of:
            chain.append(driver)
            net = graph.input_net(driver)
            driver = graph.drivers.get(net, ("port", None))[0]
        root = root_of[driver] if driver in root_of else (driver, net)
        for cell in chain:
            root_of[cell] = root
    trees = collections.defaultdict(list)
    for name in repair:
        trees[root_of[name]].append(name)

    # Find each tree's sinks, the loads past its repair cells
    def sinks(root):
        nets = [root[1]]
        found = []
        while nets:
            net = nets.pop()
            for load, load_pin in graph.loads.get(net, []):
                if load != "port" and classes[load] in REPAIR and root_of.get(load) == root:
                    nets.append(graph.output_net(load))
                else:
                    found.append((load, load_pin))
        return found

    def place(cell, pin):
        return places.get(("port", pin)) if cell == "port" else places.get(cell)

    rows = []
    for root, cells in trees.items():
        driver, net = root
        pin = graph.drivers.get(net, ("port", net))[1]
        loads = sinks(root)
        points = [place(driver, pin)] + [place(load, load_pin) for load, load_pin in loads]
        points = [point for point in points if point]
        span = (max(x for x, _ in points) - min(x for x, _ in points) + max(y for _, y in points) - min(y for _, y in points)) if points else 0.0
        sink_units = collections.Counter(units.of(load, False) if load == "port" else units.of(load, True) for load, _ in loads)
        kind = "port" if driver == "port" else classes[driver]
        inverters = sum(1 for cell in cells if classes[cell] == "repair_inverter")
        rows.append({"root": f"{driver}/{pin}" if driver != "port" else pin, "net": net, "kind": kind,
                     "master": "port" if driver == "port" else netlist.instances[driver][0],
                     "unit": units.of(driver, False), "cells": len(cells), "inverters": inverters,
                     "fanout": len(loads), "sink_units": sink_units, "span": span})
    rows.sort(key=lambda row: -row["cells"])

    # Print the largest trees
    print(f"Repair trees of {args.netlist}, {len(repair)} cells under {len(rows)} roots")
    print()
    print(f"{'root driver':52s} {'net':14s} {'master':21s} {'unit':12s} {'cells':>5s} {'inv':>4s} {'fanout':>6s} {'span um':>8s}  sink units")
    for row in rows[:args.top]:
        sink_text = ", ".join(f"{unit} {count}" for unit, count in row["sink_units"].most_common(4))
        print(f"{row['root'][-52:]:52s} {row['net'][-14:]:14s} {row['master'][:21]:21s} {row['unit']:12s} {row['cells']:5d} {row['inverters']:4d} "
              f"{row['fanout']:6d} {row['span']:8.1f}  {sink_text}")

    # Sum up by the root's unit, by its kind and by the tree's size
    for row in rows:
        row["unit and kind"] = f"{row['unit']} {row['kind']}"
    for title, key in (("unit of the root driver", "unit"), ("kind of root driver", "kind"), ("unit and kind of root", "unit and kind")):
        print()
        print(f"Repair cells by {title}")
        print(f"{title:28s} {'roots':>7s} {'cells':>7s} {'share':>7s} {'fanout':>8s}")
        totals = collections.defaultdict(lambda: [0, 0, 0])
        for row in rows:
            totals[row[key]][0] += 1
            totals[row[key]][1] += row["cells"]
            totals[row[key]][2] += row["fanout"]
        for name, (roots, cells, fanout) in sorted(totals.items(), key=lambda item: -item[1][1]):
            print(f"{name:28s} {roots:7d} {cells:7d} {100.0 * cells / len(repair):6.1f}% {fanout:8d}")
    print()
    print("Repair trees by size")
    print(f"{'cells in the tree':18s} {'roots':>7s} {'cells':>7s} {'mean fanout':>12s} {'mean span um':>13s}")
    bins = ((1, 1), (2, 3), (4, 7), (8, 15), (16, 31), (32, 63), (64, 10 ** 9))
    for low, high in bins:
        members = [row for row in rows if low <= row["cells"] <= high]
        if members:
            label = f"{low}" if low == high else (f"{low} or more" if high > 10 ** 6 else f"{low} to {high}")
            print(f"{label:18s} {len(members):7d} {sum(row['cells'] for row in members):7d} "
                  f"{sum(row['fanout'] for row in members) / len(members):12.1f} {sum(row['span'] for row in members) / len(members):13.1f}")

    # Tell in which stage each repair cell first stands
    if args.stages:
        print()
        print("Repair cells by the stage that first holds them")
        previous = set()
        for entry in args.stages:
            stage, _, path = entry.partition("=")
            present = stage_instances(path)
            new = [name for name in repair if name in present and name not in previous]
            print(f"{stage:16s} {len(new):7d}")
            previous |= {name for name in repair if name in present}
        print(f"{'not in these':16s} {len([name for name in repair if name not in previous]):7d}")
    return f"{len(repair)} repair cells under {len(rows)} roots"


if __name__ == "__main__":
    check.main(body)
