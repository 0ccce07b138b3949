# deliberate test bug: a copy of a stitched netlist with one chain link broken
import argparse
import re
import sys

SCAN_DATA = re.compile(r"\.SCD\(\s*([^()]*?)\s*\)")
INSTANCE_NAME = re.compile(r"^\s*\S+\s+(\\\S+|\S+)\s*\(", re.S)


def main():
    parser = argparse.ArgumentParser(description="Break one scan link of a netlist.")
    parser.add_argument("kind", choices=["tie", "skip"],
                        help="tie: the flop's scan input to 0; skip: the flop takes the scan input of the flop before it")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--flop", type=int, default=100, help="the first flop, in netlist order, that may be broken")
    args = parser.parse_args()

    statements = open(args.netlist).read().split(";")
    flops = [index for index, text in enumerate(statements) if SCAN_DATA.search(text)]
    scan_data = {index: SCAN_DATA.search(statements[index]).group(1) for index in flops}
    driven_by = {}
    for index in flops:
        match = re.search(r"\.Q\(\s*([^()]*?)\s*\)", statements[index])
        if match:
            driven_by[match.group(1)] = index

    for index in flops[args.flop:]:
        net = scan_data[index]
        if args.kind == "tie":
            replacement = "1'b0"
        elif net in driven_by:
            replacement = scan_data[driven_by[net]]
        else:
            continue
        name = INSTANCE_NAME.match(statements[index]).group(1)
        statements[index] = SCAN_DATA.sub(lambda match: f".SCD({replacement})", statements[index])
        print(f"{args.kind}: {name} scan input {net} -> {replacement}")
        break
    else:
        sys.exit("no flop to break")

    open(args.output, "w").write(";".join(statements))


if __name__ == "__main__":
    main()
