#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import liberty  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "shift")
LAYER_MAP = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map"
BOUNDARY = (189, 4)
SHOWN = 20

# The view's clock-to-output arcs carry no derate, because the top applies its
# own, so they are compared times the late derate, within 3% and 20 ps. The
# 20 ps cover the linear interpolation in the clock's slew, on which the tree's
# insertion delay depends far from linearly. A view timed at nominal RC is 6%
# short at the slow corner and fails. The setup arcs hold the derates in their
# own way, so they may differ from sign-off by the derate's share of the path
# inside the level (clock tree and data) and the same 20 ps.
INTERPOLATION_NS = 0.020
CLOCK_TO_OUTPUT_SHARE = 0.03


class CannotRun(Exception):
    pass


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, ok, name, figure, offenders=()):
        print(f"{'pass' if ok else 'FAIL'}  {name}: {figure}")
        offenders = list(offenders)
        for line in offenders[:SHOWN]:
            print(f"      {line}")
        if len(offenders) > SHOWN:
            print(f"      and {len(offenders) - SHOWN} more")
        self.failed += not ok

    def note(self, text):
        print(f"note  {text}")


# LEF abstract

LEF_TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')


def read_lef(path):
    # MACRO, PIN, PORT, OBS and END lines carry no semicolon, and a bare END
    # closes a PORT or an OBS
    statements, current = [], []
    for line in Path(path).read_text().splitlines():
        tokens = []
        for token in LEF_TOKEN.findall(line):
            if token.startswith("#"):
                break
            tokens.append(token)
        if tokens[:1] == ["END"] and not current:
            if len(tokens) > 2:
                raise liberty.ParseError(f"{path}: cannot read '{line.strip()}'")
            statements.append(tokens if len(tokens) == 2 else ["END", ""])
            continue
        if tokens[:1] in (["MACRO"], ["PIN"], ["PORT"], ["OBS"]) and ";" not in tokens and not current:
            statements.append(tokens)
            continue
        for token in tokens:
            if token == ";":
                statements.append(current)
                current = []
            else:
                current.append(token)
    if current:
        raise liberty.ParseError(f"{path}: statement without end: {' '.join(current[:8])}")

    macros, macro, pin, place, layer = {}, None, None, None, None
    for statement in statements:
        keyword = statement[0]
        where = f"{path}: '{' '.join(statement[:6])}'"
        if macro is None:
            if keyword == "MACRO":
                macro = {"name": statement[1], "size": None, "pins": {}, "obs": {}}
            elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE") or statement in (
                    ["END", "UNITS"], ["END", "LIBRARY"]):
                pass
            else:
                raise liberty.ParseError(f"{where} outside a macro")
            continue
        if keyword == "END":
            name = statement[1]
            if pin is not None and place == "port" and name == "":
                place = None
            elif pin is not None and name == pin:
                pin = None
            elif place == "obs" and name == "":
                place = None
            elif pin is None and place is None and name == macro["name"]:
                macros[name] = macro
                macro = None
            else:
                raise liberty.ParseError(f"{where} closes nothing open")
            continue
        if place in ("port", "obs"):
            if keyword == "LAYER":
                layer = statement[1]
            elif keyword == "RECT" and len(statement) == 5:
                target = macro["pins"][pin]["rects"] if place == "port" else macro["obs"]
                target.setdefault(layer, []).append(tuple(round(float(v) * 1000) for v in statement[1:]))
            else:
                raise liberty.ParseError(f"{where} is not read by this check")
            continue
        if pin is not None:
            if keyword == "PORT":
                place = "port"
            elif keyword in ("DIRECTION", "USE"):
                macro["pins"][pin][keyword.lower()] = statement[1]
            elif keyword.startswith("ANTENNA") or keyword == "SHAPE":
                pass
            else:
                raise liberty.ParseError(f"{where} is not read by this check")
            continue
        if keyword == "PIN":
            pin = statement[1]
            macro["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL", "rects": {}}
        elif keyword == "OBS":
            place = "obs"
        elif keyword == "SIZE":
            macro["size"] = (round(float(statement[1]) * 1000), round(float(statement[3]) * 1000))
        elif keyword in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
            pass
        else:
            raise liberty.ParseError(f"{where} is not read by this check")
    if macro is not None:
        raise liberty.ParseError(f"{path}: macro {macro['name']} has no END")
    return macros


