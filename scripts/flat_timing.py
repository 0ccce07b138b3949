#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "flat_timing.tcl"
LEVELS = ("horst_fcm", "fcm_partition")
STAGES = ("6_final", "5_route", "4_cts", "3_place")
CORNERS = ("slow_1p08V_125C", "fast_1p32V_m40C")
MODES = ("func", "shift")


def latest_stage(level, grade):
    """The ECO variant's final layout where there is one, or else the latest stage of the flow."""
    results = ROOT / "build" / (level + grade) / "results" / "ihp-sg13g2" / level
    eco = results / "eco" / "6_final.def"
    if eco.exists():
        return eco, "6_final"
    for stage in STAGES:
        path = results / "base" / f"{stage}.def"
        if path.exists():
            return path, stage
    raise FileNotFoundError(f"no placed DEF of {level} in {results / 'base'}")


def run(command, env, log):
    with open(log, "w") as out:
        return subprocess.run(command, env=env, stdout=out, stderr=subprocess.STDOUT).returncode


def show(path):
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


def flow_inputs(args, env):
    """The flow's final netlist and parasitics of each level, or else a netlist and parasitics
    estimated from the latest placed DEF."""
    folder = args.out / "placed"
    folder.mkdir(parents=True, exist_ok=True)
    chosen = {"horst_fcm": args.top_def, "fcm_partition": args.partition_def}
    inputs, jobs, built = {}, {}, []
    for level in LEVELS:
        if chosen[level]:
            path = pathlib.Path(os.path.abspath(chosen[level]))
            stage = path.stem
        else:
            path, stage = latest_stage(level, args.suffix)
        built.append(stage.startswith(("4_", "5_", "6_")))
        final = (path.with_suffix(".v"), path.with_suffix(".spef"))
        if stage == "6_final" and not chosen[level] and all(item.exists() for item in final):
            inputs[level] = final
            print(f"{level}: {show(final[0])} and {show(final[1])}")
            continue
        netlist, spef = folder / f"{level}.v", folder / f"{level}.spef"
        netlist.unlink(missing_ok=True)
        spef.unlink(missing_ok=True)
        inputs[level] = (netlist, spef)
        level_env = dict(env, FLAT_DEF=str(path), FLAT_NETLIST=str(netlist), FLAT_SPEF=str(spef))
        if level == "horst_fcm":
            if not args.partition_lef.exists():
                raise FileNotFoundError(f"{args.partition_lef} is missing; it is the partition's abstract")
            level_env["FLAT_PARTITION_LEF"] = str(args.partition_lef)
        print(f"{level}: {show(path)}, parasitics estimated from the placement")
        command = ["openroad", "-no_init", "-threads", "1", "-exit", str(SCRIPT)]
        jobs[level] = (command, level_env, folder / f"{level}.log")
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        codes = dict(zip(jobs, pool.map(lambda job: run(*job), jobs.values())))
    for level, code in codes.items():
        if code or not all(path.exists() for path in inputs[level]):
            raise RuntimeError(f"netlist and parasitics of {level} not written; see {folder / (level + '.log')}")
    return inputs, all(built)


def signoff_inputs(folder, corner, grade):
    inputs = {}
    for level in LEVELS:
        netlist = folder / (level + grade) / "layout" / "final.v"
        spef = folder / (level + grade) / "parasitics" / f"{corner}.spef"
        for path in (netlist, spef):
            if not path.exists():
                raise FileNotFoundError(f"{path} is missing; it is written by a whole sign-off run of {level + grade}")
        inputs[level] = (netlist, spef)
    return inputs


