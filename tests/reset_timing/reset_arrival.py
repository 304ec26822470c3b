#!/usr/bin/env python3
# Reset arrival times on the synthesized netlist

import argparse
import random
import re
import sys

MODULE = re.compile(r"^module\s+(\S+)\s*\(")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([^;]+);")
INSTANCE = re.compile(r"^\s+(\S+)\s+(\S+)\s*\($")
CONNECTION = re.compile(r"^(\s+)\.(\w+)\((.*)\)(,?)\s*$")
SYNCHRONIZER = "pnc_reset_sync"

# The synchronizer's flop adds 10 ps from its reset to its output in the cell models, so loads wait
# at most 460 ps, which keeps each register within the reset ports' 470 ps bound.
LATEST = 460


def fail(message):
    print(f"reset-timing: FAIL, {message}")
    sys.exit(1)


def bare(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name, start):
        self.name = name
        self.start = start
        self.end = None
        self.directions = {}
        self.instances = []


class Instance:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.pins = {}


def read_modules(lines):
    modules = {}
    module = None
    instance = None
    for number, line in enumerate(lines):
        if module is None:
            match = MODULE.match(line)
            if match:
                module = Module(bare(match.group(1)), number)
            continue
        if line.startswith("endmodule"):
            module.end = number
            modules[module.name] = module
            module = None
            continue
        if instance is not None:
            match = CONNECTION.match(line)
            if match:
                instance.pins[match.group(2)] = (match.group(3).strip(), number)
            elif line.strip() == ");":
                instance = None
            else:
                fail(f"unparsed line {number + 1} of the netlist: {line.strip()[:80]}")
            continue
        match = DECLARATION.match(line)
        if match:
            for port in match.group(2).split(","):
                module.directions[bare(port.strip())] = match.group(1)
            continue
        match = INSTANCE.match(line)
        if match and not line.lstrip().startswith(("(*", "wire", "reg")):
            instance = Instance(bare(match.group(1)), bare(match.group(2)))
            module.instances.append(instance)
    if module is not None:
        fail(f"module {module.name} has no end")
    return modules


def read_cells(paths):
    cells = {}
    name = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^\s*module\s+(\w+)", line)
                if match:
                    name = match.group(1)
                    cells[name] = {}
                    continue
                match = DECLARATION.match(line)
                if match and name is not None:
                    for port in match.group(2).split(","):
                        cells[name][port.strip()] = match.group(1)
    return cells


def trace(modules, cells, top):
    # Find the synchronizer outputs in the top module
    sources = []
    for instance in modules[top].instances:
        if instance.kind.startswith(SYNCHRONIZER) and "reset_out" in instance.pins:
            sources.append(instance.pins["reset_out"][0])
    if len(sources) != 2:
        fail(f"expected two reset synchronizers in {top}, found {len(sources)}")

    loads = []
    uses = {}
    for instance in (i for m in modules.values() for i in m.instances):
        uses[instance.kind] = uses.get(instance.kind, 0) + 1

    # Walk each reset net down the hierarchy and through buffers and inverters
    for source in sources:
        pending = [(top, source, top)]
        seen = set()
        while pending:
            module_name, net, path = pending.pop()
            if (module_name, net) in seen:
                continue
            seen.add((module_name, net))
            module = modules[module_name]
            for instance in module.instances:
                for pin, (expression, number) in instance.pins.items():
                    if expression == net:
                        pass
                    elif re.search(r"(^|[{\s,])" + re.escape(net) + r"($|[}\s,])", expression):
                        fail(f"{net} of {module_name} is part of a bus at {instance.name}.{pin}")
                    else:
                        continue
                    if instance.kind in modules:
                        direction = modules[instance.kind].directions.get(pin)
                        if direction == "input":
                            if uses[instance.kind] != 1:
                                fail(f"module {instance.kind} is used {uses[instance.kind]} times")
                            pending.append((instance.kind, pin, f"{path}.{instance.name}"))
                        continue
                    if instance.kind not in cells:
                        fail(f"no model of cell {instance.kind}")
                    direction = cells[instance.kind].get(pin)
                    if direction is None:
                        fail(f"cell {instance.kind} has no pin {pin}")
                    if direction != "input":
                        continue
                    outputs = [p for p, d in cells[instance.kind].items() if d == "output"]
                    if instance.kind.startswith(("BUF", "INV")) and len(instance.pins) == 2 and len(outputs) == 1:
                        pending.append((module_name, instance.pins[outputs[0]][0], path))
                        continue
                    loads.append((source, module_name, path, instance.name, pin, net, number))
    return sources, loads