def layer_map():
    # drawing, pin and fill datatypes and the label layer of each metal
    layers = {}
    if not os.environ.get("PDK_ROOT"):
        raise CannotRun("PDK_ROOT is not set")
    path = Path(os.environ["PDK_ROOT"]) / LAYER_MAP
    if not path.exists():
        raise CannotRun(f"{path} is missing")
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 4 or line.startswith("#"):
            continue
        name, purposes, number, datatype = fields
        if name == "NAME":
            layers.setdefault(purposes.split("/")[0], {})["label"] = (int(number), int(datatype))
        elif "VIA" in purposes.split(",") and name.startswith(("Metal", "TopMetal")):
            layers.setdefault(name, {})["drawing"] = (int(number), int(datatype))
        elif purposes == "PIN,LEFPIN":
            layers.setdefault(name, {})["pin"] = (int(number), int(datatype))
        elif purposes == "FILL":
            layers.setdefault(name, {})["fill"] = (int(number), int(datatype))
    metals = {name: kinds for name, kinds in layers.items() if {"drawing", "pin", "label"} <= kinds.keys()}
    if not metals:
        raise CannotRun(f"no metal layers read from {path}")
    return metals


def check_layout(report, lef_path, gds_path, level):
    import klayout.db as db

    macros = read_lef(lef_path)
    if level not in macros:
        raise CannotRun(f"{lef_path} has no macro {level}")
    macro = macros[level]
    layout = db.Layout()
    layout.read(str(gds_path))
    top = layout.cell(level)
    if top is None:
        raise CannotRun(f"{gds_path} has no cell {level}")
    if abs(layout.dbu - 0.001) > 1e-9:
        raise CannotRun(f"{gds_path} has a database unit of {layout.dbu} um, 0.001 expected")
    metals = layer_map()

    def index(pair):
        return layout.find_layer(*pair)

    # outline
    boundary = index(BOUNDARY)
    box = top.dbbox_per_layer(boundary) if boundary is not None else None
    outline = None if box is None or box.empty() else (round(box.width() * 1000), round(box.height() * 1000))
    signal_pins = {name: data["direction"].lower() for name, data in macro["pins"].items()
                   if data["use"] not in ("POWER", "GROUND")}
    report.item(outline is not None and outline == macro["size"] and box.left == 0 and box.bottom == 0, "lef size",
                f"LEF {fmt_size(macro['size'])}, GDS boundary {fmt_size(outline)}")

    # pins: every LEF rectangle a pin shape of the GDS, labelled with its pin's name
    gds_pins, labels = {}, {}
    for name, kinds in metals.items():
        pin_layer, label_layer = index(kinds["pin"]), index(kinds["label"])
        if pin_layer is not None:
            for shape in top.shapes(pin_layer).each():
                if shape.is_box() or (shape.is_polygon() and shape.polygon.is_box()):
                    b = shape.bbox()
                    gds_pins.setdefault(name, set()).add((b.left, b.bottom, b.right, b.top))
                elif not shape.is_text():
                    gds_pins.setdefault(name, set()).add(("shape", str(shape)))
        if label_layer is not None:
            for shape in top.shapes(label_layer).each():
                if shape.is_text():
                    labels.setdefault(name, []).append((shape.text.string, shape.text.x, shape.text.y))

    missing, unlabelled, lef_rects, count = [], [], {}, 0
    for pin, data in sorted(macro["pins"].items()):
        if not data["rects"]:
            missing.append(f"{pin} has no shape")
        labelled = False
        for layer, rects in data["rects"].items():
            if layer not in metals:
                missing.append(f"{pin} on {layer}, which has no pin layer in the map")
                continue
            for rect in rects:
                count += 1
                lef_rects.setdefault(layer, set()).add(rect)
                if rect not in gds_pins.get(layer, set()):
                    missing.append(f"{pin} {layer} {fmt_rect(rect)} has no pin shape in the GDS")
            for text, x, y in labels.get(layer, []):
                if text == pin and any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in rects):
                    labelled = True
        if not labelled and data["rects"]:
            unlabelled.append(f"{pin} has no label on its shapes")
    report.item(not missing and not unlabelled, "lef pins",
                f"{len(macro['pins'])} pins, {count} rectangles, {len(missing)} without their GDS shape, "
                f"{len(unlabelled)} without their label", missing + unlabelled)

    extra = [f"{layer} {fmt_rect(rect) if rect[0] != 'shape' else rect[1]}"
             for layer, rects in sorted(gds_pins.items()) for rect in sorted(rects, key=str)
             if rect not in lef_rects.get(layer, set())]
    strangers = [f"{text} on {layer} at ({x / 1000:.3f}, {y / 1000:.3f})" for layer, items in sorted(labels.items())
                 for text, x, y in items if text not in macro["pins"]]
    report.item(not extra and not strangers, "gds pins",
                f"{sum(len(r) for r in gds_pins.values())} pin shapes, {len(extra)} not in the LEF, "
                f"{len(strangers)} labels of no LEF pin", extra + strangers)

    # obstructions: every shape of a metal, in the whole hierarchy, lies under
    # the layer's obstruction or its own pins
    for name, kinds in metals.items():
        layers = [index(kinds[purpose]) for purpose in ("drawing", "pin", "fill") if purpose in kinds]
        layers = [layer for layer in layers if layer is not None]
        extent = db.Box()
        for layer in layers:
            extent += top.bbox(layer)
        if extent.empty() and name not in macro["obs"]:
            continue
        cover = db.Region()
        for rect in macro["obs"].get(name, []) + list(lef_rects.get(name, [])):
            cover.insert(db.Box(*rect))
        # a cover over the layer's whole extent needs no flat look at its shapes
        outside = db.Region(extent) - cover
        if not outside.is_empty():
            region = db.Region()
            for layer in layers:
                region.insert(db.Region(top.begin_shapes_rec(layer)))
            outside = region - cover
        area = outside.area() / 1e6
        where = [f"{fmt_rect((b.left, b.bottom, b.right, b.top))}" for b in (p.bbox() for p in outside.each())]
        report.item(outside.is_empty(), f"obstruction {name}",
                    f"{len(macro['obs'].get(name, []))} rectangles, {area:.3f} um2 of the GDS's shapes outside them",
                    where)
    return signal_pins


