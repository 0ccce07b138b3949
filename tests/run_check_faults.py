#!/usr/bin/env python3
import fnmatch
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests/cases/layout"
VIEW_CASES = ROOT / "tests/cases/views"
OUT = ROOT / "build/checks/cases"
SCRIPTS = {"floorplan": "scripts/check_floorplan.py", "tm2": "scripts/check_tm2_spacing.py",
           "views": "scripts/check_views.py"}


def edited(source, edits, name):
    text = source.read_text()
    for old, new in edits:
        if old not in text:
            sys.exit(f"case {name}: '{old}' is not in {source.name}")
        text = text.replace(old, new)
    return text


def draw_gds(lef, gds):
    # pin shapes and labels of every LEF pin, a shape under each obstruction and the outline
    import klayout.db as db
    sys.path.insert(0, str(ROOT / "scripts"))
    import check_views

    macro = next(iter(check_views.read_lef(lef).values()))
    metals = check_views.layer_map()
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(macro["name"])
    top.shapes(layout.layer(*check_views.BOUNDARY)).insert(db.Box(0, 0, *macro["size"]))
    for pin, data in macro["pins"].items():
        for layer, rects in data["rects"].items():
            for rect in rects:
                top.shapes(layout.layer(*metals[layer]["pin"])).insert(db.Box(*rect))
                top.shapes(layout.layer(*metals[layer]["drawing"])).insert(db.Box(*rect))
            x, y = (rects[0][0] + rects[0][2]) // 2, (rects[0][1] + rects[0][3]) // 2
            top.shapes(layout.layer(*metals[layer]["label"])).insert(db.Text(pin, x, y))
    for layer, rects in macro["obs"].items():
        for left, bottom, right, top_edge in rects:
            top.shapes(layout.layer(*metals[layer]["drawing"])).insert(
                db.Box(left + 1000, bottom + 1000, right - 1000, top_edge - 1000))
    layout.write(str(gds))


def run_views(case):
    # a folder of views, sign-off's facts and the session's reports, each copied and edited
    name = case["name"]
    folder = OUT / name
    views, signoff, reports = folder / "views", folder / "signoff", folder / "reports"
    for path in (views, signoff / "timing/func/slow_1p08V_125C", reports):
        path.mkdir(parents=True, exist_ok=True)
    lef = VIEW_CASES / "fcm_partition.lef"
    draw_gds(lef, views / "fcm_partition.gds")
    (views / "fcm_partition.lef").write_text(edited(lef, case.get("lef_edit", []), name))
    lib = VIEW_CASES / "fcm_partition_slow.lib"
    (views / "fcm_partition_slow.lib").write_text(edited(lib, case.get("lib_edit", []), name))
    facts = VIEW_CASES / "signoff/timing/func/slow_1p08V_125C/sta.tsv"
    (signoff / "timing/func/slow_1p08V_125C/sta.tsv").write_text(edited(facts, case.get("facts_edit", []), name))
    report = VIEW_CASES / "reports/func_slow_1p08V_125C.txt"
    (reports / report.name).write_text(edited(report, case.get("report_edit", []), name))
    return [sys.executable, SCRIPTS["views"], "fcm_partition", "--views", str(views), "--signoff", str(signoff),
            "--reports", str(reports), "--corners", "slow", "--modes", "func"] + case.get("args", [])


def run(case):
    name = case["name"]
    if case["check"] == "views":
        return judge(case, run_views(case))
    def_file = OUT / f"{name}.def"
    def_file.write_text(edited(CASES / case["def"], case.get("edit", []), name))
    command = [sys.executable, SCRIPTS[case["check"]], str(def_file)] + case.get("args", [])
    if case["check"] == "floorplan":
        config = OUT / f"{name}.config.mk"
        config.write_text(edited(CASES / case["config"], case.get("config_edit", []), name))
        command += ["--config", str(config)]
        if "--partition-lef" not in command:
            command += ["--partition-lef", str(CASES / "partition_abstract.lef")]
    return judge(case, command)


def judge(case, command):
    name = case["name"]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    (OUT / f"{name}.log").write_text(result.stdout + result.stderr)

    failed = sorted({line[6:].split(": ", 1)[0] for line in result.stdout.splitlines() if line.startswith("FAIL  ")})
    expected_exit = case.get("exit", 1 if case["fail"] else 0)
    unexpected = [item for item in failed if not any(fnmatch.fnmatchcase(item, p) for p in case["fail"])]
    unmatched = [p for p in case["fail"] if not any(fnmatch.fnmatchcase(item, p) for item in failed)]
    ok = result.returncode == expected_exit and not unexpected and not unmatched
    seen = ", ".join(failed) if failed else "no failing item"
    print(f"{'ok   ' if ok else 'WRONG'} {name}: exit {result.returncode} (want {expected_exit}), {seen}")
    for item in unexpected:
        print(f"      not expected: {item}")
    for pattern in unmatched:
        print(f"      expected but not seen: {pattern}")
    return ok


def main():
    OUT.mkdir(parents=True, exist_ok=True)
    cases = [case for folder in (CASES, VIEW_CASES) for case in tomllib.loads((folder / "cases.toml").read_text())["case"]]
    chosen = [case for case in cases if not sys.argv[1:] or case["name"] in sys.argv[1:]]
    results = [run(case) for case in chosen]
    print(f"check faults: {results.count(True)} passed, {results.count(False)} failed")
    sys.exit(0 if results and all(results) else 1)


if __name__ == "__main__":
    main()
