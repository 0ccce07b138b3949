import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from lefdef import Def, Lef, ParseError  # noqa: E402

LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")
VIAS = ("Via1", "Via2", "Via3", "Via4")
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
PLATFORM = Path("/opt/orfs/flow/platforms/ihp-sg13g2")
SCALE = {"OHM": 1.0, "KOHM": 1e3, "PF": 1.0, "FF": 1e-3, "NF": 1e3}


class Failure(Exception):
    pass


class CutLef(Lef):
    def read_layer(self, name, body):
        super().read_layer(name, body)
        for statement in self.split(body):
            if statement[0] == "RESISTANCE" and len(statement) == 2:
                self.layers[name]["resistance"] = float(statement[1])


class RoutedDef(Def):
    def __init__(self, path, lef):
        self.routes = {}
        super().__init__(path, lef, masters=False)

    def read_routing(self, statement, index, segments):
        start = len(segments)
        index = super().read_routing(statement, index, segments)
        route = self.routes.setdefault(statement[1], {"length": Counter(), "cuts": Counter()})
        for kind, layer, data in segments[start:]:
            if kind == "path":
                route["length"][layer] += sum(abs(b[0] - a[0]) + abs(b[1] - a[1])
                                              for a, b in zip(data, data[1:])) / self.dbu
            elif self.lef.layers[layer]["type"] == "CUT":
                route["cuts"][layer] += 1
        return index


def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"{path}: no such SPEF")
    units, names, nets = {}, {}, {}
    section, net = None, None
    with path.open() as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields[0].startswith("//"):
                continue
            keyword = fields[0]
            if keyword in ("*C_UNIT", "*R_UNIT"):
                if len(fields) != 3 or fields[2].upper() not in SCALE:
                    raise Failure(f"{path}:{number}: cannot read unit '{line.strip()}'")
                units[keyword] = float(fields[1]) * SCALE[fields[2].upper()]
            elif keyword == "*NAME_MAP":
                section = "map"
            elif keyword in ("*PORTS", "*CONN", "*CAP"):
                section = keyword
            elif keyword == "*D_NET":
                if net is not None:
                    raise Failure(f"{path}:{number}: net {net[0]} has no *END")
                name = names.get(fields[1], fields[1])
                net = [plain(name), float(fields[2]), 0.0]
                section = None
            elif keyword == "*RES":
                section = "res"
            elif keyword == "*END":
                if net is None:
                    raise Failure(f"{path}:{number}: *END outside a net")
                nets[net[0]] = (net[1], net[2])
                net, section = None, None
            elif section == "map":
                names[keyword] = fields[1]
            elif section == "res":
                if len(fields) != 4:
                    raise Failure(f"{path}:{number}: cannot read resistor '{line.strip()}'")
                net[2] += float(fields[3])
    if net is not None:
        raise Failure(f"{path}: net {net[0]} has no *END, the file is cut short")
    missing = {"*C_UNIT", "*R_UNIT"} - set(units)
    if missing:
        raise Failure(f"{path}: no {' or '.join(sorted(missing))} line")
    if not nets:
        raise Failure(f"{path}: no *D_NET section")
    # totals in pF and ohm
    return {name: (cap * units["*C_UNIT"], res * units["*R_UNIT"]) for name, (cap, res) in nets.items()}


def read_stock(path):
    stock = {"layer": {}, "via": {}, "wire": {}}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0] not in ("set_layer_rc", "set_wire_rc"):
            continue
        options = dict(zip(words[1::2], words[2::2])) if words[0] == "set_layer_rc" else {}
        if "-layer" in options:
            stock["layer"][options["-layer"]] = (float(options["-resistance"]), float(options["-capacitance"]))
        elif "-via" in options:
            stock["via"][options["-via"]] = float(options["-resistance"])
        elif words[0] == "set_wire_rc":
            kind = words[1].lstrip("-")
            values = dict(zip(words[2::2], words[3::2]))
            stock["wire"][kind] = (float(values["-resistance"]), float(values["-capacitance"]))
    for layer in ("Metal1",) + LAYERS:
        if layer not in stock["layer"]:
            raise Failure(f"{path}: no set_layer_rc for {layer}")
    for kind in ("signal", "clock"):
        if kind not in stock["wire"]:
            raise Failure(f"{path}: no set_wire_rc -{kind}")
    return stock


def fit(columns, target, lengths):
    # variance of a net's total grows with its length, so weight rows by 1/sqrt(length)
    weight = 1.0 / np.sqrt(lengths)
    solution, _, rank, _ = np.linalg.lstsq(columns * weight[:, None], target * weight, rcond=None)
    if rank < columns.shape[1]:
        raise Failure(f"fit is singular (rank {rank} of {columns.shape[1]})")
    predicted = columns @ solution
    error = predicted / target - 1.0
    return solution, {
        "median": float(np.median(np.abs(error))),
        "rms": float(np.sqrt(np.sum(lengths * error ** 2) / np.sum(lengths))),
    }