def fmt_size(size):
    return "none" if size is None else f"{size[0] / 1000:g} x {size[1] / 1000:g} um"


def fmt_rect(rect):
    return "(" + ", ".join(f"{v / 1000:g}" for v in rect) + ")"


# sign-off's timing, and the Liberty views against it

def signoff_session(script):
    if not script.exists():
        raise CannotRun(f"{script} is missing; it is written by sign-off's timing check")
    text = script.read_text()
    values = {}
    for key in ("odb", "spef", "libs", "sdc", "vars"):
        match = re.search(rf"^set ::so::{key} (.*)$", text, re.M)
        if not match:
            raise CannotRun(f"{script}: no ::so::{key}")
        value = match.group(1)
        if value.startswith("[list"):
            value = value[len("[list"):-1]
        values[key] = shlex.split(value)
    return values


def signoff_facts(path):
    if not path.exists():
        raise CannotRun(f"{path} is missing; it is written by sign-off's timing check")
    worst, loads, derate = None, {}, 1.0
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[:2] == ["worst", "max"]:
            worst = float(fields[2])
        elif fields[:3] == ["sdc", "set_load", "-pin_load"]:
            loads[fields[4].removeprefix("ports:")] = float(fields[3]) / 1000
        elif fields[:3] == ["sdc", "set_timing_derate", "-late"]:
            derate = float(fields[3])
    if worst is None:
        raise CannotRun(f"{path}: no worst setup slack")
    return worst, loads, derate


