import argparse
import os
import subprocess
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from derive_rc import CORNERS, PLATFORM, Failure, measure, plain, read_spef  # noqa: E402
from lefdef import ParseError  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
SRAM_LIB = Path("/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib")
CELL_LIB = {"slow": PLATFORM / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib",
            "fast": PLATFORM / "lib" / "sg13g2_stdcell_fast_1p32V_m40C.lib"}
SRAM_CORNER = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m55C"}
LEVELS = {"horst_fcm": "RM_IHPSG13_1P_512x32_c2_bm_bist", "fcm_partition": "RM_IHPSG13_1P_512x64_c2_bm_bist"}
TABLE_NETS = 15
LONG = 500


def libraries(level, corner, run_dir):
    libs = [CELL_LIB[corner], SRAM_LIB / f"{LEVELS[level]}_{SRAM_CORNER[corner]}.lib"]
    if level == "horst_fcm":
        libs.append(run_dir / "fcm_partition" / "abstract" / f"fcm_partition_{corner}.lib")
    return libs


STAGES = {"5_1_grt": "global", "4_cts": "placement"}
# the flow's forecast of extraction by the platform's rules, after the level's values
FORECAST = ROOT / "tools" / "wire_estimates.tcl"
RULES = PLATFORM / "rcx_patterns.rules"


def variants(level):
    values = ROOT / "flow" / level / "layer_rc.tcl"
    return {
        "stock": (PLATFORM / "setRC.tcl", {}),
        "new": (values, {}),
        "forecast": (FORECAST, {"LEVEL_LAYER_PARASITICS_FILE": str(values), "WIRE_ESTIMATE_RULES": str(RULES)}),
    }


def estimate(tool, level, variant, rc_file, run_dir, work_dir, stage="5_1_grt", extra=None):
    base = run_dir / level / "results" / "ihp-sg13g2" / level / "base"
    env = dict(os.environ)
    env.update(extra or {})
    for corner in ("slow", "fast"):
        libs = libraries(level, corner, run_dir)
        env[f"RC_{corner.upper()}_LIBS"] = " ".join(str(lib) for lib in libs)
    inputs = libraries(level, "slow", run_dir) + libraries(level, "fast", run_dir) + [
        base / f"{stage}.odb", base / f"{stage}.sdc", rc_file] + [Path(value) for value in (extra or {}).values()]
    for path in inputs:
        if not Path(path).is_file():
            raise Failure(f"{path}: no such file")
    spef = work_dir / f"{level}_{stage}_{variant}.spef"
    env.update(RC_ODB=str(base / f"{stage}.odb"), RC_SDC=str(base / f"{stage}.sdc"),
               RC_FILE=str(rc_file), RC_SPEF=str(spef), RC_PARASITICS=STAGES[stage])
    log = work_dir / f"{level}_{stage}_{variant}.log"
    for corner in ("slow", "fast"):
        spef.with_name(f"{spef.stem}_{corner}.spef").unlink(missing_ok=True)
    with log.open("w") as stream:
        done = subprocess.run([tool, "-no_init", "-threads", "4", "-exit",
                               str(ROOT / "scripts" / "rc_correlation.tcl")],
                              env=env, stdout=stream, stderr=subprocess.STDOUT)
    text = log.read_text()
    if done.returncode != 0 or "[ERROR" in text or "Error:" in text:
        tail = "\n".join(text.splitlines()[-5:])
        raise Failure(f"{level} {variant}: estimate failed with exit {done.returncode}, see {log}\n{tail}")
    # one file per corner, named after the corner
    return {corner: read_spef(spef.with_name(f"{spef.stem}_{corner}.spef")) for corner in ("slow", "fast")}


def spread(ratios):
    return np.median(ratios), np.percentile(ratios, 10), np.percentile(ratios, 90)


