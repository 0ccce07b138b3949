"""Sums the cell usage of synthesis runs at several FIRST_FAIL_SLOTS."""
import re
import sys

print(f"{'slots':>5} {'cells':>7} {'buffers':>7} {'inverters':>9} {'registers':>9} {'gates':>5} {'macros':>6} {'logic':>7} {'area um2':>10}")
for argument in sys.argv[1:]:
    slots, path = argument.split("=", 1)
    counts = {}
    areas = {}
    for line in open(path):
        match = re.match(r"\s+(\d+)\s+([\d.]+)\s+(sg13g2_\S+|RM_\S+)$", line)
        if match:
            counts[match[3]] = int(match[1])
            areas[match[3]] = float(match[2])

    def total(pattern):
        return sum(count for cell, count in counts.items() if re.match(pattern, cell))

    cells = sum(counts.values())
    buffers = total(r"sg13g2_buf_")
    inverters = total(r"sg13g2_inv_")
    registers = total(r"sg13g2_s?df")
    gates = total(r"sg13g2_s?lgcp")
    macros = total(r"RM_")
    ties = total(r"sg13g2_tie")
    # logic cells: all but buffers, macros and tie cells
    logic = cells - buffers - macros - ties
    area = sum(value for cell, value in areas.items() if not cell.startswith("RM_"))
    print(f"{slots:>5} {cells:>7} {buffers:>7} {inverters:>9} {registers:>9} {gates:>5} {macros:>6} {logic:>7} {area:>10.0f}")