def run_session(values, report_path, threads):
    env = dict(os.environ, VIEWS_LIBS=" ".join(values["libs"]), VIEWS_ODB=values["odb"][0],
               VIEWS_SPEF=values["spef"][0], VIEWS_SDC=" ".join(values["sdc"]), VIEWS_REPORT=str(report_path))
    env.update(zip(values["vars"][::2], values["vars"][1::2]))
    log = report_path.with_suffix(".log")
    command = ["openroad", "-no_init", "-threads", str(threads), "-exit", str(ROOT / "scripts" / "check_views.tcl")]
    with open(log, "w") as out:
        code = subprocess.run(command, env=env, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT).returncode
    if code or not report_path.exists():
        raise CannotRun(f"the timing session failed (exit {code}); see {log}")


def columns(header):
    ends = []
    for word in ("Slew", "Delay", "Time"):
        at = header.find(word)
        if at < 0:
            raise liberty.ParseError(f"no {word} column in '{header.strip()}'")
        ends.append(at + len(word))
    return ends


def path_lines(block, path):
    header = next((line for line in block if line.strip().startswith("Slew")), None)
    if header is None:
        raise liberty.ParseError(f"{path}: a path without its column header")
    slew_end, delay_end, time_end = columns(header)
    rows = []
    for line in block[block.index(header) + 2:]:
        if not line.strip() or line.startswith("---"):
            continue
        cells = [line[:slew_end].strip(), line[slew_end:delay_end].strip(), line[delay_end:time_end].strip()]
        rest = line[time_end:].strip()
        edge = rest[0] if rest[:2] in ("^ ", "v ") else ""
        description = rest[2:] if edge else rest
        try:
            slew, delay, time = (float(cell) if cell else None for cell in cells)
        except ValueError:
            raise liberty.ParseError(f"{path}: cannot read '{line.strip()}'")
        rows.append({"slew": slew, "delay": delay, "time": time, "edge": edge, "what": description})
    return rows


def parse_paths(path):
    """{port: (direction, [path figures])} from the session's report."""
    ports, current, blocks = {}, None, []

    def close():
        if current is None:
            return
        direction, paths = ports[current]
        for block in blocks:
            paths.append(read_path(block, current, direction, path))

    lines = Path(path).read_text().splitlines()
    worst = None
    block = None
    for line in lines:
        if line.startswith("worst "):
            worst = float(line.split()[1])
        elif line.startswith("port "):
            if block:
                blocks.append(block)
            close()
            _, name, direction = line.split()
            current, blocks, block = name, [], None
            ports[name] = (direction, [])
        elif line.startswith("Startpoint:"):
            if block:
                blocks.append(block)
            block = [line]
        elif block is not None:
            block.append(line)
    if block:
        blocks.append(block)
    close()
    if worst is None:
        raise liberty.ParseError(f"{path}: no worst slack")
    return worst, ports