def read_summary(path):
    found = {"checks": [], "boundaries": [], "skew": None, "groups": [], "srams": [], "pairs": [], "sram_paths": [], "clocks": "", "period": ""}
    for line in path.read_text().splitlines():
        words = line.split()
        if words[0] == "session":
            found["clocks"], found["period"] = words[4], words[6]
        elif words[0] in ("setup", "hold"):
            found["checks"].append(words)
        elif words[0] == "boundary":
            found["boundaries"].append(words[1:])
        elif words[0] == "skew":
            found["skew"] = words
        elif words[0] == "group":
            found["groups"].append(words[1:])
        elif words[0] == "sram":
            found["srams"].append(words[1:])
        elif words[0] == "pair":
            found["pairs"].append(words[1:])
        elif words[0] == "sram_path":
            found["sram_paths"].append(words[1:])
        elif words != ["done"]:
            raise ValueError(f"{path}: unread line: {line}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Flat timing and clock skew of horst_fcm with its four partitions.")
    parser.add_argument("--flow", action="store_true",
                        help="time each level's latest stage in the layout flow instead of the sign-off outputs")
    parser.add_argument("--signoff", type=pathlib.Path, default=ROOT / "build" / "signoff",
                        help="folder of the levels' sign-off runs, LEVEL or LEVEL_GRADE (default build/signoff)")
    parser.add_argument("--top-def", help="with --flow, this DEF of the top instead of its latest stage")
    parser.add_argument("--partition-def", help="with --flow, this DEF of the partition instead of its latest stage")
    parser.add_argument("--partition-lef", type=pathlib.Path,
                        help="default the partition's abstract, build/fcm_partition/abstract/fcm_partition.lef")
    parser.add_argument("--clocks", choices=("auto", "ideal", "propagated"), default="auto",
                        help="auto: propagated once both levels have a clock tree (stage 4_cts or later); "
                             "with ideal clocks skew is not measured and fails")
    parser.add_argument("--period", type=float, help="period of clk in ns, in place of the constraints' own")
    parser.add_argument("--skew-limit", type=float, help="skew limit in ns at both corners (default 0.7, or the grade's)")
    parser.add_argument("--skew-limits", type=float, nargs=2, metavar=("SLOW", "FAST"),
                        help="skew limits in ns at the slow and the fast corner")
    parser.add_argument("--mean-limit", type=float,
                        help="largest difference in ns between a partition's mean register arrival and the top's "
                             "(default none, or the grade's)")
    parser.add_argument("--pairs", type=int, default=10, help="widest register pairs listed per corner")
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", type=pathlib.Path, help="default build/flat, or build/flat_GRADE")
    parser.add_argument("--grade", help="speed grade, such as 125: time its builds, sign-off runs and constraints")
    args = parser.parse_args()

    # a grade's folders and constraints carry its name, the modules in them do not
    args.suffix = f"_{args.grade}" if args.grade else ""
    if args.partition_lef is None:
        args.partition_lef = ROOT / "build" / f"fcm_partition{args.suffix}" / "abstract" / "fcm_partition.lef"
    args.partition_lef = pathlib.Path(os.path.abspath(args.partition_lef))
    args.out = pathlib.Path(os.path.abspath(args.out or ROOT / "build" / f"flat{args.suffix}"))
    args.out.mkdir(parents=True, exist_ok=True)

    # the 125 MHz grade's own targets, tighter than the specification's 0.7 ns
    grade_limits = {"125": ((0.30, 0.20), 0.05)}
    skew_limits, mean_limit = grade_limits.get(args.grade, ((0.7, 0.7), None))
    if args.skew_limit is not None:
        skew_limits = (args.skew_limit, args.skew_limit)
    if args.skew_limits:
        skew_limits = tuple(args.skew_limits)
    args.skew_limits = dict(zip(CORNERS, skew_limits))
    args.mean_limit = args.mean_limit if args.mean_limit is not None else mean_limit
    args.skew_limit = max(skew_limits)

    env = dict(os.environ)
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    env.setdefault("PDK_ROOT", "/opt/pdk")
    env["FLAT_REPORTS"] = str(args.out)
    env["FLAT_SKEW_LIMIT"] = str(args.skew_limit)
    env["FLAT_PAIRS"] = str(args.pairs)
    if args.period:
        env["FLAT_CLK_PERIOD"] = str(args.period)

    try:
        constraints = {mode: ROOT / "constraints" / f"horst_fcm{args.suffix}_{mode}.sdc" for mode in args.modes}
        for path in constraints.values():
            if not path.exists():
                raise FileNotFoundError(f"{path} is missing")
        if args.flow:
            found, built = flow_inputs(args, env)
            ideal = args.clocks == "ideal" or (args.clocks == "auto" and not built)
            if ideal and args.clocks == "auto":
                print("a level has no clock tree yet, so the clocks are ideal")
            inputs = {corner: found for corner in args.corners}
        else:
            ideal = args.clocks == "ideal"
            folder = pathlib.Path(os.path.abspath(args.signoff))
            inputs = {corner: signoff_inputs(folder, corner, args.suffix) for corner in args.corners}
    except (OSError, RuntimeError) as error:
        print(f"flat timing cannot run: {error}")
        print("flat timing: FAIL")
        return 2
    if ideal:
        env["FLAT_IDEAL_CLOCKS"] = "1"

    # one session for each mode and corner, one thread each
    sessions = {}
    for mode in args.modes:
        for corner in args.corners:
            session_env = dict(env, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_SDC=str(constraints[mode]))
            (top_netlist, top_spef), (partition_netlist, partition_spef) = (inputs[corner][level] for level in LEVELS)
            session_env.update(FLAT_TOP_NETLIST=str(top_netlist), FLAT_TOP_SPEF=str(top_spef),
                               FLAT_PARTITION_NETLIST=str(partition_netlist), FLAT_PARTITION_SPEF=str(partition_spef))
            command = ["sta", "-no_init", "-threads", "1", "-exit", str(SCRIPT)]
            sessions[f"{mode}_{corner}"] = (command, session_env, args.out / f"{mode}_{corner}.log")
            (args.out / f"{mode}_{corner}.txt").unlink(missing_ok=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
        codes = dict(zip(sessions, pool.map(lambda job: run(*job), sessions.values())))

    broken = []
    results = {}
    for name, code in codes.items():
        summary = args.out / f"{name}.txt"
        if code not in (0, 1) or not summary.exists() or summary.read_text().splitlines()[-1:] != ["done"]:
            broken.append(name)
            continue
        try:
            results[name] = read_summary(summary)
        except ValueError as error:
            print(error)
            broken.append(name)

    lines = ["check  mode   corner            clocks      period   WNS ns     TNS ns  endpoints  result"]
    failed = bool(broken)
    for name, found in results.items():
        mode, corner = name.split("_", 1)
        for check, wns, tns, count, verdict in found["checks"]:
            failed |= verdict != "pass"
            lines.append(f"{check:6} {mode:6} {corner:17} {found['clocks']:11} {float(found['period']):6.2f} "
                         f"{float(wns):8.3f} {float(tns):10.3f} {int(count):10d}  {verdict}")
    for name in broken:
        lines.append(f"{name}: the session did not finish; see {args.out / (name + '.log')}")

    partitions = [boundary[0] for boundary in next(iter(results.values()))["boundaries"]] if results else []
    lines.append("")
    lines.append("worst slack ns through the partitions' ports")
    lines.append("mode   corner            " + "".join(f"{partition:>16}" for partition in partitions))
    for name, found in results.items():
        mode, corner = name.split("_", 1)
        for index, check in enumerate(found["checks"]):
            slacks = [float(boundary[2 + 2 * index]) for boundary in found["boundaries"]]
            lines.append(f"{mode:6} {corner:17} " + "".join(f"{check[0]:>7} {slack:8.3f}" for slack in slacks))

    lines.append("")
    lines.append("worst slack ns of each SRAM: setup from its data outputs, hold into its inputs")
    for name, found in results.items():
        mode, corner = name.split("_", 1)
        for entry in found["sram_paths"]:
            sram, figures = entry[0], entry[1:]
            text = []
            for check, slack in zip(figures[0::2], figures[1::2]):
                bad = slack == "none" or float(slack) < 0
                failed |= bad
                text.append(f"{check} {slack:>7}{' FAIL' if bad else ''}")
            lines.append(f"{mode:6} {corner:17} {sram:48} " + "  ".join(text))

    for name, found in results.items():
        if not found["skew"]:
            continue
        corner = name.split("_", 1)[1]
        skew, limit, verdict = found["skew"][1:4]
        limit = args.skew_limits[corner]
        if skew != "none" and verdict in ("pass", "fail"):
            verdict = "pass" if float(skew) <= limit else "fail"
        failed |= verdict != "pass"
        lines.append("")
        if skew == "none":
            lines.append(f"skew at {corner}: not measured, the clocks are ideal, limit {float(limit):.3f} ns  FAIL")
            continue
        count, unclocked = found["skew"][4:6]
        lines.append(f"skew at {corner}: {float(skew):.3f} ns over {count} clk registers, limit {float(limit):.3f} ns  {verdict}")
        if unclocked != "0":
            lines.append(f"  {unclocked} clk registers have no arrival and are left out")
        top_mean = next((float(group[3]) for group in found["groups"] if group[0] == "top" and group[1] != "0"), 0.0)
        lines.append("  level      registers   min ns  mean ns   max ns  clk pin ns  insertion ns  mean - top's mean")
        for group in found["groups"]:
            if group[1] == "0":
                lines.append(f"  {group[0]:10} {0:9d}")
                continue
            level, registers, low, mean, high, entry = group
            line = f"  {level:10} {int(registers):9d} {float(low):8.3f} {float(mean):8.3f} {float(high):8.3f}"
            if entry == "-":
                line += f" {'':11} {'':13}"
            else:
                line += f" {float(entry):11.3f} {float(mean) - float(entry):13.3f}"
            offset = float(mean) - top_mean
            if args.mean_limit is not None and level.startswith("u_part"):
                bad = abs(offset) > args.mean_limit
                failed |= bad
                lines.append(line + f" {offset:18.3f}  {'FAIL' if bad else 'pass'} (limit {args.mean_limit:.3f})")
            else:
                lines.append(line + f" {offset:18.3f}")
        lines.append("  SRAM clock pin                                   arrival ns")
        for pin, time in found["srams"]:
            lines.append(f"  {pin:48} {float(time):10.3f}")
        lines.append("  widest pairs: difference ns, late register and arrival, early register and arrival")
        for difference, late, late_time, early, early_time in found["pairs"]:
            lines.append(f"  {float(difference):.3f}  {late} {float(late_time):.3f}  {early} {float(early_time):.3f}")

    lines.append("")
    lines.append(f"flat timing: {'FAIL' if failed else 'PASS'}")
    text = "\n".join(lines) + "\n"
    (args.out / "summary.txt").write_text(text)
    print(text, end="")
    return 2 if broken else int(failed)


if __name__ == "__main__":
    sys.exit(main())
