import re
from pathlib import Path


class ParseError(Exception):
    pass


TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')
SECTIONS = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "FILLS", "NONDEFAULTRULES", "BLOCKAGES",
            "SCANCHAINS", "GROUPS", "REGIONS", "PROPERTYDEFINITIONS", "PINPROPERTIES", "STYLES", "SLOTS"}

# odb orientation names and their transforms of (x, y)
ORIENT = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FE": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
}


def words_of(line):
    for token in TOKEN.findall(line):
        if token.startswith("#"):
            break
        yield token


def tokens_of(path):
    text = Path(path).read_text(errors="replace")
    for number, line in enumerate(text.splitlines(), 1):
        for token in words_of(line):
            yield token, number


def statements(path, skipped=()):
    # END lines and extension blocks carry no semicolon of their own
    current, start, in_extension, end = [], 0, False, None
    lines = enumerate(Path(path).read_text(errors="replace").splitlines(), 1)
    for number, line in lines:
        words = list(words_of(line))
        if words and words[0] in skipped and not current and not in_extension and end is None:
            # a section that was not asked for is passed over without reading its lines
            for number, line in lines:
                if line.split()[:2] == ["END", words[0]]:
                    break
            else:
                raise ParseError(f"{path}: {words[0]} has no line END {words[0]}")
            continue
        for token in words:
            if end is not None:
                yield ["END", token], end
                end = None
            elif in_extension:
                in_extension = token != "ENDEXT"
            elif not current and token == "BEGINEXT":
                in_extension = True
            elif not current and token == "END":
                end = number
            else:
                if not current:
                    start = number
                if token == ";":
                    yield current, start
                    current = []
                else:
                    current.append(token)
    if end is not None:
        yield ["END", ""], end
    if current:
        yield current, start