def compare(level, run_dir, work_dir, tool):
    def_path, layout = measure(level, run_dir, [PLATFORM / "lef" / "sg13g2_tech.lef"])
    length = {plain(name): sum(route["length"].values()) for name, route in layout.routes.items()}
    spef_dir = run_dir / "signoff" / level / "parasitics"
    signoff = {corner: read_spef(spef_dir / f"{CORNERS[corner]}.spef") for corner in ("slow", "fast")}
    estimates = {variant: estimate(tool, level, variant, rc_file, run_dir, work_dir, extra=extra)
                 for variant, (rc_file, extra) in variants(level).items()}

    print(f"{level}: final DEF {def_path}, sign-off {spef_dir}, estimates from 5_1_grt.odb in {work_dir}")
    for corner in ("slow", "fast"):
        counts = ", ".join(f"{variant} {len(values[corner])}" for variant, values in estimates.items())
        print(f"  {corner}: sign-off nets {len(signoff[corner])}, estimate nets {counts}")
    print("  ratio of estimate to sign-off per net, its 10th and 90th percentile, and of the summed values")
    print(f"  {'corner':6} {'value':5} {'from um':>7} {'estimate':8} {'nets':>6} {'median':>7} {'p10':>6} "
          f"{'p90':>6} {'total':>6}")

    for corner in ("slow", "fast"):
        common = [name for name in signoff[corner] if length.get(name, 0) > 0
                  and all(name in values[corner] for values in estimates.values())]
        # nets that repairs after global routing added or renamed are missed, but only a few
        if len(common) < 0.9 * len(signoff[corner]):
            raise Failure(f"{level} {corner}: only {len(common)} of sign-off's {len(signoff[corner])} nets "
                          "are routed and in both estimates")
        if corner == "slow":
            matched = common
        for index, quantity in ((0, "C"), (1, "R")):
            for shortest in (0, LONG):
                names = [name for name in common if signoff[corner][name][index] > 0 and length[name] >= shortest]
                if not names:
                    raise Failure(f"{level} {corner}: no net of {shortest} um or more to compare")
                reference = np.array([signoff[corner][name][index] for name in names])
                for variant, values in estimates.items():
                    estimated = np.array([values[corner][name][index] for name in names])
                    median, low, high = spread(estimated / reference)
                    total = estimated.sum() / reference.sum()
                    print(f"  {corner:6} {quantity:5} {shortest:>7} {variant:8} {len(names):6d} {median:7.3f} "
                          f"{low:6.3f} {high:6.3f} {total:6.3f}")
    by_kind(level, layout, length, signoff, estimates, run_dir, work_dir, tool)
    return length, signoff, estimates, matched


def by_kind(level, layout, length, signoff, routed, run_dir, work_dir, tool):
    """Summed capacitance of the clock nets (USE CLOCK in the final DEF) and of the signal nets, each
    against sign-off's, estimated after the clock tree and after global routing. The estimates from
    global routing are those that compare() made (routed); the clock tree stage's are made here."""
    kind = {plain(name): ("clock" if net["use"] == "CLOCK" else "signal") for name, net in layout.nets.items()}
    print("  capacitance by kind of net, summed estimate over summed sign-off, nets in both")
    print(f"  {'stage':8} {'corner':6} {'estimate':8} {'clock nets':>10} {'ratio':>6} {'signal nets':>11} {'ratio':>6}")
    for stage in STAGES:
        if stage == "5_1_grt":
            estimates = {variant: values for variant, values in routed.items() if variant != "stock"}
        else:
            estimates = {variant: estimate(tool, level, variant, rc_file, run_dir, work_dir, stage, extra)
                         for variant, (rc_file, extra) in variants(level).items() if variant != "stock"}
        for corner in ("slow", "fast"):
            for variant, values in estimates.items():
                cells = []
                for wanted in ("clock", "signal"):
                    names = [name for name in signoff[corner] if kind.get(name) == wanted and length.get(name, 0) > 0
                             and name in values[corner] and signoff[corner][name][0] > 0]
                    if not names:
                        raise Failure(f"{level} {stage} {corner}: no {wanted} net in both")
                    ratio = sum(values[corner][name][0] for name in names) / sum(signoff[corner][name][0] for name in names)
                    cells.append(f"{len(names):>{10 if wanted == 'clock' else 11}d} {ratio:6.3f}")
                print(f"  {stage:8} {corner:6} {variant:8} {' '.join(cells)}")


def table(length, signoff, estimates, matched):
    longest = sorted(matched, key=lambda name: -length[name])[:TABLE_NETS]
    if len(longest) < TABLE_NETS:
        raise Failure(f"only {len(longest)} matched nets for the table")
    print(f"\n{TABLE_NETS} longest matched nets, slow corner, C in fF and R in ohm")
    print(f"{'net':44} {'um':>6} {'C sign-off':>10} {'C stock':>8} {'C new':>8} "
          f"{'R sign-off':>10} {'R stock':>8} {'R new':>8}")
    for name in longest:
        row = [signoff["slow"][name]] + [estimates[variant]["slow"][name] for variant in ("stock", "new")]
        print(f"{name[:44]:44} {length[name]:6.0f} " + " ".join(
            f"{cap * 1e3:{width}.1f}" for (cap, _), width in zip(row, (10, 8, 8))) + " " + " ".join(
            f"{res:{width}.0f}" for (_, res), width in zip(row, (10, 8, 8))))


def main():
    parser = argparse.ArgumentParser(description="compare global-route estimates with sign-off extraction")
    parser.add_argument("--run-dir", type=Path, required=True)
    parser.add_argument("--work-dir", type=Path, required=True)
    args = parser.parse_args()
    tool = os.environ.get("LAYOUT_TOOL")
    if not tool:
        sys.exit("rc_correlation: LAYOUT_TOOL names no place-and-route executable")
    args.work_dir.mkdir(parents=True, exist_ok=True)
    try:
        for level in ("horst_fcm", "fcm_partition"):
            result = compare(level, args.run_dir, args.work_dir, tool)
            if level == "horst_fcm":
                top = result
            print()
        table(*top)
    except (Failure, ParseError, OSError) as error:
        sys.exit(f"rc_correlation: {error}")


if __name__ == "__main__":
    main()
