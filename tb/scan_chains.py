#!/usr/bin/env python3
import argparse
import re
import sys

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "Z", "GCLK", "L_HI", "L_LO", "A_DOUT"}
PARTITION = "fcm_partition"

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
WIDTH = re.compile(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}


def bits(expression, width):
    expression = expression.strip()
    if expression.startswith("{"):
        items = [item.strip() for item in expression[1:-1].split(",")]
    else:
        items = [expression]
    if len(items) == 1 and width > 1:
        return [f"{items[0]}[{index}]" for index in range(width)]
    return list(reversed(items))


def read_netlist(path):
    modules = {}
    module = None
    text = open(path).read()
    for statement in text.split(";"):
        line = statement.strip()
        if line.startswith("module "):
            module = Module(line.split()[1])
            modules[module.name] = module
            continue
        if line.startswith("endmodule"):
            line = line[len("endmodule"):].strip()
            if line.startswith("module "):
                module = Module(line.split()[1])
                modules[module.name] = module
            continue
        if module is None or not line:
            continue
        match = WIDTH.match(line)
        if match:
            direction, high, low, names = match.groups()
            width = int(high) - int(low) + 1 if high else 1
            for name in names.split(","):
                module.ports[name.strip()] = (direction, width)
            continue
        if line.startswith(("wire", "assign", "reg")):
            if line.startswith("assign"):
                raise SystemExit(f"{path}: assign statements are not traced: {line}")
            continue
        match = INSTANCE.match(line)
        if match:
            cell, name, body = match.groups()
            module.instances[name.strip()] = (cell, dict(CONNECTION.findall(body)))
    return modules


def port_width(modules, cell, pin):
    if cell in modules:
        return modules[cell].ports[pin][1]
    return 1


def is_output(modules, cell, pin):
    if cell in modules:
        return modules[cell].ports[pin][0] == "output"
    return pin in OUTPUT_PINS


def drivers_of(modules, module):
    drivers = {}
    for name, (cell, pins) in module.instances.items():
        for pin, expression in pins.items():
            if not is_output(modules, cell, pin):
                continue
            width = port_width(modules, cell, pin)
            for index, net in enumerate(bits(expression, width)):
                drivers[net] = (name, pin if width == 1 else f"{pin}[{index}]")
    return drivers


def net_at(modules, module, instance, pin):
    cell, pins = module.instances[instance]
    base, _, index = pin.partition("[")
    width = port_width(modules, cell, base)
    nets = bits(pins[base], width)
    return nets[int(index[:-1])] if index else nets[0]


def trace(modules, module, chain, lengths):
    drivers = drivers_of(modules, module)
    net = f"scan_out[{chain}]"
    flops = 0
    inverted = False
    seen = set()
    while net != f"scan_in[{chain}]":
        if net in seen or net not in drivers:
            raise SystemExit(f"{module.name} chain {chain}: broken at net {net}")
        seen.add(net)
        instance, pin = drivers[net]
        cell, pins = module.instances[instance]
        if "SCD" in pins:
            flops += 1
            inverted ^= pin == "Q_N"
            upstream = "SCD"
        elif cell == PARTITION and pin == f"scan_out[{chain}]":
            flops += lengths[chain]
            upstream = f"scan_in[{chain}]"
        elif set(pins) == {"A", "X"} or set(pins) == {"A", "Y"}:
            inverted ^= "Y" in pins
            upstream = "A"
        else:
            raise SystemExit(f"{module.name} chain {chain}: passes {instance} ({cell}) pin {pin}")
        net = net_at(modules, module, instance, upstream)
    if inverted:
        raise SystemExit(f"{module.name} chain {chain}: inverts the data")
    return flops


def scan_flops(modules, module):
    count = 0
    for cell, pins in module.instances.values():
        if "SCD" in pins:
            count += 1
        elif cell in modules:
            count += scan_flops(modules, modules[cell])
    return count


def main():
    parser = argparse.ArgumentParser(description="Chain lengths of stitched netlists, as plusargs.")
    parser.add_argument("--top", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    modules = {}
    for path in args.netlists:
        modules.update(read_netlist(path))

    # a top's chains k < 8 pass the partitions' chain k
    lengths = []
    if args.top != PARTITION:
        if PARTITION not in modules:
            raise SystemExit(f"{args.top}: the partition's netlist is missing")
        partition = modules[PARTITION]
        lengths = [trace(modules, partition, chain, []) for chain in range(partition.ports["scan_out"][1])]

    top = modules[args.top]
    chains = top.ports["scan_out"][1]
    words = [f"+chains={chains}", f"+scan_flops={scan_flops(modules, top)}"]
    for chain in range(chains):
        words.append(f"+chain_length{chain}={trace(modules, top, chain, lengths)}")
    print(" ".join(words))


if __name__ == "__main__":
    sys.exit(main())
