#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

import lefdef

ROOT = Path(__file__).resolve().parent.parent
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
LEF_DIR = PDK_ROOT / "ihp-sg13g2/libs.ref"

SIGNAL_TOP_LAYER = "Metal5"
UTILIZATION_PCT = 54.0
UTILIZATION_TOLERANCE = 2.0
GAP_CENTRE_TOLERANCE_UM = 5.0
TOP_DIE_UM = (0.0, 0.0, 7140.0, 1080.0)
PARTITION_Y_UM = 40.0
CHANNEL_MAX_UM = 30.0
KEEPOUT_UM = (0.0, 810.0, 892.5, 1080.0)
SHOWN_PER_ITEM = 20

LEVELS = {
    "fcm_partition": {"sram": "RM_IHPSG13_1P_512x64_c2_bm_bist", "channels": 32, "chains": 8},
    "horst_fcm": {"sram": "RM_IHPSG13_1P_512x32_c2_bm_bist", "channels": 128, "chains": 9},
}
PARTITIONS = ["u_part0", "u_part1", "u_part2", "u_part3"]
SCAN_FLOP_PINS = {"CLK", "D", "SCE", "SCD"}
SETTINGS = ["PLATFORM", "DESIGN_NAME", "MAX_ROUTING_LAYER", "MIN_ROUTING_LAYER", "DIE_AREA", "SCAN_THROUGH"]

failures = []


def judge(ok, item, figure):
    print(f"{'pass' if ok else 'FAIL'}  {item}: {figure}")
    if not ok:
        failures.append(item)


def judge_each(item, bad, passed_figure):
    if not bad:
        judge(True, item, passed_figure)
        return
    for figure in bad[:SHOWN_PER_ITEM]:
        judge(False, item, figure)
    if len(bad) > SHOWN_PER_ITEM:
        judge(False, item, f"{len(bad) - SHOWN_PER_ITEM} more, {len(bad)} in all")


def cannot_run(message):
    print(f"ERROR  {message}")
    print("result: cannot run, so the check fails")
    sys.exit(2)


