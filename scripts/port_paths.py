#!/usr/bin/env python3
import argparse
import concurrent.futures
import fnmatch
import hashlib
import json
import os
import pathlib
import re
import subprocess
import sys
import time
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "port_paths.tcl"
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
LIB_ROLES = {"slow": "slow", "typ": "typical", "fast": "fast"}
# The kit has no SRAM view at -40 C, and its fast one at -55 C is the nearest.
SRAM_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m55C"}
SIDES = {"max": "setup", "min": "hold"}
KINDS = ("data", "reset", "constant", "clock")
MATCH_NS = 0.01
SHOWN = 20


class CannotRun(Exception):
    pass


class Report:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def say(self, text=""):
        self.lines.append(text)

    def fail(self, name, figure, offenders=()):
        self.say(f"FAIL  {name}: {figure}")
        offenders = list(offenders)
        for line in offenders[:SHOWN]:
            self.say(f"      {line}")
        if len(offenders) > SHOWN:
            self.say(f"      and {len(offenders) - SHOWN} more")
        self.failed += 1

    def note(self, text):
        self.say(f"note  {text}")

    def write(self, path):
        text = "\n".join(self.lines) + "\n"
        path.write_text(text)
        print(text, end="")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise CannotRun(f"{where}: unread figure '{text}'")


def relative(path):
    path = pathlib.Path(path)
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


# sign-off's configuration of the top, its included files first

def read_config(path):
    if not path.exists():
        raise CannotRun(f"{path} is missing")
    main = tomllib.loads(path.read_text())
    found = {"mode": [], "macro": [], "port": [], "crossing": [], "allow": [], "files": main.get("files", {})}
    for name in main.get("include", []) + [None]:
        if name is None:
            data = main
        elif not (ROOT / name).exists():
            raise CannotRun(f"{ROOT / name}, included by {relative(path)}, is missing")
        else:
            data = tomllib.loads((ROOT / name).read_text())
        for key in ("mode", "macro", "crossing", "allow"):
            found[key] += data.get(key, [])
        found["port"] += data.get("timing", {}).get("port", [])
    if not found["mode"]:
        raise CannotRun(f"{relative(path)} names no [[mode]]")
    for mode in found["mode"]:
        if "name" not in mode or not mode.get("sdc"):
            raise CannotRun(f"{relative(path)}: a [[mode]] without its name or sdc")
    for macro in found["macro"]:
        if "name" not in macro or "lib" in macro and not set(LIB_ROLES.values()) <= set(macro["lib"]):
            raise CannotRun(f"{relative(path)}: [[macro]] {macro.get('name', '')} lacks its name or a corner's lib")
    return found


def names(entry):
    value = entry.get("name", entry.get("names", []))
    return [value] if isinstance(value, str) else list(value)


def matches(port, pattern):
    # brackets in a port pattern are bus indices, not a character class
    return fnmatch.fnmatchcase(port, pattern.replace("[", "[[]"))


def port_limit(config, mode, port, key):
    """The first [[timing.port]] entry of the mode that gives this key and names the port binds."""
    for entry in config["port"]:
        if key in entry and mode in entry.get("modes", [mode]) and any(matches(port, p) for p in names(entry)):
            return entry[key]
    return None


def session_libs(config, corner, flow_home, pdk_root):
    libs = [flow_home / "platforms" / "ihp-sg13g2" / "lib" / f"sg13g2_stdcell_{CORNERS[corner]}.lib"]
    for macro in config["macro"]:
        if "lib" in macro:
            libs.append(ROOT / macro["lib"][LIB_ROLES[corner]])
        else:
            libs.append(pdk_root / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lib" /
                        f"{macro['name']}_{SRAM_CORNERS[corner]}.lib")
    return libs


# a session's summary and the constraints as it read them