def measure(level, run_dir, lefs):
    def_path = run_dir / level / "final" / f"{level}.def"
    if not def_path.is_file():
        raise Failure(f"{def_path}: no such DEF")
    lef = CutLef()
    for path in lefs:
        lef.read(path)
    layout = RoutedDef(def_path, lef)
    if layout.section is not None:
        raise Failure(f"{def_path}: section {layout.section} has no END, the file is cut short")
    if not layout.routes:
        raise Failure(f"{def_path}: no routed nets")
    return def_path, layout


def derive(level, run_dir, lefs, stock_path):
    def_path, layout = measure(level, run_dir, lefs)
    spef_dir = run_dir / "signoff" / level / "parasitics"
    extracted = {corner: read_spef(spef_dir / f"{name}.spef") for corner, name in CORNERS.items()}

    nets = {}
    for name, route in layout.routes.items():
        key = plain(name)
        if key in nets:
            raise Failure(f"{def_path}: two nets read as {key}")
        total = sum(route["length"][layer] for layer in LAYERS)
        if total > 0:
            nets[key] = (layout.nets[name]["use"], route)
    for corner, values in extracted.items():
        missing = sorted(set(nets) - set(values))
        if missing:
            raise Failure(f"{spef_dir / CORNERS[corner]}.spef: {len(missing)} routed nets missing, "
                          f"first {missing[0]}")
    other = Counter()
    for name, (use, route) in nets.items():
        for layer, length in route["length"].items():
            if layer not in LAYERS and length > 0:
                other[layer] += length

    names = sorted(nets)
    clock = np.array([nets[n][0] == "CLOCK" for n in names])
    length = np.array([[nets[n][1]["length"][layer] for layer in LAYERS] for n in names])
    cuts = np.array([[nets[n][1]["cuts"][via] for via in VIAS] for n in names], dtype=float)
    total = length.sum(axis=1)
    signal = ~clock

    result = {"def": def_path, "spef_dir": spef_dir, "corners": {}, "other": other,
              "signal_nets": int(signal.sum()), "clock_nets": int(clock.sum()),
              "layer_nets": [int(np.count_nonzero(length[signal, i])) for i in range(len(LAYERS))],
              "layer_length": [float(length[signal, i].sum()) for i in range(len(LAYERS))],
              "via_nets": [int(np.count_nonzero(cuts[signal, i])) for i in range(len(VIAS))],
              "via_cuts": [int(cuts[signal, i].sum()) for i in range(len(VIAS))],
              "signal_length": float(total[signal].sum()), "clock_length": float(total[clock].sum())}
    result["cut"] = {}
    for via in VIAS + ("TopVia1", "TopVia2"):
        if "resistance" not in layout.lef.layers.get(via, {}):
            raise Failure(f"no RESISTANCE for cut layer {via} in the LEFs")
        result["cut"][via] = layout.lef.layers[via]["resistance"] / 1e3
    if result["clock_nets"] == 0:
        raise Failure(f"{def_path}: no routed net is marked USE CLOCK")

    for corner in CORNERS:
        cap = np.array([extracted[corner][n][0] for n in names])
        res = np.array([extracted[corner][n][1] for n in names])
        r_fit, r_error = fit(np.hstack([length, cuts])[signal], res[signal], total[signal])
        c_fit, c_error = fit(length[signal], cap[signal], total[signal])
        if np.any(r_fit <= 0) or np.any(c_fit <= 0):
            raise Failure(f"{corner}: a fitted value is not positive ({r_fit}, {c_fit})")
        # per-length resistance leaves the vias out: at 20 ohm a cut they would triple it, and a
        # long net would then carry the short nets' vias over its whole length
        wires, with_vias = {}, {}
        for kind, rows in (("signal", signal), ("clock", clock)):
            wire_res = length[rows].sum(axis=0) @ r_fit[:len(LAYERS)]
            wires[kind] = (wire_res / total[rows].sum() / 1e3, cap[rows].sum() / total[rows].sum())
            with_vias[kind] = res[rows].sum() / total[rows].sum() / 1e3
        result["corners"][corner] = {
            # kohm/um, kohm per cut, pF/um
            "r": r_fit[:len(LAYERS)] / 1e3, "via": r_fit[len(LAYERS):] / 1e3, "c": c_fit,
            "r_error": r_error, "c_error": c_error, "wire": wires, "with_vias": with_vias,
        }
    result["stock"] = read_stock(stock_path)
    return result


def number(value):
    return f"{value:.5E}"