# make itself reads the settings, so includes and conditionals count
def read_settings(config):
    printer = "report_settings:\n\t@:" + "".join(
        f"$(info {name}|$(origin {name})|$({name}))" for name in SETTINGS) + "\n"
    environment = {key: value for key, value in os.environ.items()
                   if key not in SETTINGS and not key.startswith("MAKE")}
    try:
        result = subprocess.run(["make", "-s", "--no-print-directory", "-f", str(config), "-f", "-",
                                 "report_settings"], input=printer, capture_output=True, text=True,
                                cwd=ROOT, env=environment, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        cannot_run(f"make could not read {config}: {error}")
    if result.returncode != 0:
        cannot_run(f"make could not read {config}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, origin, value = (line.split("|", 2) + ["", ""])[:3]
        if name in SETTINGS and origin in ("file", "override"):
            settings[name] = value.strip()
    return settings


def um(rect, dbu):
    return "({:.3f}, {:.3f})-({:.3f}, {:.3f}) um".format(*(v / dbu for v in rect))


def pin_box(design, name):
    shapes = design.pins[name]["shapes"]
    if not shapes:
        return None
    return (min(r[0] for _, r in shapes), min(r[1] for _, r in shapes),
            max(r[2] for _, r in shapes), max(r[3] for _, r in shapes))


def signal_pin_names(design):
    return [name for name, pin in design.pins.items()
            if pin["use"] not in ("POWER", "GROUND") and not pin["special"]]


def check_settings(design, settings, lef):
    judge(settings.get("PLATFORM") == "ihp-sg13g2", "setting PLATFORM", settings.get("PLATFORM", "not set"))
    judge(settings.get("DESIGN_NAME") == design.design, "setting DESIGN_NAME",
          f"{settings.get('DESIGN_NAME', 'not set')} (DEF: {design.design})")
    judge(settings.get("MAX_ROUTING_LAYER") == SIGNAL_TOP_LAYER, "setting MAX_ROUTING_LAYER",
          f"{settings.get('MAX_ROUTING_LAYER', 'not set, so the platform default applies')} (want {SIGNAL_TOP_LAYER})")
    if "MIN_ROUTING_LAYER" in settings:
        layer = settings["MIN_ROUTING_LAYER"]
        ok = layer in lef.routing_layers and lef.routing_layers.index(layer) <= lef.routing_layers.index(SIGNAL_TOP_LAYER)
        judge(ok, "setting MIN_ROUTING_LAYER", f"{layer} (want Metal1 to {SIGNAL_TOP_LAYER})")


def check_signal_layers(design, lef):
    limit = lef.layer_order.index(SIGNAL_TOP_LAYER)
    above = {name for name in lef.layer_order[limit + 1:]}
    bad = [f"net {net} on {layer} at {um(rect, design.dbu)}" for net, layer, rect in design.wires if layer in above]
    judge_each("signal wires above " + SIGNAL_TOP_LAYER, bad, f"{len(design.wires)} wire and via shapes, none above")
    bad = []
    for name in signal_pin_names(design):
        for layer, rect in design.pins[name]["shapes"]:
            if layer in above:
                bad.append(f"pin {name} on {layer}")
    judge_each("signal pins above " + SIGNAL_TOP_LAYER, bad, "none")


def check_utilization(design, lef, core):
    cells = macros = 0
    for name, component in design.components.items():
        macro = lef.macros[component["master"]]
        area = design.scale(macro["size"][0]) * design.scale(macro["size"][1])
        if macro["class"].startswith("BLOCK"):
            macros += area
        elif macro["class"] != "CORE SPACER":
            cells += area
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    percent = 100.0 * (cells + macros) / core_area
    dbu2 = design.dbu ** 2
    judge(abs(percent - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE, "utilization",
          f"{percent:.2f}% (cells {cells / dbu2:.0f} um2, macros {macros / dbu2:.0f} um2, "
          f"core {core_area / dbu2:.0f} um2; want {UTILIZATION_PCT:g} +- {UTILIZATION_TOLERANCE:g})")


def check_srams(design, level, core):
    master = LEVELS[level]["sram"]
    srams = sorted(name for name, c in design.components.items() if c["master"] == master)
    judge(len(srams) == 2, "sram count", f"{len(srams)} of {master} (want 2)")
    row_height = design.row_height
    for name in srams:
        component, box = design.components[name], design.box(name)
        judge(component["orient"] == "N", f"sram orientation {name}", f"{component['orient']} (want N, that is R0)")
        if box is None:
            judge(False, f"sram north edge {name}", "not placed")
            continue
        distance = core[3] - box[3]
        judge(distance < row_height and box[3] <= design.die[3], f"sram north edge {name}",
              f"top edge {design.um(box[3]):.3f} um, {design.um(distance):.3f} um below the core's "
              f"(want less than a row, {design.um(row_height):.2f} um)")
    even = [name for name in srams if "even" in name.lower()]
    odd = [name for name in srams if "odd" in name.lower()]
    if len(even) != 1 or len(odd) != 1 or None in (design.box(even[0]), design.box(odd[0])):
        judge(False, "sram sides", f"even {even}, odd {odd} (want one placed of each)")
        return None
    west, east = design.box(even[0]), design.box(odd[0])
    judge(west[2] <= east[0], "sram sides",
          f"even {even[0]} x {design.um(west[0]):.3f} to {design.um(west[2]):.3f} um, "
          f"odd {odd[0]} x {design.um(east[0]):.3f} to {design.um(east[2]):.3f} um (want even west of odd)")
    if west[2] > east[0]:
        return None
    centre = (core[0] + core[2]) / 2
    if level == "fcm_partition":
        offset = design.um((west[2] + east[0]) / 2 - centre)
        judge(abs(offset) <= GAP_CENTRE_TOLERANCE_UM, "sram gap centre",
              f"{offset:+.3f} um from the core's centre, gap {design.um(east[0] - west[2]):.3f} um wide "
              f"(want within {GAP_CENTRE_TOLERANCE_UM:g} um)")
    else:
        judge(west[2] <= centre <= east[0], "sram gap centre",
              f"gap x {design.um(west[2]):.3f} to {design.um(east[0]):.3f} um, core centre {design.um(centre):.3f} um "
              "(want one SRAM on either side)")
    return west[2], east[0]


def check_record_pins(design, level, partitions):
    die = design.die
    bits = 2 * LEVELS[level]["channels"]
    boxes, bad_edge, missing = {}, [], []
    for bit in range(bits):
        name = f"compare_record[{bit}]"
        box = pin_box(design, name) if name in design.pins else None
        if box is None:
            missing.append(f"{name} {'not placed' if name in design.pins else 'missing'}")
            continue
        boxes[bit] = box
        if box[1] > die[1]:
            bad_edge.append(f"{name} at {um(box, design.dbu)}")
    judge_each("compare_record pins present", missing, f"{bits} of {bits}")
    judge_each("compare_record pins on the south edge", bad_edge, f"{len(boxes)} pins")
    out_of_order = []
    for channel in range(bits // 2 - 1):
        here = [boxes[b] for b in (2 * channel, 2 * channel + 1) if b in boxes]
        after = [boxes[b] for b in (2 * channel + 2, 2 * channel + 3) if b in boxes]
        if here and after and max(b[2] for b in here) > min(b[0] for b in after):
            out_of_order.append(f"channel {channel} at x {design.um(max(b[0] for b in here)):.3f} um is not west of "
                                f"channel {channel + 1} at x {design.um(min(b[0] for b in after)):.3f} um")
    judge_each("compare_record channel order", out_of_order, "west to east")
    if partitions is None:
        return
    outside = []
    for bit, box in boxes.items():
        part = partitions[bit // 64]
        if part is None or box[0] < part[0] or box[2] > part[2]:
            outside.append(f"compare_record[{bit}] at x {design.um(box[0]):.3f} um is not under "
                           f"{PARTITIONS[bit // 64]}")
    judge_each("compare_record pins under their partition", outside, "every pin")


def check_north_pins(design, level, gap):
    die = design.die
    names = [name for name in signal_pin_names(design) if not name.startswith("compare_record[")]
    bad_edge, bad_place = [], []
    for name in names:
        box = pin_box(design, name)
        if box is None:
            bad_edge.append(f"{name} not placed")
            continue
        if box[3] < die[3]:
            bad_edge.append(f"{name} at {um(box, design.dbu)}")
        if level == "fcm_partition" and gap and (box[0] < gap[0] or box[2] > gap[1]):
            bad_place.append(f"{name} at x {design.um(box[0]):.3f} um, gap {design.um(gap[0]):.3f} to "
                             f"{design.um(gap[1]):.3f} um")
        if level == "horst_fcm" and box[0] < design.scale(KEEPOUT_UM[2]):
            bad_place.append(f"{name} at x {design.um(box[0]):.3f} um, keep-out ends at {KEEPOUT_UM[2]} um")
    judge_each("other signal pins on the north edge", bad_edge, f"{len(names)} pins")
    where = "in the SRAM gap" if level == "fcm_partition" else "east of the keep-out"
    judge_each(f"north pins {where}", bad_place, f"{len(names)} pins")


# walk back from the scan output, because every net has exactly one driver
def trace_chain(design, lef, drivers, pin_nets, chain):
    net = design.pins.get(f"scan_out[{chain}]", {}).get("net")
    flops, partitions, seen = 0, [], set()
    place = f"port scan_out[{chain}]"
    while True:
        if net is None:
            return flops, partitions, f"{place} is unconnected"
        if net in seen:
            return flops, partitions, f"net {net} closes a loop"
        seen.add(net)
        driver = drivers.get(net, [])
        if len(driver) != 1:
            return flops, partitions, f"net {net} has {len(driver)} drivers"
        instance, pin = driver[0]
        if instance == "PIN":
            if pin == f"scan_in[{chain}]":
                return flops, partitions, None
            return flops, partitions, f"it starts at port {pin}"
        master = design.components[instance]["master"]
        pins = lef.signal_pins(master)
        inputs = [name for name, direction in pins.items() if direction == "INPUT"]
        if SCAN_FLOP_PINS <= set(pins):
            flops += 1
            upstream = "SCD"
        elif master == "fcm_partition" and pin.startswith("scan_out["):
            index = int(pin[9:-1])
            partitions.append((instance, index))
            upstream = f"scan_in[{index}]"
        elif len(inputs) == 1 and len(pins) == 2:
            upstream = inputs[0]
        else:
            return flops, partitions, f"it passes {instance} ({master}) pin {pin}"
        place = f"pin {instance}/{upstream}"
        net = pin_nets.get((instance, upstream))


def scan_order(settings):
    """The order in which the top's chains pass the partitions, from the layout settings."""
    order = settings.get("SCAN_THROUGH", "").split()
    judge(sorted(order) == sorted(PARTITIONS), "setting SCAN_THROUGH",
          f"{' '.join(order) or 'not set'} (want each of {', '.join(PARTITIONS)} once)")
    return order


def check_scan(design, lef, level, before_scan, settings):
    chains = LEVELS[level]["chains"]
    order = scan_order(settings) if level == "horst_fcm" else []
    missing = [f"{kind}[{k}]" for k in range(chains) for kind in ("scan_in", "scan_out")
               if f"{kind}[{k}]" not in design.pins]
    judge_each("scan ports", missing, f"scan_in and scan_out [0:{chains - 1}]")
    drivers, pin_nets = {}, {}
    for net_name, net in design.nets.items():
        for instance, pin in net["pins"]:
            if instance == "PIN":
                if design.pins.get(pin, {}).get("direction") == "INPUT":
                    drivers.setdefault(net_name, []).append((instance, pin))
                continue
            if instance == "*":
                continue
            pin_nets[(instance, pin)] = net_name
            direction = lef.signal_pins(design.components[instance]["master"]).get(pin)
            if direction == "OUTPUT":
                drivers.setdefault(net_name, []).append((instance, pin))
    traces = [trace_chain(design, lef, drivers, pin_nets, k) for k in range(chains)]
    stitched = [k for k, (flops, partitions, _) in enumerate(traces) if flops or partitions]
    if not stitched and before_scan:
        print("note  scan chains: none stitched yet, not judged because of --before-scan")
        return
    judge(len(stitched) == chains, "scan chains stitched", f"{len(stitched)} of {chains}")
    chained = 0
    for k, (flops, partitions, problem) in enumerate(traces):
        chained += flops
        path = ", ".join(f"{name} chain {index}" for name, index in reversed(partitions))
        figure = f"{flops} scan flop{'' if flops == 1 else 's'}" + (f", through {path}" if path else "")
        if problem:
            judge(False, f"scan chain {k}", f"{figure}, broken where {problem}")
            continue
        want = [(name, k) for name in order] if level == "horst_fcm" and k < 8 else []
        if list(reversed(partitions)) != want:
            judge(False, f"scan chain {k}", f"{figure} (want {', '.join(name for name, _ in want) or 'no partition'})")
            continue
        judge(flops > 0, f"scan chain {k}", figure)
    scan_flops = plain_flops = 0
    for component in design.components.values():
        macro = lef.macros[component["master"]]
        pins = set(macro["pins"])
        if macro["class"].startswith("CORE") and {"CLK", "D"} <= pins:
            if SCAN_FLOP_PINS <= pins:
                scan_flops += 1
            else:
                plain_flops += 1
    judge(plain_flops == 0, "flops without scan", f"{plain_flops} (want 0)")
    judge(chained == scan_flops, "scan flops on a chain", f"{chained} of {scan_flops}")


def check_top(design, settings):
    dbu = design.dbu
    want = tuple(design.scale(v) for v in TOP_DIE_UM)
    judge(design.die == want, "die", f"{um(design.die, dbu)} (want {um(want, dbu)})")
    if "DIE_AREA" in settings:
        values = [float(v) for v in settings["DIE_AREA"].split()]
        judge(values == list(TOP_DIE_UM), "setting DIE_AREA", settings["DIE_AREA"])
    boxes = []
    for name in PARTITIONS:
        component = design.components.get(name)
        if component is None or component["master"] != "fcm_partition" or design.box(name) is None:
            judge(False, f"partition {name}", "missing, not placed, or not an fcm_partition")
            boxes.append(None)
            continue
        box = design.box(name)
        boxes.append(box)
        judge(component["orient"] == "N", f"partition orientation {name}", f"{component['orient']} (want N)")
        offset = design.um(box[1]) - PARTITION_Y_UM
        judge(abs(offset) <= design.um(design.row_height), f"partition row {name}",
              f"y {design.um(box[1]):.3f} um (want {PARTITION_Y_UM:g} within a row, "
              f"{design.um(design.row_height):.2f} um)")
    for west, east, west_name, east_name in zip(boxes, boxes[1:], PARTITIONS, PARTITIONS[1:]):
        if west is None or east is None:
            continue
        channel = design.um(east[0] - west[2])
        judge(0 <= channel <= CHANNEL_MAX_UM, f"channel {west_name} to {east_name}",
              f"{channel:.3f} um (want 0 to {CHANNEL_MAX_UM:g}, {west_name} west of {east_name})")
    return boxes


def check_keepout(design):
    keepout = tuple(design.scale(v) for v in KEEPOUT_UM)
    found = {"instance": [], "pin": [], "wire": [], "special": [], "fill": []}
    for name in design.components:
        box = design.box(name)
        if box and lefdef.overlaps(box, keepout):
            found["instance"].append(f"{name} ({design.components[name]['master']}) at {um(box, design.dbu)}")
    for kind, owner, layer, rect in design.shapes():
        if lefdef.overlaps(rect, keepout):
            found[kind].append(f"{owner} {layer} at {um(rect, design.dbu)}".strip())
    for kind, bad in found.items():
        judge_each(f"keep-out {kind}s", bad, "none")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF and the flow's settings to the floorplan.")
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--config", type=Path, help="the level's config.mk (default flow/LEVEL/config.mk)")
    parser.add_argument("--lef", type=Path, action="append", default=[], help="another LEF, read last")
    parser.add_argument("--partition-lef", type=Path,
                        default=ROOT / "build/fcm_partition/abstract/fcm_partition.lef")
    parser.add_argument("--before-scan", action="store_true",
                        help="a layout whose chains are not stitched yet passes the scan items")
    args = parser.parse_args()

    lefs = [LEF_DIR / "sg13g2_stdcell/lef/sg13g2_tech.lef", LEF_DIR / "sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
    lefs += [LEF_DIR / f"sg13g2_sram/lef/{level['sram']}.lef" for level in LEVELS.values()]
    match = None
    if args.def_file.is_file():
        match = re.search(r"^\s*DESIGN\s+(\S+)\s*;", args.def_file.read_text(errors="replace"), re.MULTILINE)
    if match is None:
        cannot_run(f"{args.def_file} is missing or names no design")
    level = match.group(1)
    if level not in LEVELS:
        cannot_run(f"design {level} is neither of {', '.join(LEVELS)}")
    if level == "horst_fcm":
        lefs.append(args.partition_lef)
    lefs += args.lef
    config = args.config or ROOT / "flow" / level / "config.mk"
    for path in lefs + [config]:
        if not path.is_file():
            cannot_run(f"{path} is missing")

    try:
        design = lefdef.load(args.def_file, lefs)
    except (lefdef.ParseError, OSError) as error:
        cannot_run(str(error))
    if design.die is None or not design.rows:
        cannot_run(f"{args.def_file} has no DIEAREA or no ROW, so the core is unknown")
    settings = read_settings(config)
    core = design.core()
    print(f"{level}: {args.def_file}, settings {config}")
    print(f"die {um(design.die, design.dbu)}, core {um(core, design.dbu)}")

    check_settings(design, settings, design.lef)
    check_signal_layers(design, design.lef)
    partitions = None
    if level == "fcm_partition":
        check_utilization(design, design.lef, core)
    else:
        partitions = check_top(design, settings)
        check_keepout(design)
    gap = check_srams(design, level, core)
    check_record_pins(design, level, partitions)
    check_north_pins(design, level, gap)
    check_scan(design, design.lef, level, args.before_scan, settings)

    if failures:
        print(f"result: FAIL, failing items {len(failures)}")
        sys.exit(1)
    print("result: pass")


if __name__ == "__main__":
    main()