def transform(rect, orient, dx, dy):
    x1, y1 = ORIENT[orient](rect[0], rect[1])
    x2, y2 = ORIENT[orient](rect[2], rect[3])
    return (min(x1, x2) + dx, min(y1, y2) + dy, max(x1, x2) + dx, max(y1, y2) + dy)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def generated_via(params, scale):
    cut_x, cut_y = (scale(v) for v in params["CUTSIZE"])
    space_x, space_y = (scale(v) for v in params.get("CUTSPACING", ("0", "0")))
    rows, columns = (int(v) for v in params.get("ROWCOL", ("1", "1")))
    enclosure = [scale(v) for v in params.get("ENCLOSURE", ("0",) * 4)]
    origin = [scale(v) for v in params.get("ORIGIN", ("0", "0"))]
    offset = [scale(v) for v in params.get("OFFSET", ("0",) * 4)]
    bottom, cut, top = params["LAYERS"]
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    core = (-width // 2, -height // 2, width - width // 2, height - height // 2)

    def shifted(rect, grow_x, grow_y, off_x, off_y):
        return (rect[0] - grow_x + off_x + origin[0], rect[1] - grow_y + off_y + origin[1],
                rect[2] + grow_x + off_x + origin[0], rect[3] + grow_y + off_y + origin[1])

    return [
        (bottom, shifted(core, enclosure[0], enclosure[1], offset[0], offset[1])),
        (cut, shifted(core, 0, 0, 0, 0)),
        (top, shifted(core, enclosure[2], enclosure[3], offset[2], offset[3])),
    ]


class Lef:
    def __init__(self):
        self.layers = {}
        self.layer_order = []
        self.routing_layers = []
        self.macros = {}
        self.sites = {}
        self.vias = {}

    def read(self, path):
        tokens = [token for token, _ in tokens_of(path)]
        index = 0
        while index < len(tokens):
            keyword = tokens[index].upper()
            if keyword in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"):
                name = tokens[index + 1]
                end = index + 2
                while not (tokens[end] == "END" and tokens[end + 1] == name):
                    end += 1
                    if end + 1 >= len(tokens):
                        raise ParseError(f"{path}: {keyword} {name} has no END")
                body = tokens[index + 2:end]
                if keyword == "LAYER":
                    self.read_layer(name, body)
                elif keyword == "VIA":
                    self.read_via(name, body)
                elif keyword == "SITE":
                    self.read_site(name, body)
                elif keyword == "MACRO":
                    self.read_macro(name, body, path)
                index = end + 2
            elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                end = index + 1
                while not (tokens[end] == "END" and tokens[end + 1].upper() == keyword):
                    end += 1
                index = end + 2
            elif keyword == "END":
                index += 2
            else:
                while index < len(tokens) and tokens[index] != ";":
                    index += 1
                index += 1

    @staticmethod
    def split(body):
        statement = []
        for token in body:
            if token == ";":
                if statement:
                    yield statement
                statement = []
            else:
                statement.append(token)
        if statement:
            yield statement

    def read_layer(self, name, body):
        layer = {"type": None, "width": 0.0}
        for statement in self.split(body):
            if statement[0] == "TYPE":
                layer["type"] = statement[1]
            elif statement[0] == "WIDTH" and len(statement) == 2:
                layer["width"] = float(statement[1])
        self.layers[name] = layer
        if name not in self.layer_order:
            self.layer_order.append(name)
        if layer["type"] == "ROUTING" and name not in self.routing_layers:
            self.routing_layers.append(name)

    def read_via(self, name, body):
        shapes, params, layer = [], {}, None
        for statement in self.split(body):
            keyword = statement[0].upper()
            if keyword == "LAYER":
                layer = statement[1]
            elif keyword == "RECT":
                if statement[1] == "MASK":
                    statement = statement[2:]
                values = [float(v) for v in statement[1:5]]
                shapes.append((layer, values))
            elif keyword in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"):
                params[keyword] = statement[1:]
        self.vias[name] = {"rects": shapes, "rule": params if "CUTSIZE" in params else None}

    def read_site(self, name, body):
        for statement in self.split(body):
            if statement[0] == "SIZE":
                self.sites[name] = (float(statement[1]), float(statement[3]))

    def read_macro(self, name, body, path):
        macro = {"class": "", "size": None, "origin": (0.0, 0.0), "pins": {}, "shapes": {}, "file": str(path)}
        index = 0
        while index < len(body):
            keyword = body[index]
            if keyword == "PIN":
                pin = body[index + 1]
                end = index + 2
                direction, use = "INPUT", "SIGNAL"
                shapes, layer, in_port = [], None, False
                while not (body[end] == "END" and body[end + 1] == pin):
                    token = body[end]
                    if token == "DIRECTION":
                        direction = body[end + 1]
                    elif token == "USE":
                        use = body[end + 1]
                    elif token == "PORT":
                        in_port = True
                    elif in_port and token == "END":
                        in_port = False
                    elif in_port and token == "LAYER":
                        layer = body[end + 1]
                    elif in_port and token in ("RECT", "POLYGON"):
                        start = end + 3 if body[end + 1] == "MASK" else end + 1
                        stop = body.index(";", end)
                        values = [float(v) for v in body[start:stop]]
                        xs, ys = values[0::2], values[1::2]
                        shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
                        end = stop
                    end += 1
                macro["pins"][pin] = (direction, use)
                macro["shapes"][pin] = shapes
                index = end + 2
            elif keyword == "OBS":
                while body[index] != "END":
                    index += 1
                index += 1
            elif keyword == "CLASS":
                end = body.index(";", index)
                macro["class"] = " ".join(body[index + 1:end])
                index = end + 1
            elif keyword == "SIZE":
                macro["size"] = (float(body[index + 1]), float(body[index + 3]))
                index += 4
            elif keyword == "ORIGIN":
                macro["origin"] = (float(body[index + 1]), float(body[index + 2]))
                index += 3
            else:
                index += 1
        if macro["size"] is None:
            raise ParseError(f"{path}: macro {name} has no SIZE")
        self.macros[name] = macro

    def signal_pins(self, master):
        return {pin: direction for pin, (direction, use) in self.macros[master]["pins"].items()
                if use not in ("POWER", "GROUND")}


class Def:
    def __init__(self, path, lef, masters=True, sections=None):
        self.path = str(path)
        self.lef = lef
        self.masters = masters
        self.design = None
        self.dbu = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_shapes = []
        self.wires = []
        self.fills = []
        self.blockages = []
        self.vias = {}
        self.rules = {}
        self.section = None
        # the shapes of any section may use the DEF's vias and rules, so these are always read
        self.skipped = SECTIONS - set(sections) - {"VIAS", "NONDEFAULTRULES"} if sections is not None else set()
        self.line = 0
        for statement, line in statements(path, self.skipped):
            self.line = line
            try:
                self.read_statement(statement)
            except (IndexError, ValueError, KeyError) as error:
                raise ParseError(f"{self.path}:{line}: cannot read '{' '.join(statement[:12])}' ({error!r})")

    def fail(self, message):
        raise ParseError(f"{self.path}:{self.line}: {message}")

    def um(self, value):
        return value / self.dbu

    def scale(self, microns):
        return round(float(microns) * self.dbu)

    def read_statement(self, statement):
        keyword = statement[0]
        if keyword == "END":
            self.section = None
            return
        if self.section is None:
            if keyword == "DESIGN":
                self.design = statement[1]
            elif keyword == "UNITS":
                self.dbu = int(statement[3])
            elif keyword == "DIEAREA":
                points = self.points(statement, 1)[0]
                xs, ys = [p[0] for p in points], [p[1] for p in points]
                self.die = (min(xs), min(ys), max(xs), max(ys))
            elif keyword == "ROW":
                self.read_row(statement)
            elif keyword in SECTIONS:
                self.section = keyword
            return
        if self.section in self.skipped:
            return
        reader = {
            "COMPONENTS": self.read_component,
            "PINS": self.read_pin,
            "NETS": self.read_net,
            "SPECIALNETS": self.read_special_net,
            "VIAS": self.read_via,
            "FILLS": self.read_fill,
            "BLOCKAGES": self.read_blockage,
            "NONDEFAULTRULES": self.read_rule,
        }.get(self.section)
        if reader:
            if keyword != "-":
                self.fail(f"unexpected '{keyword}' in {self.section}")
            reader(statement)

    def points(self, statement, index):
        points, last = [], (0, 0)
        while index < len(statement) and statement[index] == "(":
            end = statement.index(")", index)
            values = statement[index + 1:end]
            x = last[0] if values[0] == "*" else int(round(float(values[0])))
            y = last[1] if values[1] == "*" else int(round(float(values[1])))
            extension = int(round(float(values[2]))) if len(values) > 2 else None
            last = (x, y)
            points.append((x, y, extension))
            index = end + 1
        return points, index

    def read_row(self, statement):
        site = self.lef.sites.get(statement[2])
        if site is None and not self.masters:
            return
        if site is None:
            self.fail(f"site {statement[2]} is in no LEF")
        x, y = int(statement[3]), int(statement[4])
        count_x = count_y = 1
        step_x = step_y = 0
        if "DO" in statement:
            at = statement.index("DO")
            count_x, count_y = int(statement[at + 1]), int(statement[at + 3])
            if "STEP" in statement:
                at = statement.index("STEP")
                step_x, step_y = int(statement[at + 1]), int(statement[at + 2])
        width, height = self.scale(site[0]), self.scale(site[1])
        if statement[5] in ("E", "W", "FE", "FW"):
            width, height = height, width
        self.rows.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
        self.row_height = height

    def read_component(self, statement):
        name, master = statement[1], statement[2]
        if self.masters and master not in self.lef.macros:
            self.fail(f"master {master} of {name} is in no LEF")
        component = {"master": master, "status": "UNPLACED", "location": None, "orient": "N"}
        for index, token in enumerate(statement):
            if token == "+" and statement[index + 1] in ("PLACED", "FIXED", "COVER"):
                component["status"] = statement[index + 1]
                component["location"] = (int(statement[index + 3]), int(statement[index + 4]))
                component["orient"] = statement[index + 6]
        self.components[name] = component

    def box(self, name):
        component = self.components[name]
        if component["location"] is None:
            return None
        width, height = (self.scale(v) for v in self.lef.macros[component["master"]]["size"])
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["location"]
        return (x, y, x + width, y + height)

    # a placed instance's pin shapes, with the outline's lower left corner at the location
    def pin_shapes(self, name, pin):
        component = self.components[name]
        macro = self.lef.macros[component["master"]]
        orient = component["orient"]
        width, height = (self.scale(v) for v in macro["size"])
        outline = transform((0, 0, width, height), orient, 0, 0)
        x, y = component["location"]
        origin_x, origin_y = (self.scale(v) for v in macro["origin"])
        shapes = []
        for layer, rect in macro["shapes"].get(pin, []):
            left, bottom, right, top = (self.scale(v) for v in rect)
            rect = (left + origin_x, bottom + origin_y, right + origin_x, top + origin_y)
            shapes.append((layer, transform(rect, orient, x - outline[0], y - outline[1])))
        return shapes

    def read_pin(self, statement):
        name = statement[1]
        pin = {"net": None, "direction": None, "use": "SIGNAL", "special": False, "shapes": []}
        ports = [{"shapes": [], "place": None}]
        index = 2
        while index < len(statement):
            if statement[index] != "+":
                self.fail(f"pin {name}: unexpected '{statement[index]}'")
            key = statement[index + 1]
            index += 2
            if key == "NET":
                pin["net"] = statement[index]
            elif key == "DIRECTION":
                pin["direction"] = statement[index]
            elif key == "USE":
                pin["use"] = statement[index]
            elif key == "SPECIAL":
                pin["special"] = True
            elif key == "PORT":
                if ports[-1]["shapes"] or ports[-1]["place"]:
                    ports.append({"shapes": [], "place": None})
            elif key == "LAYER":
                layer = statement[index]
                index += 1
                while statement[index] != "(":
                    index += 2
                (first, second), index = self.points(statement, index)
                ports[-1]["shapes"].append((layer, (first[0], first[1], second[0], second[1])))
                continue
            elif key == "POLYGON":
                layer = statement[index]
                index += 1
                while statement[index] != "(":
                    index += 2
                points, index = self.points(statement, index)
                xs, ys = [p[0] for p in points], [p[1] for p in points]
                ports[-1]["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
                continue
            elif key == "VIA":
                via = statement[index]
                index += 1
                while statement[index] != "(":
                    index += 2
                points, index = self.points(statement, index)
                for layer, rect in self.via_shapes(via, "N"):
                    ports[-1]["shapes"].append((layer, (rect[0] + points[0][0], rect[1] + points[0][1],
                                                       rect[2] + points[0][0], rect[3] + points[0][1])))
                continue
            elif key in ("PLACED", "FIXED", "COVER"):
                (point,), index = self.points(statement, index)
                ports[-1]["place"] = (point[0], point[1], statement[index])
            while index < len(statement) and statement[index] != "+":
                index += 1
        for port in ports:
            if port["place"] is None:
                continue
            x, y, orient = port["place"]
            for layer, rect in port["shapes"]:
                pin["shapes"].append((layer, transform(rect, orient, x, y)))
        self.pins[name] = pin

    def read_via(self, statement):
        name = statement[1]
        shapes, params = [], {}
        index = 2
        while index < len(statement):
            key = statement[index + 1]
            index += 2
            if key == "RECT":
                layer = statement[index]
                index += 1
                if statement[index] == "+":
                    index += 3
                (first, second), index = self.points(statement, index)
                shapes.append((layer, (first[0], first[1], second[0], second[1])))
            elif key == "POLYGON":
                layer = statement[index]
                index += 1
                if statement[index] == "+":
                    index += 3
                points, index = self.points(statement, index)
                xs, ys = [p[0] for p in points], [p[1] for p in points]
                shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
            else:
                end = index
                while end < len(statement) and statement[end] != "+":
                    end += 1
                params[key] = statement[index:end]
                index = end
        if "CUTSIZE" in params:
            shapes = generated_via(params, lambda v: int(v))
        self.vias[name] = shapes

    def via_shapes(self, name, orient):
        if name in self.vias:
            shapes = self.vias[name]
        elif name in self.lef.vias:
            via = self.lef.vias[name]
            if via["rule"]:
                shapes = generated_via(via["rule"], self.scale)
            else:
                shapes = [(layer, tuple(self.scale(v) for v in values)) for layer, values in via["rects"]]
            self.vias[name] = shapes
        else:
            self.fail(f"via {name} is defined in neither the DEF nor a LEF")
        if orient == "N":
            return shapes
        return [(layer, transform(rect, orient, 0, 0)) for layer, rect in shapes]

    def via_layers(self, name):
        routing = [layer for layer, _ in self.via_shapes(name, "N") if layer in self.lef.routing_layers]
        return sorted(set(routing), key=self.lef.routing_layers.index)

    def read_rule(self, statement):
        widths = {}
        for index, token in enumerate(statement):
            if token == "LAYER" and statement[index - 1] == "+" and statement[index + 2] == "WIDTH":
                widths[statement[index + 1]] = int(statement[index + 3])
        self.rules[statement[1]] = widths

    def connections(self, statement):
        pins, index = [], 2
        while index < len(statement) and statement[index] == "(":
            end = statement.index(")", index)
            pins.append((statement[index + 1], statement[index + 2]))
            index = end + 1
        return pins, index

    def read_net(self, statement):
        name = statement[1]
        pins, index = self.connections(statement)
        net = {"pins": pins, "use": "SIGNAL", "rule": None, "length": 0}
        segments = []
        while index < len(statement):
            if statement[index] != "+":
                self.fail(f"net {name}: unexpected '{statement[index]}'")
            key = statement[index + 1]
            index += 2
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index = self.read_routing(statement, index, segments)
                continue
            if key == "USE":
                net["use"] = statement[index]
            elif key == "NONDEFAULTRULE":
                net["rule"] = statement[index]
            elif key in ("SUBNET", "VPIN"):
                self.fail(f"net {name}: + {key} is not supported")
            while index < len(statement) and statement[index] != "+":
                index += 1
        widths = self.rules.get(net["rule"], {})
        for kind, layer, data in segments:
            if kind == "path":
                net["length"] += sum(abs(x2 - x1) + abs(y2 - y1) for (x1, y1, _), (x2, y2, _) in zip(data, data[1:]))
                width = widths.get(layer) or self.scale(self.lef.layers[layer]["width"])
                for rect in path_rects(data, width, width // 2):
                    self.wires.append((name, layer, rect))
            else:
                self.wires.append((name, layer, data))
        self.nets[name] = net

    def read_routing(self, statement, index, segments):
        while True:
            layer = statement[index]
            if layer not in self.lef.layers:
                self.fail(f"unknown layer {layer}")
            index += 1
            path = []
            while index < len(statement) and statement[index] not in ("NEW", "+"):
                token = statement[index]
                if token in ("TAPER",):
                    index += 1
                elif token in ("TAPERRULE", "STYLE", "MASK"):
                    index += 2
                elif token == "(":
                    points, index = self.points(statement, index)
                    path.extend(points)
                elif token == "RECT":
                    end = statement.index(")", index)
                    x1, y1, x2, y2 = (int(v) for v in statement[index + 2:end])
                    x, y = path[-1][0], path[-1][1]
                    segments.append(("rect", layer, (x + x1, y + y1, x + x2, y + y2)))
                    index = end + 1
                elif token == "VIRTUAL":
                    segments.append(("path", layer, path))
                    path = []
                    index += 1
                else:
                    orient = "N"
                    index += 1
                    if index < len(statement) and statement[index] in ORIENT:
                        orient = statement[index]
                        index += 1
                    x, y = path[-1][0], path[-1][1]
                    for via_layer, rect in self.via_shapes(token, orient):
                        segments.append(("rect", via_layer, (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y)))
                    segments.append(("path", layer, path))
                    routing = self.via_layers(token)
                    if layer in routing and len(routing) == 2:
                        layer = routing[1] if layer == routing[0] else routing[0]
                    path = [path[-1]]
            segments.append(("path", layer, path))
            if index < len(statement) and statement[index] == "NEW":
                index += 1
                continue
            return index

    def read_special_net(self, statement):
        name = statement[1]
        pins, index = self.connections(statement)
        use = "SIGNAL"
        while index < len(statement):
            if statement[index] != "+":
                self.fail(f"special net {name}: unexpected '{statement[index]}'")
            key = statement[index + 1]
            index += 2
            if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                if key == "SHIELD":
                    index += 1
                index = self.read_special_routing(name, statement, index)
                continue
            if key in ("RECT", "POLYGON"):
                layer = statement[index]
                index += 1
                if statement[index] == "+":
                    index += 3
                points, index = self.points(statement, index)
                xs, ys = [p[0] for p in points], [p[1] for p in points]
                self.special_shapes.append((name, layer, (min(xs), min(ys), max(xs), max(ys))))
                continue
            if key == "VIA":
                via = statement[index]
                index += 1
                if statement[index] == "+":
                    index += 3
                orient = "N"
                if statement[index] in ORIENT:
                    orient = statement[index]
                    index += 1
                points, index = self.points(statement, index)
                for x, y, _ in points:
                    for layer, rect in self.via_shapes(via, orient):
                        self.special_shapes.append((name, layer, (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y)))
                continue
            if key == "USE":
                use = statement[index]
            while index < len(statement) and statement[index] != "+":
                index += 1
        self.nets.setdefault(name, {"pins": pins, "use": use, "rule": None})

    def read_special_routing(self, name, statement, index):
        while True:
            layer, width = statement[index], int(statement[index + 1])
            if layer not in self.lef.layers:
                self.fail(f"unknown layer {layer}")
            index += 2
            while statement[index] == "+" and statement[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
            path = []
            while index < len(statement) and statement[index] not in ("NEW", "+"):
                token = statement[index]
                if token == "(":
                    points, index = self.points(statement, index)
                    path.extend(points)
                elif token == "MASK":
                    index += 2
                else:
                    columns = rows = 1
                    step_x = step_y = 0
                    index += 1
                    if index < len(statement) and statement[index] == "DO":
                        columns, rows = int(statement[index + 1]), int(statement[index + 3])
                        step_x, step_y = int(statement[index + 5]), int(statement[index + 6])
                        index += 7
                    x, y = path[-1][0], path[-1][1]
                    for column in range(columns):
                        for row in range(rows):
                            left, bottom = x + column * step_x, y + row * step_y
                            for via_layer, rect in self.via_shapes(token, "N"):
                                self.special_shapes.append((name, via_layer, (rect[0] + left, rect[1] + bottom,
                                                                               rect[2] + left, rect[3] + bottom)))
            for rect in path_rects(path, width, 0):
                self.special_shapes.append((name, layer, rect))
            if index < len(statement) and statement[index] == "NEW":
                index += 1
                continue
            return index

    def read_fill(self, statement):
        index = 1
        if statement[index] == "LAYER":
            layer = statement[index + 1]
            index += 2
            while index < len(statement):
                token = statement[index]
                if token in ("RECT", "POLYGON"):
                    points, index = self.points(statement, index + 1)
                    xs, ys = [p[0] for p in points], [p[1] for p in points]
                    self.fills.append((layer, (min(xs), min(ys), max(xs), max(ys))))
                else:
                    index += 1
        elif statement[index] == "VIA":
            via = statement[index + 1]
            index += 2
            while statement[index] != "(":
                index += 1
            points, _ = self.points(statement, index)
            for x, y, _ in points:
                for layer, rect in self.via_shapes(via, "N"):
                    self.fills.append((layer, (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y)))

    # routing blockages only; placement blockages are passed over
    def read_blockage(self, statement):
        if statement[1] != "LAYER":
            return
        layer, index = statement[2], 3
        while index < len(statement):
            if statement[index] in ("RECT", "POLYGON"):
                points, index = self.points(statement, index + 1)
                xs, ys = [p[0] for p in points], [p[1] for p in points]
                self.blockages.append((layer, (min(xs), min(ys), max(xs), max(ys))))
            else:
                index += 1

    def core(self):
        if not self.rows:
            return None
        return (min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                max(r[2] for r in self.rows), max(r[3] for r in self.rows))

    def shapes(self):
        for name, pin in self.pins.items():
            for layer, rect in pin["shapes"]:
                yield "pin", name, layer, rect
        for net, layer, rect in self.wires:
            yield "wire", net, layer, rect
        for net, layer, rect in self.special_shapes:
            yield "special", net, layer, rect
        for layer, rect in self.fills:
            yield "fill", "", layer, rect


# regular wires reach half their width past each point, special wires end flush
def path_rects(path, width, extension):
    half = width // 2
    rects = []
    if len(path) < 2:
        return rects
    for (x1, y1, e1), (x2, y2, e2) in zip(path, path[1:]):
        start = extension if e1 is None else e1
        end = extension if e2 is None else e2
        if y1 == y2:
            left, right = (x1 - start, x2 + end) if x1 <= x2 else (x2 - end, x1 + start)
            rects.append((left, y1 - half, right, y1 + width - half))
        elif x1 == x2:
            low, high = (y1 - start, y2 + end) if y1 <= y2 else (y2 - end, y1 + start)
            rects.append((x1 - half, low, x1 + width - half, high))
        else:
            rects.append((min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
    return rects


def load(def_path, lef_paths, masters=True, sections=None):
    lef = Lef()
    for path in lef_paths:
        try:
            lef.read(path)
        except (IndexError, ValueError) as error:
            raise ParseError(f"{path}: cannot read ({error!r})")
    return Def(def_path, lef, masters, sections)