def write_tcl(result, path, run_name):
    stock = result["stock"]
    corners = result["corners"]
    lines = [
        f"# generated by scripts/derive_rc.py from run {run_name}: {Path(result['def']).name} and the sign-off SPEFs of its three corners",
        "# units kohm/um and pF/um, vias kohm per cut, as set_layer_rc takes them with the platform's Liberty units",
        f"# fit over {result['signal_nets']} signal nets, weighted by 1/sqrt(length)",
        "# layer   length_um  nets   r_fit        r_stock      c_slow       c_typ        c_fast       c_stock",
    ]
    for i, layer in enumerate(LAYERS):
        lines.append(f"# {layer:7} {result['layer_length'][i]:10.0f} {result['layer_nets'][i]:6d}   "
                     f"{number(corners['typ']['r'][i])}  {number(stock['layer'][layer][0])}  "
                     f"{number(corners['slow']['c'][i])}  {number(corners['typ']['c'][i])}  "
                     f"{number(corners['fast']['c'][i])}  {number(stock['layer'][layer][1])}")
    lines.append("# via     cuts       nets   r_fit        r_stock      r_lef")
    for i, via in enumerate(VIAS):
        lines.append(f"# {via:7} {result['via_cuts'][i]:10d} {result['via_nets'][i]:6d}   "
                     f"{number(corners['typ']['via'][i])}  {number(stock['via'][via])}  {number(result['cut'][via])}")
    lines.append("# TopVia1 and TopVia2 carry no signal net and take the LEF's cut value")
    for corner in CORNERS:
        r_error, c_error = corners[corner]["r_error"], corners[corner]["c_error"]
        lines.append(f"# {corner} residual per net, median and length-weighted rms: "
                     f"r {100 * r_error['median']:.1f} % and {100 * r_error['rms']:.1f} %, "
                     f"c {100 * c_error['median']:.1f} % and {100 * c_error['rms']:.1f} %")
    if result["other"]:
        lines.append("# left out of the fit, length on other layers: " + ", ".join(
            f"{layer} {length:.0f} um" for layer, length in sorted(result["other"].items())))
    lines.append(f"# wires: signal {result['signal_nets']} nets {result['signal_length']:.0f} um, "
                 f"clock {result['clock_nets']} nets marked USE CLOCK in the DEF {result['clock_length']:.0f} um")
    lines.append("# r is the fitted layers' over each kind's length per layer, c sign-off's total over routed length")
    for kind in ("signal", "clock"):
        lines.append(f"# {kind:6} " + "  ".join(
            f"{corner} {number(corners[corner]['wire'][kind][0])} {number(corners[corner]['wire'][kind][1])}"
            for corner in CORNERS) + f"  stock {number(stock['wire'][kind][0])} {number(stock['wire'][kind][1])}")
    lines.append("# sign-off r over routed length with vias: " + ", ".join(
        f"{kind} {number(corners['typ']['with_vias'][kind])}" for kind in ("signal", "clock")))
    lines += [
        "",
        "set rc_corners {}",
        "foreach corner [sta::corners] {",
        "  lappend rc_corners [$corner name]",
        "}",
        "",
        "# a session with one corner takes its values from RC_CORNER",
        "if { $rc_corners eq \"default\" } {",
        "  if { ![info exists ::env(RC_CORNER)] || $::env(RC_CORNER) ni {slow typ fast} } {",
        "    error \"layer_rc.tcl: set RC_CORNER to slow, typ or fast for a session with one corner\"",
        "  }",
        "  set rc_values [list default $::env(RC_CORNER)]",
        "} else {",
        "  set rc_values {}",
        "  foreach name $rc_corners {",
        "    if { $name ni {slow typ fast} } {",
        "      error \"layer_rc.tcl: no values for corner $name\"",
        "    }",
        "    lappend rc_values $name $name",
        "  }",
        "}",
        "",
        "foreach {corner values} $rc_values {",
        "  switch $values {",
    ]
    for corner in CORNERS:
        values = corners[corner]
        lines.append(f"    {corner} {{")
        lines.append(f"      set_layer_rc -layer Metal1 -resistance {number(stock['layer']['Metal1'][0])} "
                     f"-capacitance {stock['layer']['Metal1'][1]:g} -corner $corner")
        for i, layer in enumerate(LAYERS):
            lines.append(f"      set_layer_rc -layer {layer} -resistance {number(values['r'][i])} "
                         f"-capacitance {number(values['c'][i])} -corner $corner")
        for kind in ("signal", "clock"):
            r, c = values["wire"][kind]
            lines.append(f"      set_wire_rc -{kind} -resistance {number(r)} -capacitance {number(c)} -corner $corner")
        for i, via in enumerate(VIAS):
            lines.append(f"      set_layer_rc -via {via} -resistance {number(values['via'][i])} -corner $corner")
        for via in ("TopVia1", "TopVia2"):
            lines.append(f"      set_layer_rc -via {via} -resistance {number(result['cut'][via])} -corner $corner")
        lines.append("    }")
    lines += ["  }", "}", ""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="fit per-layer wire values to a level's sign-off extraction")
    parser.add_argument("level")
    parser.add_argument("--run-dir", type=Path, required=True)
    parser.add_argument("--run-name", required=True)
    parser.add_argument("--lef", action="append", type=Path,
                        default=[PLATFORM / "lef" / "sg13g2_tech.lef"])
    parser.add_argument("--stock", type=Path, default=PLATFORM / "setRC.tcl")
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()
    try:
        result = derive(args.level, args.run_dir, args.lef, args.stock)
    except (Failure, ParseError, OSError) as error:
        sys.exit(f"derive_rc: {error}")
    write_tcl(result, args.output, args.run_name)
    print(args.output.read_text().split("\nset rc_corners")[0])


if __name__ == "__main__":
    main()