def read_summary(path):
    ports, paths = {}, []
    lines = path.read_text().splitlines()
    if lines[-1:] != ["done"]:
        raise CannotRun(f"{relative(path)}: the session did not finish")
    for line in lines[:-1]:
        words = line.split()
        if words[:1] == ["port"] and len(words) in (4, 5) and words[3] in KINDS:
            ports[words[1]] = {"direction": words[2], "kind": words[3], "value": words[4] if len(words) == 5 else ""}
        elif words[:1] == ["path"] and len(words) == 6 and words[2] in SIDES and words[1] in ports:
            paths.append({"port": words[1], "side": words[2], "role": words[3], "other": words[5],
                          "slack": number(words[4], relative(path))})
        else:
            raise CannotRun(f"{relative(path)}: unread line: {line}")
    return ports, paths


DELAY = re.compile(r"set_(input|output)_delay (\S+) (.*)\[get_ports \{([^{}]+)\}\]$")
CLOCK = re.compile(r"-clock \[get_clocks \{([^{}]+)\}\]")
REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^{}]+)\}\]")
FLAGS = {"-min", "-max", "-rise", "-fall", "-add_delay", "-clock_fall", "-network_latency_included",
         "-source_latency_included"}
BOUND = re.compile(r"set_max_delay (?:-ignore_clock_latency\s+)?-from \[get_ports \{([^{}]+)\}\]\s+(\S+)$")


def read_delays(path):
    """{port: {clocks, max, min, bound, references}} from a written SDC: port delays and bounds from a port."""
    text = path.read_text().replace("\\\n", " ")
    delays = {}

    def entry(port):
        return delays.setdefault(port, {"clocks": set(), "max": None, "min": None, "bound": None, "references": set()})

    for line in text.splitlines():
        line = line.strip()
        bound = BOUND.match(line)
        if bound:
            entry(bound.group(1))["bound"] = number(bound.group(2), relative(path))
            continue
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        match = DELAY.match(line)
        clock = CLOCK.search(line)
        if not match or not clock:
            raise CannotRun(f"{relative(path)}: unread line: {line}")
        reference = REFERENCE.search(match.group(3))
        flags = REFERENCE.sub("", CLOCK.sub("", match.group(3))).split()
        if not set(flags) <= FLAGS:
            raise CannotRun(f"{relative(path)}: unread line: {line}")
        value = number(match.group(2), relative(path))
        found = entry(match.group(4))
        found["clocks"].add(clock.group(1))
        if reference:
            found["references"].add((clock.group(1), reference.group(1)))
        # the loosest of rise and fall: the least -max and the largest -min
        if "-min" not in flags:
            found["max"] = value if found["max"] is None else min(found["max"], value)
        if "-max" not in flags:
            found["min"] = value if found["min"] is None else max(found["min"], value)
    return delays


# sign-off's own figures

ITEM = re.compile(r"(\S+) ns \([^)]*\), (.+) to (\S+)$")


def signoff_items(report, mode, corner):
    found = {}
    for item in report.get("checks", {}).get("slack", {}).get("items", []):
        kind, _, rest = item.get("name", "").partition("/")
        if rest != f"{mode}/{CORNERS[corner]}" or kind in ("pulse_width", "min_period"):
            continue
        match = ITEM.match(item.get("text", ""))
        if not match:
            raise CannotRun(f"report.json: unread item {item.get('name')}: {item.get('text')}")
        found[kind] = {"slack": number(match.group(1), "report.json"), "start": match.group(2), "end": match.group(3)}
    for kind in ("output_setup", "output_hold"):
        if kind not in found:
            raise CannotRun(f"report.json has no item {kind}/{mode}/{CORNERS[corner]}")
    return found


def digest(path):
    return hashlib.sha256(pathlib.Path(path).read_bytes()).hexdigest()


# groups: the ports of one name stem, direction, kind, clock and budget

BUS = re.compile(r"^(.*)\[(\d+)\]$")