def rewrite(arguments):
    with open(arguments.netlist) as handle:
        lines = handle.read().split("\n")
    modules = read_modules(lines)
    cells = read_cells(arguments.models)
    if arguments.top not in modules:
        fail(f"no module {arguments.top} in {arguments.netlist}")
    sources, loads = trace(modules, cells, arguments.top)
    if not loads:
        fail("the reset nets reach no load pins")

    # Give every load pin its own wire
    added = {}
    for index, (source, module_name, path, instance, pin, net, number) in enumerate(loads):
        indent, name, expression, comma = CONNECTION.match(lines[number]).groups()
        lines[number] = f"{indent}.{name}(reset_arrival_{index}){comma}"
        spaced = net + " " if net.startswith("\\") else net
        added.setdefault(module_name, []).append(
            (f"  reg reset_arrival_{index};",
             f"  always @({spaced}) reset_arrival_{index} <= #(reset_delay[{index}]) {spaced};"))

    # Delays come from the file named by +reset_delays, read in every module that has loads
    count = len(loads)
    heads = {}
    for name in added:
        head = modules[name].start
        while not lines[head].rstrip().endswith(");"):
            head += 1
        heads[head] = name
    ends = {modules[name].end: name for name in added}
    output = ["`timescale 1ps/1ps"]
    for number, line in enumerate(lines):
        if number in ends:
            output.append("  initial begin")
            output.append("    if (!$value$plusargs(\"reset_delays=%s\", reset_delay_file)) begin")
            output.append("      $display(\"reset-timing: FAIL, no +reset_delays file\");")
            output.append("      $finish;")
            output.append("    end")
            output.append("    $readmemh(reset_delay_file, reset_delay);")
            output.append("  end")
            output.extend(always for declaration, always in added[ends[number]])
        output.append(line)
        if number in heads:
            output.append(f"  reg [9:0] reset_delay [0:{count - 1}];")
            output.append("  reg [1023:0] reset_delay_file;")
            output.extend(declaration for declaration, always in added[heads[number]])
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(output))

    # Load list: index, reset net, instance path and pin
    with open(arguments.loads, "w") as handle:
        for index, (source, module_name, path, instance, pin, net, number) in enumerate(loads):
            handle.write(f"{index} {source} {path}.{instance}.{pin}\n")
    for source in sources:
        reached = [load for load in loads if load[0] == source]
        modules_reached = sorted({load[2] for load in reached})
        print(f"reset-timing: {source} reaches {len(reached)} load pins in {len(modules_reached)} modules")


def delays(arguments):
    with open(arguments.loads) as handle:
        count = sum(1 for line in handle if line.strip())
    generator = random.Random(arguments.seed)
    if arguments.extremes:
        values = [generator.choice((0, arguments.latest)) for _ in range(count)]
    else:
        values = [generator.randint(0, arguments.latest) for _ in range(count)]
    with open(arguments.output, "w") as handle:
        handle.write("".join(f"{value:03x}\n" for value in values))
    kind = "0 or" if arguments.extremes else "0 to"
    mean = sum(values) / count
    print(f"reset-timing: seed {arguments.seed}, {count} delays of {kind} {arguments.latest} ps, mean {mean:.0f} ps")


def main():
    parser = argparse.ArgumentParser(description="Reset arrival times on the synthesized netlist")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("rewrite")
    command.add_argument("netlist")
    command.add_argument("output")
    command.add_argument("loads")
    command.add_argument("--top", default="pnc")
    command.add_argument("--models", nargs="+", required=True)
    command.set_defaults(run=rewrite)
    command = commands.add_parser("delays")
    command.add_argument("loads")
    command.add_argument("output")
    command.add_argument("--seed", type=int, required=True)
    command.add_argument("--latest", type=int, default=LATEST)
    command.add_argument("--extremes", action="store_true")
    command.set_defaults(run=delays)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