def read_path(block, port, direction, path):
    endpoint = " ".join(line.strip() for line in block[1:3])
    rows = path_lines(block, path)
    arrival_at = next((i for i, row in enumerate(rows) if row["what"] == "data arrival time"), None)
    required_at = next((i for i, row in enumerate(rows) if row["what"] == "data required time"), None)
    slack_row = next((row for row in rows if row["what"].startswith("slack")), None)
    if arrival_at is None or required_at is None or slack_row is None:
        raise liberty.ParseError(f"{path}: path from or to {port} is incomplete")
    launch, capture = rows[:arrival_at], rows[arrival_at + 1:required_at]
    found = {"endpoint": endpoint, "slack": slack_row["time"]}

    def clock(section):
        edge = next((row for row in section if re.fullmatch(r"clock \S+ \((rise|fall) edge\)", row["what"])), None)
        pin = next((row for row in section if row["what"].endswith(" (in)")), None)
        if edge is None or pin is None:
            return None
        return {"edge": "rising" if "rise edge" in edge["what"] else "falling",
                "port": pin["what"][:-len(" (in)")], "time": pin["time"], "slew": pin["slew"]}

    if direction == "input":
        if "(output port" in endpoint:
            return None
        target = next((row for row in launch if row["what"] == f"{port} (in)"), None)
        capture_clock = clock(capture)
        if target is None or capture_clock is None or any("max_delay" in row["what"] for row in capture):
            return None
        uncertainty = sum(row["delay"] for row in capture if row["what"] == "clock uncertainty")
        pessimism = sum(row["delay"] for row in capture if row["what"] == "clock reconvergence pessimism")
        register_clock = [row for row in capture if row["edge"]][-1]
        inside = rows[arrival_at]["time"] - target["time"] + register_clock["time"] - capture_clock["time"]
        found.update(clock=capture_clock, edge=target["edge"], slew=target["slew"], inside=inside,
                     value=capture_clock["time"] + uncertainty + pessimism - target["time"] - found["slack"])
    else:
        target = next((row for row in launch if row["what"] == f"{port} (out)"), None)
        launch_clock = clock(launch)
        if target is None or launch_clock is None:
            return None
        found.update(clock=launch_clock, edge=target["edge"], slew=target["slew"],
                     value=target["time"] - launch_clock["time"], inside=target["time"] - launch_clock["time"])
    return found


def view_value(view, port, direction, figure, load):
    clock = figure["clock"]
    if port not in view.pins:
        return None
    if direction == "input":
        types = {f"setup_{clock['edge']}", f"recovery_{clock['edge']}"}
        kind = "rise_constraint" if figure["edge"] == "^" else "fall_constraint"
        given = {"related_pin_transition": clock["slew"], "constrained_pin_transition": figure["slew"]}
    else:
        # the view's load index holds the pin's own wire, its capacitance
        types = {f"{clock['edge']}_edge"}
        kind = "cell_rise" if figure["edge"] == "^" else "cell_fall"
        own = float(view.pins[port].attributes.get("capacitance", 0.0))
        given = {"input_net_transition": clock["slew"], "total_output_net_capacitance": load + own}
    values = []
    for timing in view.arcs(port, types):
        if timing.attributes.get("related_pin") != clock["port"]:
            continue
        table = view.table(timing, kind)
        if table is not None:
            values.append(table.at(**given))
    return max(values) if values else None