def group_name(base, indices):
    if indices == [None]:
        return base
    spans = []
    for index in indices:
        if spans and index == spans[-1][1] + 1:
            spans[-1][1] = index
        else:
            spans.append([index, index])
    return base + "[" + ",".join(str(low) if low == high else f"{low}:{high}" for low, high in spans) + "]"


def make_groups(ports, delays, resets):
    groups = {}
    for port, data in ports.items():
        kind = "reset" if data["kind"] == "data" and port in resets else data["kind"]
        delay = delays.get(port, {})
        bus = BUS.match(port)
        base, index = (bus.group(1), int(bus.group(2))) if bus else (port, None)
        key = (kind, data["direction"], base, index is None, data["value"], ",".join(sorted(delay.get("clocks", []))),
               delay.get("max"), delay.get("min"), delay.get("bound"))
        groups.setdefault(key, []).append(index)

    def order(key):
        return KINDS.index(key[0]), key[1] != "input", key[2], min(index or 0 for index in groups[key])

    found = []
    for key in sorted(groups, key=order):
        kind, direction, base, _, value, clocks, high, low, bound = key
        indices = sorted(groups[key], key=lambda index: index or 0)
        found.append({"name": group_name(base, indices), "direction": direction, "kind": kind, "value": value,
                      "clocks": clocks, "max": high, "min": low, "bound": bound,
                      "ports": [base if index is None else f"{base}[{index}]" for index in indices]})
    return found


def budget(group):
    if group["max"] is None and group["min"] is None:
        return "-" if group["bound"] is None else f"max_delay {group['bound']:.2f}"
    return "/".join("-" if group[side] is None else f"{group[side]:.2f}" for side in ("max", "min"))


def worst(paths, ports, side, role=None):
    chosen = [path for path in paths if path["port"] in ports and path["side"] == side
              and (role is None or path["role"] == role)]
    return min(chosen, key=lambda path: path["slack"]) if chosen else None


def route(path, direction):
    return f"{path['port']} -> {path['other']}" if direction == "input" else f"{path['other']} -> {path['port']}"


def table(header, rows):
    rows = [row + [""] * (len(header) - len(row)) for row in rows]
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(cell).rjust(width) if re.fullmatch(r"-?[\d.]+", str(cell)) else str(cell).ljust(width)
                 for cell, width in zip(row, widths)]
        lines.append("  ".join(cells).rstrip())
    return lines


