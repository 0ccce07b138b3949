#!/usr/bin/env python3
import argparse
import re
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

import lefdef

ROOT = Path(__file__).resolve().parent.parent
RELEASE_LEF = ROOT / "build/fcm_partition/abstract/fcm_partition.lef"
GRADE_LEF = ROOT / "build/fcm_partition_125/abstract/fcm_partition.lef"
RELEASE_DEF = ROOT / "build/horst_fcm/final/horst_fcm.def"
GRADE_DEF = ROOT / "build/horst_fcm_125/final/horst_fcm.def"

MACRO_MASTER = re.compile(r"RM_IHPSG13_\S+|fcm_partition")
SUPPLY_USES = {"POWER", "GROUND"}
EDGES = ("south", "east", "north", "west")
SHOWN = 3

# statements that are read past, since they do not place a pin (the antenna
# figures also change with every new netlist)
MACRO_IGNORED = {"FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "LEQ", "SOURCE", "FIXEDMASK"}
PIN_IGNORED = {"SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN", "PROPERTY"}
DEF_PIN_IGNORED = {"NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"}

failures = []
unable = []


def judge(item, compared, differences, note=""):
    if not differences:
        print(f"PASS  {item}: {compared} compared{note}")
        return
    shown = "; ".join(differences[:SHOWN])
    more = f"; {len(differences) - SHOWN} more" if len(differences) > SHOWN else ""
    print(f"FAIL  {item}: {len(differences)} of {compared} differ: {shown}{more}")
    failures.append(item)


def cannot_run(item, reason):
    print(f"FAIL  {item}: cannot run, {reason}")
    failures.append(item)
    unable.append(item)


def point(x, y):
    return f"({x}, {y})"


class Reader:
    def __init__(self, tokens, where):
        self.tokens = tokens
        self.index = 0
        self.where = where

    def done(self):
        return self.index >= len(self.tokens)

    def take(self):
        if self.done():
            self.fail("ends early")
        self.index += 1
        return self.tokens[self.index - 1]

    def statement(self):
        words = []
        while (token := self.take()) != ";":
            words.append(token)
        return words

    def fail(self, message):
        raise lefdef.ParseError(f"{self.where}: {message}")


# a macro is read statement by statement and an unknown keyword stops the check
class Abstract(lefdef.Lef):
    def read_macro(self, name, body, path):
        reader = Reader(body, f"{path}: macro {name}")
        macro = {"class": None, "size": None, "origin": (Decimal(0), Decimal(0)), "pins": {}}
        while not reader.done():
            keyword = reader.take()
            if keyword == "PIN":
                pin = reader.take()
                if pin in macro["pins"]:
                    reader.fail(f"pin {pin} is defined twice")
                macro["pins"][pin] = self.read_pin(reader, pin)
            elif keyword == "OBS":
                while reader.take() != "END":
                    reader.statement()
            elif keyword == "CLASS":
                macro["class"] = " ".join(reader.statement())
            elif keyword == "SIZE":
                width, by, height = reader.statement()
                if by != "BY":
                    reader.fail(f"SIZE {width} {by} {height} is not read")
                macro["size"] = (Decimal(width), Decimal(height))
            elif keyword == "ORIGIN":
                x, y = reader.statement()
                macro["origin"] = (Decimal(x), Decimal(y))
            elif keyword in MACRO_IGNORED:
                reader.statement()
            else:
                reader.fail(f"'{keyword}' is not read")
        if macro["size"] is None:
            reader.fail("has no SIZE")
        self.macros[name] = macro

    @staticmethod
    def read_pin(reader, name):
        pin = {"direction": None, "use": None, "ports": []}
        while True:
            keyword = reader.take()
            if keyword == "END":
                end = reader.take()
                if end != name:
                    reader.fail(f"pin {name} ends with END {end}")
                return pin
            if keyword == "PORT":
                pin["ports"].append(Abstract.read_port(reader, name))
            elif keyword in ("DIRECTION", "USE"):
                pin[keyword.lower()] = " ".join(reader.statement())
            elif keyword in PIN_IGNORED or keyword.startswith("ANTENNA"):
                reader.statement()
            else:
                reader.fail(f"pin {name}: '{keyword}' is not read")

    @staticmethod
    def read_port(reader, name):
        port = {"class": None, "shapes": [], "place": None}
        layer, rule = None, ()
        while (keyword := reader.take()) != "END":
            values = reader.statement()
            mask = ()
            if values[:1] == ["MASK"]:
                mask, values = tuple(values[:2]), values[2:]
            if keyword == "LAYER":
                layer, rule = values[0], tuple(values[1:])
            elif keyword == "CLASS":
                port["class"] = values[0]
            elif keyword == "WIDTH":
                continue
            elif keyword in ("RECT", "POLYGON") and layer is None:
                reader.fail(f"pin {name}: {keyword} before any LAYER")
            elif keyword == "RECT" and len(values) == 4:
                x1, y1, x2, y2 = (Decimal(v) for v in values)
                rect = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                port["shapes"].append((layer, "RECT", rect, rule + mask))
            elif keyword == "POLYGON" and len(values) >= 6 and len(values) % 2 == 0:
                port["shapes"].append((layer, "POLYGON", tuple(Decimal(v) for v in values), rule + mask))
            elif keyword == "VIA" and len(values) == 3:
                port["shapes"].append((values[2], "VIA", (Decimal(values[0]), Decimal(values[1])), mask))
            else:
                reader.fail(f"pin {name}: '{keyword} {' '.join(values)}' is not read")
        port["shapes"].sort()
        return port


# only the macros' components are kept, the others are counted
class Layout(lefdef.Def):
    def __init__(self, path):
        self.declared = {}
        self.found = {"PINS": 0, "COMPONENTS": 0}
        self.die_points = None
        super().__init__(path, lefdef.Lef(), masters=False, sections=("COMPONENTS", "PINS"))
        if self.die_points is None:
            raise lefdef.ParseError(f"{path}: has no DIEAREA")
        for section, found in self.found.items():
            if section not in self.declared:
                raise lefdef.ParseError(f"{path}: has no {section} section")
            if found != self.declared[section]:
                raise lefdef.ParseError(f"{path}: {section} {self.declared[section]} declared, {found} read")

    def read_statement(self, statement):
        keyword = statement[0]
        if self.section is None and keyword in self.found:
            self.declared[keyword] = int(statement[1])
        elif self.section is None and keyword == "DIEAREA":
            self.die_points = [(x, y) for x, y, _ in self.points(statement, 1)[0]]
        elif self.section in self.found and keyword == "-":
            self.found[self.section] += 1
        super().read_statement(statement)

    def read_component(self, statement):
        if MACRO_MASTER.fullmatch(statement[2]):
            super().read_component(statement)

    def read_pin(self, statement):
        name = statement[1]
        if name in self.pins:
            self.fail(f"pin {name} is defined twice")
        pin = {"net": None, "direction": None, "use": None, "special": False, "ports": []}
        port = None
        index = 2
        while index < len(statement):
            if statement[index] != "+":
                self.fail(f"pin {name}: unexpected '{statement[index]}'")
            key = statement[index + 1]
            index += 2
            if key in ("PORT", "LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER"):
                if key == "PORT" or port is None:
                    port = {"class": None, "shapes": [], "place": None}
                    pin["ports"].append(port)
                if key == "PORT":
                    continue
            if key in ("NET", "DIRECTION", "USE"):
                pin[key.lower()] = statement[index]
                index += 1
            elif key == "SPECIAL":
                pin["special"] = True
            elif key in ("LAYER", "POLYGON"):
                layer, rule = statement[index], []
                index += 1
                while statement[index] != "(":
                    rule += statement[index:index + 2]
                    index += 2
                points, index = self.points(statement, index)
                coordinates = tuple(value for x, y, _ in points for value in (x, y))
                if key == "LAYER":
                    (x1, y1, _), (x2, y2, _) = points
                    coordinates = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                port["shapes"].append((layer, "RECT" if key == "LAYER" else key, coordinates, tuple(rule)))
            elif key == "VIA":
                via, rule = statement[index], []
                index += 1
                while statement[index] != "(":
                    rule += statement[index:index + 2]
                    index += 2
                ((x, y, _),), index = self.points(statement, index)
                port["shapes"].append((via, "VIA", (x, y), tuple(rule)))
            elif key in ("PLACED", "FIXED", "COVER"):
                ((x, y, _),), index = self.points(statement, index)
                orient = statement[index]
                if orient not in lefdef.ORIENT:
                    self.fail(f"pin {name}: orientation '{orient}' is not read")
                port["place"] = (x, y, orient)
                index += 1
            elif key in DEF_PIN_IGNORED or key.startswith("ANTENNA"):
                while index < len(statement) and statement[index] != "+":
                    index += 1
            else:
                self.fail(f"pin {name}: '+ {key}' is not read")
        for port in pin["ports"]:
            port["shapes"].sort()
        self.pins[name] = pin


def read(item, path, reader):
    if not Path(path).is_file():
        cannot_run(item, f"{path} is missing")
        return None
    try:
        return reader(path)
    except lefdef.ParseError as error:
        cannot_run(item, str(error))
    except (OSError, IndexError, ValueError, InvalidOperation) as error:
        cannot_run(item, f"{path}: cannot read ({error!r})")
    return None


def read_abstract(path):
    abstract = Abstract()
    abstract.read(path)
    if len(abstract.macros) != 1:
        raise lefdef.ParseError(f"{path}: holds {len(abstract.macros)} macros, the check takes exactly one")
    return next(iter(abstract.macros.items()))


def shape_changes(old, new, placed):
    if len(old) != 1 or len(new) != 1:
        removed = [shape for shape in old if shape not in new]
        added = [shape for shape in new if shape not in old]
        if not removed and not added:
            return [f"{len(new)} shapes, was {len(old)}"]
        first = removed[0] if removed else added[0]
        return [f"shapes changed ({len(removed)} removed, {len(added)} added, first {first[0]} {first[1]} "
                f"{' '.join(str(v) for v in first[2])})"]
    (old_layer, old_kind, old_values, old_rule), (new_layer, new_kind, new_values, new_rule) = old[0], new[0]
    changes = []
    if old_layer != new_layer:
        changes.append(f"on {new_layer}, was {old_layer}")
    if old_kind != new_kind or old_kind != "RECT":
        if (old_kind, old_values) != (new_kind, new_values):
            changes.append(f"{new_kind} {' '.join(str(v) for v in new_values)}, "
                           f"was {old_kind} {' '.join(str(v) for v in old_values)}")
    else:
        old_size = (old_values[2] - old_values[0], old_values[3] - old_values[1])
        new_size = (new_values[2] - new_values[0], new_values[3] - new_values[1])
        if old_size != new_size:
            changes.append(f"resized from {old_size[0]} x {old_size[1]} to {new_size[0]} x {new_size[1]}")
        elif old_values != new_values:
            moved = "shape moved" if placed else "moved"
            changes.append(f"{moved} from {point(*old_values[:2])} to {point(*new_values[:2])}")
    if old_rule != new_rule:
        changes.append(f"{' '.join(new_rule) or 'no rule'}, was {' '.join(old_rule) or 'no rule'}")
    return changes


def port_key(port):
    return port["place"] or (), port["class"] or "", port["shapes"]


def pin_changes(old, new):
    changes = [f"{field} {new[field]}, was {old[field]}" for field in ("net", "direction", "use", "special")
               if field in old and old[field] != new[field]]
    if len(old["ports"]) != len(new["ports"]):
        return changes + [f"{len(new['ports'])} ports, was {len(old['ports'])}"]
    for old_port, new_port in zip(sorted(old["ports"], key=port_key), sorted(new["ports"], key=port_key)):
        if old_port["place"] != new_port["place"]:
            if new_port["place"] is None:
                changes.append(f"not placed, was at {point(*old_port['place'][:2])}")
            elif old_port["place"] is None:
                changes.append(f"placed at {point(*new_port['place'][:2])}, was not placed")
            else:
                (old_x, old_y, old_orient), (new_x, new_y, new_orient) = old_port["place"], new_port["place"]
                if (old_x, old_y) != (new_x, new_y):
                    changes.append(f"moved from {point(old_x, old_y)} to {point(new_x, new_y)}")
                if old_orient != new_orient:
                    changes.append(f"turned from {old_orient} to {new_orient}")
        if old_port["class"] != new_port["class"]:
            changes.append(f"port class {new_port['class']}, was {old_port['class']}")
        if old_port["shapes"] != new_port["shapes"]:
            changes += shape_changes(old_port["shapes"], new_port["shapes"], old_port["place"] is not None)
    return changes


def compare_pins(item, kind, reference, new, names):
    if not any(name in reference for name in names):
        cannot_run(item, f"the reference has no {kind} pin")
        return
    if not any(name in new for name in names):
        cannot_run(item, f"the new file has no {kind} pin")
        return
    differences = []
    for name in sorted(names):
        if name not in new:
            differences.append(f"pin {name}: missing")
        elif name not in reference:
            differences.append(f"pin {name}: added")
        else:
            changes = pin_changes(reference[name], new[name])
            if changes:
                differences.append(f"pin {name}: {' and '.join(changes)}")
    judge(item, f"{len(names)} {kind} pins", differences)


def split_supplies(reference, new):
    names = set(reference) | set(new)
    supplies = {name for name in names
                if any(pins[name]["use"] in SUPPLY_USES for pins in (reference, new) if name in pins)}
    return names - supplies, supplies


def compare_lef(reference_path, new_path):
    print(f"lef: {new_path} against {reference_path}")
    reference = read("lef read", reference_path, read_abstract)
    new = read("lef read", new_path, read_abstract)
    if not reference or not new:
        return
    (old_name, old), (new_name, macro) = reference, new
    fields = [("macro", old_name, new_name), ("CLASS", old["class"], macro["class"]),
              ("SIZE", "{} BY {}".format(*old["size"]), "{} BY {}".format(*macro["size"])),
              ("ORIGIN", point(*old["origin"]), point(*macro["origin"]))]
    differences = [f"{field} {current}, was {former}" for field, former, current in fields if former != current]
    judge("lef macro", f"{len(fields)} fields", differences,
          f" ({', '.join(f'{field} {former}' for field, former, _ in fields)})")

    signals, supplies = split_supplies(old["pins"], macro["pins"])
    compare_pins("lef pins", "signal", old["pins"], macro["pins"], signals)
    compare_pins("lef supply pins", "supply", old["pins"], macro["pins"], supplies)


def edge_orders(layout):
    left, bottom, right, top = layout.die
    edges = {edge: [] for edge in EDGES}
    unplaced = []
    for name, pin in layout.pins.items():
        for port in pin["ports"]:
            if port["place"] is None:
                unplaced.append(name)
                continue
            x, y, _ = port["place"]
            gaps = {"south": y - bottom, "east": right - x, "north": top - y, "west": x - left}
            edge = min(EDGES, key=gaps.get)
            edges[edge].append((x if edge in ("south", "north") else y, name))
    return {edge: [name for _, name in sorted(places)] for edge, places in edges.items()}, unplaced


def compare_order(reference, new):
    (old_orders, old_unplaced), (new_orders, new_unplaced) = edge_orders(reference), edge_orders(new)
    if old_unplaced or new_unplaced:
        names = ", ".join(sorted(set(old_unplaced + new_unplaced))[:SHOWN])
        cannot_run("def pin order", f"{len(old_unplaced)} reference and {len(new_unplaced)} new pin ports "
                                    f"have no placement ({names})")
        return
    differences = []
    for edge in EDGES:
        old, current = old_orders[edge], new_orders[edge]
        if old == current:
            continue
        first = next((i for i, (a, b) in enumerate(zip(old, current)) if a != b), None)
        if first is None:
            differences.append(f"{edge} edge: {len(current)} pins, was {len(old)}")
        else:
            differences.append(f"{edge} edge: place {first + 1} of {len(old)} holds {current[first]}, "
                               f"was {old[first]}")
    total = sum(len(order) for order in old_orders.values())
    counts = ", ".join(f"{len(old_orders[edge])} {edge}" for edge in EDGES)
    judge("def pin order", "4 edges", differences, f" ({total} pin places: {counts})")


def compare_macros(reference, new):
    if not reference.components:
        cannot_run("def macros", "the reference places no SRAM or partition")
        return
    names = set(reference.components) | set(new.components)
    differences = []
    for name in sorted(names):
        if name not in new.components:
            differences.append(f"{name}: missing")
            continue
        if name not in reference.components:
            differences.append(f"{name}: added")
            continue
        old, current = reference.components[name], new.components[name]
        changes = []
        if old["master"] != current["master"]:
            changes.append(f"master {current['master']}, was {old['master']}")
        if old["location"] != current["location"]:
            changes.append(f"moved from {point(*old['location'] or ('-', '-'))} "
                           f"to {point(*current['location'] or ('-', '-'))}")
        if old["orient"] != current["orient"]:
            changes.append(f"turned from {old['orient']} to {current['orient']}")
        if changes:
            differences.append(f"{name}: {' and '.join(changes)}")
    judge("def macros", f"{len(names)} macros", differences)


def compare_def(reference_path, new_path):
    print(f"def: {new_path} against {reference_path}")
    reference = read("def read", reference_path, Layout)
    new = read("def read", new_path, Layout)
    if not reference or not new:
        return

    differences = []
    if reference.dbu != new.dbu:
        differences.append(f"UNITS DISTANCE MICRONS {new.dbu}, was {reference.dbu}")
    if reference.die_points != new.die_points:
        differences.append(f"DIEAREA {' '.join(point(*p) for p in new.die_points)}, "
                           f"was {' '.join(point(*p) for p in reference.die_points)}")
    judge("def die area", "2 fields", differences,
          f" (UNITS DISTANCE MICRONS {reference.dbu}, DIEAREA {' '.join(point(*p) for p in reference.die_points)})")

    signals, supplies = split_supplies(reference.pins, new.pins)
    compare_pins("def pins", "signal", reference.pins, new.pins, signals)
    compare_pins("def supply pins", "supply", reference.pins, new.pins, supplies)
    compare_order(reference, new)
    compare_macros(reference, new)


def main():
    parser = argparse.ArgumentParser(description="Holds a new partition abstract and top DEF to the pins, "
                                                 "outline and macro places of a released pair.")
    parser.add_argument("--lef", nargs=2, type=Path, metavar=("REFERENCE", "NEW"))
    parser.add_argument("--def", dest="def_files", nargs=2, type=Path, metavar=("REFERENCE", "NEW"))
    args = parser.parse_args()
    if not args.lef and not args.def_files:
        args.lef, args.def_files = (RELEASE_LEF, GRADE_LEF), (RELEASE_DEF, GRADE_DEF)

    if args.lef:
        compare_lef(*args.lef)
    if args.def_files:
        compare_def(*args.def_files)

    print(f"drop-in: {'FAIL' if failures else 'PASS'}")
    sys.exit(2 if unable else 1 if failures else 0)


if __name__ == "__main__":
    main()
