#!/usr/bin/env python3
import argparse
import os
import sys
from pathlib import Path

import lefdef

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
LEFS = [PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
        PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# TM2.bR of the kit's layout rules
LAYER = "TopMetal2"
WIDE_UM = 5.0
RUN_UM = 50.0
SPACE_UM = 5.0
SHOWN = 20


# a strap drawn in pieces counts as one line
def merge_runs(rects):
    changed = True
    while changed:
        changed = False
        for axis in (0, 1):
            other = 1 - axis
            groups = {}
            for rect in rects:
                groups.setdefault((rect[other], rect[other + 2]), []).append(rect)
            merged = []
            for group in groups.values():
                group.sort(key=lambda r: r[axis])
                current = list(group[0])
                for rect in group[1:]:
                    if rect[axis] <= current[axis + 2]:
                        current[axis + 2] = max(current[axis + 2], rect[axis + 2])
                        changed = True
                    else:
                        merged.append(tuple(current))
                        current = list(rect)
                merged.append(tuple(current))
            rects = merged
    return rects


def width(rect):
    return min(rect[2] - rect[0], rect[3] - rect[1])


def main():
    parser = argparse.ArgumentParser(description="Holds the TopMetal2 wires of a DEF to TM2.bR.")
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--lef", type=Path, action="append", default=[], help="another LEF with via definitions")
    args = parser.parse_args()

    for path in [args.def_file] + LEFS + args.lef:
        if not path.is_file():
            print(f"ERROR  {path} is missing")
            print("result: cannot run, so the check fails")
            sys.exit(2)
    try:
        design = lefdef.load(args.def_file, LEFS + args.lef, masters=False)
    except (lefdef.ParseError, OSError) as error:
        print(f"ERROR  {error}")
        print("result: cannot run, so the check fails")
        sys.exit(2)

    shapes = [(rect, f"{kind} {owner}") for kind, owner, layer, rect in design.shapes()
              if layer == LAYER and kind != "fill"]
    rects = merge_runs(list({rect for rect, _ in shapes}))
    wide, run, space = (design.scale(v) for v in (WIDE_UM, RUN_UM, SPACE_UM))

    # only lines longer than the run can face another over more than the run
    long_lines = [r for r in rects if max(r[2] - r[0], r[3] - r[1]) > run]
    violations, closest = [], None
    for index, first in enumerate(long_lines):
        for second in long_lines[index + 1:]:
            if max(width(first), width(second)) <= wide:
                continue
            gap_x = max(first[0], second[0]) - min(first[2], second[2])
            gap_y = max(first[1], second[1]) - min(first[3], second[3])
            if gap_x < 0 < gap_y:
                distance, parallel = gap_y, -gap_x
            elif gap_y < 0 < gap_x:
                distance, parallel = gap_x, -gap_y
            else:
                continue
            if parallel <= run:
                continue
            if closest is None or distance < closest:
                closest = distance
            if distance < space:
                violations.append((first, second, distance, parallel))

    def describe(line):
        owner = next((name for rect, name in shapes if rect[0] >= line[0] and rect[1] >= line[1]
                      and rect[2] <= line[2] and rect[3] <= line[3]), "")
        corners = ", ".join(f"{design.um(v):.3f}" for v in line)
        return f"{owner} ({corners})"

    print(f"{args.def_file}: {len(shapes)} {LAYER} shapes, {len(long_lines)} lines over {RUN_UM:g} um")
    for first, second, distance, parallel in violations[:SHOWN]:
        print(f"FAIL  TM2.bR: {describe(first)} and {describe(second)} are {design.um(distance):.3f} um apart "
              f"over {design.um(parallel):.3f} um (want {SPACE_UM:g} um)")
    if len(violations) > SHOWN:
        print(f"FAIL  TM2.bR: {len(violations) - SHOWN} more, {len(violations)} in all")
    if violations:
        print(f"result: FAIL, pairs closer than {SPACE_UM:g} um {len(violations)}")
        sys.exit(1)
    nearest = "no wide lines face each other" if closest is None else f"nearest wide pair {design.um(closest):.3f} um apart"
    print(f"pass  TM2.bR: {nearest} (want at least {SPACE_UM:g} um where one is wider than {WIDE_UM:g} um "
          f"over more than {RUN_UM:g} um)")
    print("result: pass")


if __name__ == "__main__":
    main()