def run(command, env, log, timeout):
    try:
        with open(log, "w") as out:
            return subprocess.run(command, env=env, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return f"timed out after {timeout} s"
    except OSError as error:
        return str(error)


def prepare(args, signoff, report):
    """The sessions' inputs, every one of them checked before any session starts."""
    if not (signoff / "report.json").exists():
        raise CannotRun(f"missing: {relative(signoff / 'report.json')}")
    try:
        signoff_report = json.loads((signoff / "report.json").read_text())
    except json.JSONDecodeError as error:
        if args.config is None:
            raise CannotRun(f"{relative(signoff / 'report.json')} cannot be read: {error}")
        signoff_report = {}

    # a grade is judged on a run of its own configuration only
    if args.config is None and args.grade:
        args.config = ROOT / "signoff" / f"horst_fcm_{args.grade}.toml"
        if signoff_report.get("name") != args.config.stem:
            raise CannotRun(f"{relative(signoff / 'report.json')} is a run of "
                            f"signoff/{signoff_report.get('name')}.toml, not of {relative(args.config)}")
    if args.config is None:
        args.config = ROOT / "signoff" / f"{signoff_report.get('name')}.toml"
    if not args.config.exists():
        raise CannotRun(f"missing: {relative(args.config)}")
    config = read_config(pathlib.Path(os.path.abspath(args.config)))
    modes = {mode["name"]: [ROOT / path for path in mode["sdc"]] for mode in config["mode"]}
    for choice in args.sdc:
        mode, _, path = choice.partition("=")
        if mode not in modes or not path:
            raise CannotRun(f"--sdc {choice}: give MODE=FILE with one of the modes {', '.join(modes)}")
        modes[mode] = [pathlib.Path(os.path.abspath(path))]
    for mode in args.modes or []:
        if mode not in modes:
            raise CannotRun(f"mode {mode} is not in {relative(args.config)}")
    modes = {mode: files for mode, files in modes.items() if not args.modes or mode in args.modes}

    flow_home = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    pdk_root = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
    odb = signoff / "layout" / "final.odb"
    sessions, needed = {}, [odb]
    for mode, files in modes.items():
        needed += files
        for corner in args.corners:
            session = {"mode": mode, "corner": corner, "sdc": files, "odb": odb,
                       "libs": session_libs(config, corner, flow_home, pdk_root),
                       "spef": signoff / "parasitics" / f"{CORNERS[corner]}.spef",
                       "theirs": signoff / "timing" / mode / CORNERS[corner] / "effective.sdc"}
            needed += session["libs"] + [session["spef"], session["theirs"]]
            sessions[f"{mode}_{corner}"] = session
    missing = sorted({str(relative(path)) for path in needed if not path.exists()})
    if missing:
        raise CannotRun("missing: " + ", ".join(missing))

    inputs = signoff_report.get("inputs", {})
    layout = config.get("files", {}).get("def", "not named in its configuration")
    report.say(f"port paths of horst_fcm on the sign-off run {relative(signoff)} of {relative(args.config)}, "
               f"layout {layout}")
    for path in sorted({str(relative(path)) for path in needed}):
        if path in inputs and inputs[path] != digest(ROOT / path):
            report.note(f"{path} has changed since the sign-off run, so figures may differ from sign-off's")
    for choice in args.sdc:
        report.note(f"constraints {choice} in place of the configuration's")
    for session in sessions.values():
        session["items"] = signoff_items(signoff_report, session["mode"], session["corner"])
        session["their_delays"] = read_delays(session["theirs"])
    return config, modes, sessions


def run_sessions(sessions, args):
    jobs = {}
    for name, session in sessions.items():
        session["summary"] = args.out / f"{name}.txt"
        session["constraints"] = args.out / f"{name}.sdc"
        session["summary"].unlink(missing_ok=True)
        session["constraints"].unlink(missing_ok=True)
        env = dict(os.environ, PORT_PATHS_LIBS=" ".join(map(str, session["libs"])), PORT_PATHS_ODB=str(session["odb"]),
                   PORT_PATHS_SPEF=str(session["spef"]), PORT_PATHS_SDC=" ".join(map(str, session["sdc"])),
                   PORT_PATHS_SUMMARY=str(session["summary"]), PORT_PATHS_CONSTRAINTS=str(session["constraints"]))
        command = ["openroad", "-no_init", "-threads", "1", "-exit", str(SCRIPT)]
        jobs[name] = (command, env, args.out / f"{name}.log", args.timeout)
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
        codes = dict(zip(jobs, pool.map(lambda job: run(*job), jobs.values())))
    broken = [f"{name} {code if isinstance(code, str) else f'exit {code}'}, see {relative(jobs[name][2])}"
              for name, code in codes.items()
              if code != 0 or not sessions[name]["summary"].exists() or not sessions[name]["constraints"].exists()]
    if broken:
        raise CannotRun("sessions did not finish: " + "; ".join(broken))
    for session in sessions.values():
        session["ports"], session["paths"] = read_summary(session["summary"])
        session["delays"] = read_delays(session["constraints"])


def judge_mode(report, config, mode, mode_sessions, rows):
    resets = {name for entry in config["crossing"] if entry.get("scheme") == "reset" for name in entry.get("from", [])}
    unread = {name for entry in config["allow"] if entry.get("what") == "unread_input" for name in names(entry)}
    first = mode_sessions[0]
    for group in make_groups(first["ports"], first["delays"], resets):
        direction = "in" if group["direction"] == "input" else "out"
        if group["kind"] in ("clock", "constant"):
            what = "clock" if group["kind"] == "clock" else f"held at {group['value']} by case analysis"
            rows.append([mode, "", group["name"], direction, len(group["ports"]), "", what])
            continue

        # budgets against sign-off's limits
        key = "input_ns" if group["direction"] == "input" else "output_ns"
        constrained = group["max"] is not None and group["min"] is not None
        unconstrained, loose = [], []
        for port in group["ports"]:
            limit = port_limit(config, mode, port, key)
            if limit is None:
                if group["kind"] == "data" and not constrained and group["bound"] is None:
                    unconstrained.append(f"{port}: no port delay, and no limit names it")
            elif not constrained:
                unconstrained.append(f"{port}: no port delay, its limit is {limit[1]:g} ns")
            elif group["max"] < limit[1] - 1e-9 or group["min"] > limit[0] + 1e-9:
                loose.append(f"{port}: -max {group['max']:g} -min {group['min']:g}, where the limits want "
                             f"-max at least {limit[1]:g} and -min at most {limit[0]:g}")
        if unconstrained:
            report.fail(f"{mode} {group['name']} unconstrained",
                        f"{len(unconstrained)} ports that the constraints should time have no budget", unconstrained)
        if loose:
            report.fail(f"{mode} {group['name']} budget", f"{len(loose)} ports with a budget looser than "
                        "sign-off's limits", loose)

        for session in mode_sessions:
            corner = session["corner"]
            figures = []
            for side, check in SIDES.items():
                path = worst(session["paths"], set(group["ports"]), side)
                item = f"{mode} {corner} {group['name']} {check}"
                if path is None:
                    figures += ["none", ""]
                    if constrained:
                        report.fail(item, "no timed path from or to the group")
                    continue
                text = route(path, group["direction"])
                if path["role"] not in (check, f"output_{check}"):
                    text += f" ({path['role'].replace('_', ' ')})"
                figures += [f"{path['slack']:.4f}", text]
                if path["slack"] < 0:
                    report.fail(item, f"{path['slack']:.4f} ns, {text}")

            # single ports of a timed group that reach nothing
            if constrained:
                timed = {path["port"] for path in session["paths"]}
                alone = [port for port in group["ports"] if port not in timed]
                allowed = [port for port in alone if port in unread]
                if allowed and session is first:
                    report.note(f"{mode} {group['name']}: {', '.join(allowed)} have no timed path, "
                                "which the configuration allows for unread inputs")
                alone = [port for port in alone if port not in unread]
                if alone:
                    report.fail(f"{mode} {corner} {group['name']} untimed",
                                f"{len(alone)} ports with a budget and no timed path", alone)
            rows.append([mode, corner, group["name"], direction, len(group["ports"]), group["clocks"] or "-",
                         budget(group)] + figures)


def compare(report, session, comparison, mismatches):
    mode, corner = session["mode"], session["corner"]
    for kind, theirs in session["items"].items():
        label = f"{kind}/{mode}/{CORNERS[corner]}"
        if kind.startswith("output_"):
            outputs = {port for port, data in session["ports"].items() if data["direction"] == "output"}
            mine = worst(session["paths"], outputs, "max" if kind == "output_setup" else "min", kind)
        elif theirs["start"] in session["ports"]:
            mine = worst(session["paths"], {theirs["start"]}, "min" if kind in ("hold", "removal") else "max", kind)
        else:
            continue
        here = "none" if mine is None else f"{mine['slack']:.4f}"
        direction = session["ports"][mine["port"]]["direction"] if mine else ""
        comparison.append([label, here, route(mine, direction) if mine else "", f"{theirs['slack']:.4f}",
                           f"{theirs['start']} -> {theirs['end']}"])
        if mine is None or abs(mine["slack"] - theirs["slack"]) > MATCH_NS:
            mismatches.append(f"mismatch {label}: here {here} ns, sign-off {theirs['slack']:.4f} ns")

    # budgets that count from another register than sign-off's
    mine = {pair for delay in session["delays"].values() for pair in delay["references"]}
    theirs = {pair for delay in session["their_delays"].values() for pair in delay["references"]}
    if mine != theirs:
        report.note(f"{mode} {corner}: port budgets count from {sorted(mine)}, sign-off's from {sorted(theirs)}")


def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold slack of the top's port paths against their "
                                                 "budgets, timed on sign-off's outputs as sign-off times them.")
    parser.add_argument("--signoff", type=pathlib.Path,
                        help="sign-off's run folder of the top (default build/signoff/horst_fcm, "
                             "or build/signoff/horst_fcm_GRADE)")
    parser.add_argument("--config", type=pathlib.Path,
                        help="sign-off's configuration of the top: modes, macros' views, port limits "
                             "(default the one that the run names, signoff/NAME.toml, "
                             "or with a grade signoff/horst_fcm_GRADE.toml)")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                        help="time MODE with FILE in place of the configuration's constraints")
    parser.add_argument("--modes", nargs="+", help="default: every mode of the configuration")
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=["slow", "fast"])
    parser.add_argument("--threads", type=int, default=4, help="sessions at once, one thread each")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a session may take")
    parser.add_argument("--out", type=pathlib.Path, help="default build/port_paths, or build/port_paths_GRADE")
    parser.add_argument("--grade", help="speed grade, such as 125: check its sign-off run of the top")
    args = parser.parse_args()
    started = time.monotonic()
    suffix = f"_{args.grade}" if args.grade else ""
    args.out = pathlib.Path(os.path.abspath(args.out or ROOT / "build" / f"port_paths{suffix}"))
    args.out.mkdir(parents=True, exist_ok=True)
    signoff = pathlib.Path(os.path.abspath(args.signoff or ROOT / "build" / "signoff" / f"horst_fcm{suffix}"))
    report = Report()

    try:
        config, modes, sessions = prepare(args, signoff, report)
        run_sessions(sessions, args)
    except (CannotRun, OSError, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
        report.say(f"ERROR {error}")
        report.say("port paths: cannot run")
        report.write(args.out / "port_paths.txt")
        return 2

    # limits that name no port of the netlist
    netlist_ports = set(next(iter(sessions.values()))["ports"])
    for entry in config["port"]:
        for pattern in names(entry):
            if not any(matches(port, pattern) for port in netlist_ports):
                report.fail(f"limits {pattern}", "a [[timing.port]] name that matches no port of the netlist")

    rows, comparison, mismatches = [], [], []
    for mode in modes:
        mode_sessions = [session for session in sessions.values() if session["mode"] == mode]
        judge_mode(report, config, mode, mode_sessions, rows)
        for session in mode_sessions:
            compare(report, session, comparison, mismatches)

    report.say("")
    report.say("budget: the constraints' port delay -max/-min in ns; slack in ns, none where no path is timed")
    report.lines += table(["mode", "corner", "group", "dir", "ports", "clock", "budget", "setup", "worst setup path",
                           "hold", "worst hold path"], rows)
    report.say("")
    report.say(f"against sign-off's items in {relative(signoff / 'report.json')}, where they overlap "
               f"(a gap over {MATCH_NS} ns is a mismatch)")
    report.lines += table(["item", "here", "path here", "sign-off", "path in sign-off"],
                          comparison or [["none", "", "", "", ""]])
    report.lines += mismatches
    report.say("")
    report.say(f"sessions {len(sessions)}, {min(args.threads, len(sessions))} at once, "
               f"{time.monotonic() - started:.0f} s")
    report.say(f"port paths: {'FAIL' if report.failed else 'PASS'}, failing items {report.failed}")
    report.write(args.out / "port_paths.txt")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
