#!/usr/bin/env python3
import argparse
import fnmatch
import sys
from pathlib import Path

import check_floorplan
import lefdef

ROOT = Path(__file__).resolve().parent.parent
CLOCK_PORTS = ("clk", "pclk")
TIE_CELLS = "sg13g2_tie*"
BUFFERS = "sg13g2_buf_*"
# antenna diodes hang on a net without loading or driving it, so none is a first cell
DIODE = "sg13g2_antennanp"
LONGEST_SHOWN = 5
NAMES_SHOWN = 10

failures = []


def judge(ok, item, figure):
    print(f"{'pass' if ok else 'FAIL'}  {item}: {figure}")
    if not ok:
        failures.append(item)


def cannot_run(message):
    print(f"ERROR  {message}")
    print("result: cannot run, so the check fails")
    sys.exit(2)


def centre(rects):
    return ((min(r[0] for r in rects) + max(r[2] for r in rects)) / 2,
            (min(r[1] for r in rects) + max(r[3] for r in rects)) / 2)


def named(rows):
    names = ", ".join(row["port"] for row in rows[:NAMES_SHOWN])
    return names + (f" and {len(rows) - NAMES_SHOWN} more" if len(rows) > NAMES_SHOWN else "")


def main():
    parser = argparse.ArgumentParser(description="Lists the wire from each port of a routed DEF to its cells "
                                                 "and holds every switching port to a buffer at its pin.")
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--limit-um", type=float, default=50.0,
                        help="farthest that a port's first cell may stand from its pin (default %(default)s um)")
    parser.add_argument("--partition-lef", type=Path,
                        default=ROOT / "build/fcm_partition/abstract/fcm_partition.lef")
    args = parser.parse_args()

    # LEFs as the floorplan check takes them, the partition's abstract for the top alone
    if not args.def_file.is_file():
        cannot_run(f"{args.def_file} is missing")
    try:
        level = lefdef.load(args.def_file, [], masters=False, sections=()).design
    except (lefdef.ParseError, OSError) as error:
        cannot_run(str(error))
    if level not in check_floorplan.LEVELS:
        cannot_run(f"design {level} is neither of {', '.join(check_floorplan.LEVELS)}")
    lef_dir = check_floorplan.LEF_DIR
    lefs = [lef_dir / "sg13g2_stdcell/lef/sg13g2_tech.lef", lef_dir / "sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
    lefs += [lef_dir / f"sg13g2_sram/lef/{settings['sram']}.lef" for settings in check_floorplan.LEVELS.values()]
    if level == "horst_fcm":
        lefs.append(args.partition_lef)
    for path in lefs:
        if not path.is_file():
            cannot_run(f"{path} is missing")
    try:
        design = lefdef.load(args.def_file, lefs, sections=("COMPONENTS", "PINS", "NETS"))
    except (lefdef.ParseError, OSError) as error:
        cannot_run(str(error))

    # each port's cells, nearest first
    routed = {net for net, _, _ in design.wires}
    rows, apart = [], []
    for port in check_floorplan.signal_pin_names(design):
        box = check_floorplan.pin_box(design, port)
        if box is None:
            cannot_run(f"port {port} has no pin shape")
        net = design.pins[port]["net"]
        cells = [(instance, pin) for instance, pin in design.nets.get(net, {"pins": []})["pins"] if instance != "PIN"]
        for instance, _ in cells:
            if instance not in design.components or design.box(instance) is None:
                cannot_run(f"instance {instance} on net {net} of port {port} is missing or not placed")
        masters = {instance: design.components[instance]["master"] for instance, _ in cells}
        loads = [(instance, pin) for instance, pin in cells if masters[instance] != DIODE]
        if loads and net not in routed:
            cannot_run(f"net {net} of port {port} is not routed")
        ties = sorted(instance for instance in masters if fnmatch.fnmatchcase(masters[instance], TIE_CELLS))
        if port in CLOCK_PORTS:
            apart.append(f"{port}: clock port on net {net}")
            continue
        if ties:
            apart.append(f"{port}: tied by {ties[0]} ({masters[ties[0]]})")
            continue
        if not loads:
            apart.append(f"{port}: no cell on net {net}")
            continue
        x, y = centre([box])
        reach = []
        for instance, pin in loads:
            shapes = design.pin_shapes(instance, pin)
            if not shapes:
                cannot_run(f"{masters[instance]} of {instance} has no shape for pin {pin}")
            cell_x, cell_y = centre([rect for _, rect in shapes])
            reach.append((design.um(abs(cell_x - x) + abs(cell_y - y)), instance))
        reach.sort()
        first = reach[0][1]
        rows.append({"port": port, "wire": design.um(design.nets[net]["length"]), "nearest": reach[0][0],
                     "farthest": reach[-1][0], "first": first, "master": masters[first]})
    if not rows:
        cannot_run(f"{args.def_file} has no port to judge")

    # table
    width = max(len(row["port"]) for row in rows)
    print(f"{level}: {args.def_file}, {len(rows)} ports judged, {len(apart)} apart; "
          f"distances from the pin's centre to each cell pin's centre, antenna diodes left out")
    print(f"{'port':<{width}}  {'wire um':>9}  {'nearest um':>10}  {'farthest um':>11}  first cell")
    for row in rows:
        print(f"{row['port']:<{width}}  {row['wire']:9.1f}  {row['nearest']:10.1f}  {row['farthest']:11.1f}  "
              f"{row['first']} ({row['master']})")
    print("not judged:")
    for line in apart:
        print(f"  {line}")
    longest = sorted(rows, key=lambda row: (-row["nearest"], row["port"]))
    print(f"the {LONGEST_SHOWN} longest reaches to a first cell:")
    for row in longest[:LONGEST_SHOWN]:
        print(f"  {row['port']}: {row['nearest']:.1f} um to {row['first']} ({row['master']}), "
              f"net wire {row['wire']:.1f} um")

    # rules
    far = [row for row in longest if row["nearest"] > args.limit_um]
    worst = longest[0]
    judge(not far, "first cell reach",
          f"{len(far)} of {len(rows)} ports farther than {args.limit_um:g} um from their first cell"
          f"{': ' + named(far) if far else ''}; farthest {worst['port']} at {worst['nearest']:.1f} um")
    unbuffered = [row for row in rows if not fnmatch.fnmatchcase(row["master"], BUFFERS)]
    judge(not unbuffered, "first cell buffer",
          f"{len(unbuffered)} of {len(rows)} ports whose first cell is no {BUFFERS}"
          f"{': ' + named(unbuffered) if unbuffered else ''}")

    if failures:
        print(f"result: FAIL, failing items {len(failures)}")
        sys.exit(1)
    print("result: pass")


if __name__ == "__main__":
    main()