def check_timing(report, level, views, signoff, reports, run, threads, corners, modes, lef_pins):
    for short in corners:
        corner = CORNERS[short]
        path = views / f"{level}_{short}.lib"
        if not path.exists():
            raise CannotRun(f"{path} is missing")
        view = liberty.Library(path)
        if lef_pins is not None:
            directions = {name: pin.attributes.get("direction", "") for name, pin in view.pins.items()}
            differ = [f"{name}: LEF {lef_pins.get(name, 'none')}, Liberty {directions.get(name, 'none')}"
                      for name in sorted(set(lef_pins) | set(directions))
                      if lef_pins.get(name) != directions.get(name)]
            report.item(not differ, f"liberty {short} pins", f"{len(directions)} pins, {len(differ)} unlike the LEF's",
                        differ)
        merged = {}
        derate = 1.0
        for mode in modes:
            folder = signoff / "timing" / mode / corner
            signoff_worst, loads, derate = signoff_facts(folder / "sta.tsv")
            report_path = reports / f"{mode}_{corner}.txt"
            if run:
                report_path.unlink(missing_ok=True)
                run_session(signoff_session(folder / "sta.tcl"), report_path, threads)
            elif not report_path.exists():
                raise CannotRun(f"{report_path} is missing")
            worst, ports = parse_paths(report_path)
            report.item(abs(worst - signoff_worst) <= 0.0005, f"session {short} {mode}",
                        f"worst setup slack {worst:.3f} ns, sign-off {signoff_worst:.3f} ns")
            for port, (direction, paths) in ports.items():
                for figure in paths:
                    if figure is None:
                        continue
                    key = (port, direction)
                    figure["load"] = loads.get(port, 0.0)
                    figure["mode"] = mode
                    if key not in merged or figure["value"] > merged[key]["value"]:
                        merged[key] = figure

        for direction, name in (("output", "clock-to-output"), ("input", "setup")):
            wrong, count, largest, nearest = [], 0, (0.0, ""), 0.0
            unmatched = []
            for (port, side), figure in sorted(merged.items()):
                if side != direction:
                    continue
                value = view_value(view, port, direction, figure, figure["load"])
                if value is None:
                    unmatched.append(f"{port}: no {name} arc from {figure['clock']['port']} in the view")
                    continue
                count += 1
                if direction == "output":
                    value *= derate
                gap = value - figure["value"]
                share = CLOCK_TO_OUTPUT_SHARE if direction == "output" else derate - 1
                allowed = INTERPOLATION_NS + share * figure["inside"]
                if abs(gap) > abs(largest[0]):
                    largest = (gap, port)
                nearest = max(nearest, abs(gap) / allowed)
                if abs(gap) > allowed:
                    wrong.append(f"{port}: view {value:.3f} ns, sign-off {figure['value']:.3f} ns ({figure['mode']}), "
                                 f"{allowed:.3f} ns allowed")
            report.item(count > 0 and not wrong and not unmatched, f"liberty {short} {name}",
                        f"{count} ports, largest gap {largest[0]:+.3f} ns at {largest[1] or 'none'}, "
                        f"at most {nearest:.0%} of the allowance, {len(wrong)} beyond it", wrong + unmatched)

        # ports held by case analysis, or reached only under a bounded delay, are named, not compared
        timed = {port for port, _ in merged}
        untimed = sorted(port for port, pin in view.pins.items()
                         if port not in timed and pin.attributes.get("direction") in ("input", "output")
                         and pin.attributes.get("clock") != "true")
        if untimed:
            report.note(f"{short}: {len(untimed)} ports have no path that sign-off's modes time to a clock edge: "
                        + ", ".join(untimed[:SHOWN]) + (" and more" if len(untimed) > SHOWN else ""))


def main():
    parser = argparse.ArgumentParser(description="hand-off views against the layout and sign-off timing")
    parser.add_argument("level", help="design name, fcm_partition or horst_fcm, also for a grade")
    parser.add_argument("--views", type=Path, help="default build/LEVEL/views, or build/LEVEL_GRADE/views")
    parser.add_argument("--signoff", type=Path,
                        help="sign-off's output folder, default build/signoff/LEVEL, or build/signoff/LEVEL_GRADE")
    parser.add_argument("--lef", type=Path)
    parser.add_argument("--gds", type=Path)
    parser.add_argument("--reports", type=Path, help="timing reports of an earlier run, read instead of running")
    parser.add_argument("--layout-only", action="store_true")
    parser.add_argument("--timing-only", action="store_true")
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--grade", help="speed grade, such as 125: check the grade's views against its sign-off run")
    args = parser.parse_args()

    # a grade's folders carry its name, the views' cells do not
    suffix = f"_{args.grade}" if args.grade else ""
    views = args.views or ROOT / "build" / (args.level + suffix) / "views"
    signoff = args.signoff or ROOT / "build" / "signoff" / (args.level + suffix)
    report = Report()
    lef_pins = None
    try:
        if not args.timing_only:
            lef = args.lef or views / f"{args.level}.lef"
            gds = args.gds or views / f"{args.level}.gds"
            for path in (lef, gds):
                if not path.exists():
                    raise CannotRun(f"{path} is missing")
            lef_pins = check_layout(report, lef, gds, args.level)
        if not args.layout_only:
            reports = args.reports or ROOT / "build" / f"checks{suffix}" / "views" / args.level
            reports.mkdir(parents=True, exist_ok=True)
            check_timing(report, args.level, views, signoff, reports, args.reports is None, args.threads,
                         args.corners, args.modes, lef_pins)
    except (CannotRun, liberty.ParseError, OSError) as error:
        print(f"ERROR {error}")
        print("views check: cannot run")
        sys.exit(2)
    print(f"views check: {'FAIL' if report.failed else 'pass'}, {report.failed} items failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
