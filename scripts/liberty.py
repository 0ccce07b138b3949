import bisect
import re
from pathlib import Path


class ParseError(Exception):
    pass


TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[(){};:,]|[^\s(){};:,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or group.args[:1] == [name])]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def read(path):
    text = Path(path).read_text()
    tokens = [t for t in TOKEN.findall(text) if not t.startswith("/*") and t != "\\\n"]
    stack, root, index = [], None, 0

    def arguments(start):
        args, end = [], start + 1
        while tokens[end] != ")":
            if tokens[end] != ",":
                args.append(unquote(tokens[end]))
            end += 1
            if end >= len(tokens):
                raise ParseError(f"{path}: unclosed parenthesis")
        return args, end + 1

    try:
        while index < len(tokens):
            token = tokens[index]
            if token == "}":
                stack.pop()
                index += 1
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
                continue
            following = tokens[index + 1]
            if following == ":":
                end = tokens.index(";", index)
                stack[-1].attributes[token] = " ".join(unquote(t) for t in tokens[index + 2:end])
                index = end + 1
            elif following == "(":
                args, index = arguments(index + 1)
                if tokens[index] == "{":
                    group = Group(token, args)
                    if stack:
                        stack[-1].groups.append(group)
                    elif root is None:
                        root = group
                    else:
                        raise ParseError(f"{path}: a second library group")
                    stack.append(group)
                    index += 1
                else:
                    if not stack:
                        raise ParseError(f"{path}: {token} outside the library")
                    stack[-1].complex.setdefault(token, []).append(args)
                    if tokens[index] == ";":
                        index += 1
            else:
                raise ParseError(f"{path}: cannot read '{token} {following}'")
    except (IndexError, ValueError) as error:
        raise ParseError(f"{path}: ends early ({error})")
    if root is None or stack:
        raise ParseError(f"{path}: no complete library group")
    return root


def numbers(text):
    return [float(value) for value in text.replace("\\", " ").replace(",", " ").split()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0]) if group.args else None
        self.variables, self.indices = [], []
        for position in (1, 2):
            index = group.complex.get(f"index_{position}") or (template and template.complex.get(f"index_{position}"))
            variable = template.attributes.get(f"variable_{position}") if template else None
            if index:
                self.indices.append(numbers(index[0][0]))
                self.variables.append(variable)
        rows = [numbers(row) for row in group.complex["values"][0]]
        self.values = rows if len(self.indices) == 2 else [sum(rows, [])]
        if len(self.indices) == 1:
            self.indices.append([0.0])
            self.variables.append(None)
            self.values = [[value] for value in self.values[0]]

    def at(self, **given):
        point = [given[variable] if variable else 0.0 for variable in self.variables]
        return interpolate(self.indices, self.values, point)


def bracket(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    upper = min(max(bisect.bisect_right(axis, value), 1), len(axis) - 1)
    lower = upper - 1
    return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])


def interpolate(indices, values, point):
    # bilinear, and linear beyond the table's edges as a timer extrapolates
    i0, i1, fx = bracket(indices[0], point[0])
    j0, j1, fy = bracket(indices[1], point[1])
    low = values[i0][j0] + (values[i0][j1] - values[i0][j0]) * fy
    high = values[i1][j0] + (values[i1][j1] - values[i1][j0]) * fy
    return low + (high - low) * fx


class Library:
    def __init__(self, path):
        self.path = Path(path)
        self.root = read(path)
        self.templates = {group.args[0]: group for group in self.root.groups if group.kind.endswith("_template")}
        cells = self.root.find("cell")
        if len(cells) != 1:
            raise ParseError(f"{path}: {len(cells)} cells, one expected")
        self.cell = cells[0]
        self.pins = {}
        for pin in self.cell.find("pin"):
            self.pins[pin.args[0]] = pin
        for bus in self.cell.find("bus"):
            for pin in bus.find("pin"):
                self.pins[pin.args[0]] = pin

    def arcs(self, pin, types, late=True):
        # the early tables stand in the groups that carry an sdf_cond
        found = []
        for timing in self.pins[pin].find("timing"):
            if timing.attributes.get("timing_type") not in types:
                continue
            if late == ("sdf_cond" in timing.attributes):
                continue
            found.append(timing)
        return found

    def table(self, timing, kind):
        groups = timing.find(kind)
        return Table(groups[0], self.templates) if groups else None
