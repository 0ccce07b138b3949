#!/usr/bin/env python3
import fnmatch
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests/cases/layout"
VIEW_CASES = ROOT / "tests/cases/views"
IR_CASES = ROOT / "tests/cases/ir"
OUT = ROOT / "build/checks/cases"
SCRIPTS = {"floorplan": "scripts/check_floorplan.py", "tm2": "scripts/check_tm2_spacing.py",
           "views": "scripts/check_views.py", "ports": "scripts/port_wires.py"}

# a top with a port of each kind, every switching one buffered at its pin
PORT_DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN horst_fcm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7140000 1080000 ) ;
COMPONENTS 4 ;
    - input1 sg13g2_buf_2 + PLACED ( 1241280 1073520 ) N ;
    - output1 sg13g2_buf_1 + PLACED ( 1262400 1073520 ) N ;
    - tie1 sg13g2_tielo + PLACED ( 1299840 1073520 ) N ;
    - clkbuf_0_clk sg13g2_buf_8 + PLACED ( 3568800 1073520 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 3570000 1079500 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 1242720 1079500 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 1262880 1079500 ) N ;
    - pslverr + NET pslverr + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 1300800 1079500 ) N ;
    - paddr[0] + NET paddr[0] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 1320000 1079500 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK
      + ROUTED Metal2 ( 3570000 1079500 ) ( * 1075200 ) ;
    - scan_in[6] ( PIN scan_in[6] ) ( input1 A ) + USE SIGNAL
      + ROUTED Metal2 ( 1242720 1079500 ) ( * 1075200 )
      NEW Metal1 ( 1242720 1075200 ) ( 1243200 * ) ;
    - scan_out[6] ( output1 X ) ( PIN scan_out[6] ) + USE SIGNAL
      + ROUTED Metal2 ( 1262880 1079500 ) ( * 1075380 )
      NEW Metal1 ( 1262880 1075380 ) ( 1263840 * ) ;
    - pslverr ( tie1 L_LO ) ( PIN pslverr ) + USE SIGNAL
      + ROUTED Metal2 ( 1300800 1079500 ) ( * 1074400 ) ;
    - paddr[0] ( PIN paddr[0] ) + USE SIGNAL ;
END NETS
END DESIGN
"""
SCAN_IN_ROUTE = """      + ROUTED Metal2 ( 1242720 1079500 ) ( * 1075200 )
      NEW Metal1 ( 1242720 1075200 ) ( 1243200 * ) ;"""
PORT_CASES = [
    {"name": "ports", "check": "ports", "fail": [],
     "says": ["pslverr: tied by tie1 (sg13g2_tielo)", "paddr[0]: no cell on net paddr[0]", "clk: clock port"]},
    {"name": "ports_buffer_500um", "check": "ports", "fail": ["first cell reach"],
     "edit": [["input1 sg13g2_buf_2 + PLACED ( 1241280 ", "input1 sg13g2_buf_2 + PLACED ( 1741280 "],
              ["NEW Metal1 ( 1242720 1075200 ) ( 1243200 * )", "NEW Metal3 ( 1242720 1075200 ) ( 1743200 * )"]],
     "says": ["scan_in[6]: 504.8 um to input1 (sg13g2_buf_2), net wire 504.8 um"]},
    {"name": "ports_inverter_at_pin", "check": "ports", "fail": ["first cell buffer"],
     "edit": [["input1 sg13g2_buf_2", "input1 sg13g2_inv_2"]]},
    {"name": "ports_net_not_routed", "check": "ports", "fail": [], "exit": 2,
     "edit": [[SCAN_IN_ROUTE, "      ;"]], "says": ["net scan_in[6] of port scan_in[6] is not routed"]},
    {"name": "ports_pin_without_shape", "check": "ports", "fail": [], "exit": 2,
     "edit": [["+ USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 1242720 1079500 ) N", "+ USE SIGNAL"]],
     "says": ["port scan_in[6] has no pin shape"]},
]

# A sign-off run folder of empty stand-ins, less the case's missing file. The port paths check
# must name the missing file and stop before it opens any of the others.
PORT_PATHS_RUN = ["layout/final.odb", "report.json", "parasitics/slow_1p08V_125C.spef",
                  "timing/func/slow_1p08V_125C/effective.sdc"]
PORT_PATHS_CASES = [
    {"name": "port_paths_no_parasitics", "check": "port_paths", "fail": [], "exit": 2,
     "missing": "parasitics/slow_1p08V_125C.spef",
     "says": ["port_paths_no_parasitics/signoff/parasitics/slow_1p08V_125C.spef", "port paths: cannot run"]},
]


# the partition abstract and the top DEF of the layout cases, each compared with a copy
# that carries the case's edits, or with a copy that is missing
DROP_IN_CASES = [
    {"name": "drop_in_same", "check": "drop_in", "fail": []},
    {"name": "drop_in_lef_pin_moved", "check": "drop_in", "fail": ["lef pins"],
     "lef_edit": [["RECT 19.90 0.00 20.10 1.00", "RECT 29.90 0.00 30.10 1.00"]],
     "says": ["pin compare_record[0]: moved from (19.90, 0.00) to (29.90, 0.00)"]},
    {"name": "drop_in_lef_pin_layer", "check": "drop_in", "fail": ["lef pins"],
     "lef_edit": [["LAYER Metal2 ;\n        RECT 46.90 ", "LAYER Metal3 ;\n        RECT 46.90 "]],
     "says": ["pin compare_record[1]: on Metal3, was Metal2"]},
    {"name": "drop_in_lef_supply_pin_missing", "check": "drop_in", "fail": ["lef supply pins"],
     "lef_edit": [["  PIN VSS\n", "  PIN VSS_unused\n"], ["  END VSS\n", "  END VSS_unused\n"]],
     "says": ["pin VSS: missing", "pin VSS_unused: added"]},
    {"name": "drop_in_lef_size", "check": "drop_in", "fail": ["lef macro"],
     "lef_edit": [["SIZE 1750 BY 670 ;", "SIZE 1750 BY 700 ;"]], "says": ["SIZE 1750 BY 700, was 1750 BY 670"]},
    {"name": "drop_in_def_pin_moved", "check": "drop_in", "fail": ["def pins"],
     "def_edit": [["PLACED ( 45000 500 )", "PLACED ( 46000 500 )"]],
     "says": ["pin compare_record[0]: moved from (45000, 500) to (46000, 500)"]},
    {"name": "drop_in_def_pins_swapped", "check": "drop_in", "fail": ["def pins", "def pin order"],
     "def_edit": [["PLACED ( 45000 500 )", "PLACED ( swap )"], ["PLACED ( 72000 500 )", "PLACED ( 45000 500 )"],
                  ["PLACED ( swap )", "PLACED ( 72000 500 )"]],
     "says": ["south edge: place 1 of ", " holds compare_record[1], was compare_record[0]"]},
    {"name": "drop_in_def_partition_mirrored", "check": "drop_in", "fail": ["def macros"],
     "def_edit": [["FIXED ( 1805000 40000 ) N", "FIXED ( 1805000 40000 ) FN"]],
     "says": ["u_part1: turned from N to FN"]},
    {"name": "drop_in_def_unread_pin_key", "check": "drop_in", "fail": ["def read"], "exit": 2,
     "def_edit": [["+ NET compare_record[2] +", "+ NET compare_record[2] + SHIELDNET VSS +"]],
     "says": ["pin compare_record[2]: '+ SHIELDNET' is not read"]},
    {"name": "drop_in_lef_missing", "check": "drop_in", "fail": ["lef read"], "exit": 2, "missing": "lef",
     "says": ["drop_in_lef_missing.lef is missing", "drop-in: FAIL"]},
]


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


# a copy of a sign-off output folder, with the case's edits to its DEF and
# voltage files; a voltage edit goes to the file that holds its old text
def ir_folder(source, case, name):
    folder = OUT / name / source
    shutil.rmtree(folder, ignore_errors=True)
    (folder / "layout").mkdir(parents=True)
    (folder / "ir").mkdir()
    edit = source == case["run"]
    definition = IR_CASES / source / "layout/final.def"
    (folder / "layout/final.def").write_text(edited(definition, case.get("edit", []), name) if edit
                                             else definition.read_text())
    voltages = {net: (IR_CASES / source / f"ir/{net}.voltage.csv").read_text() for net in ("VDD", "VSS")}
    for old, new in case.get("voltage_edit", []) if edit else []:
        holders = [net for net, text in voltages.items() if old in text]
        if not holders:
            sys.exit(f"case {name}: '{old}' is in no voltage file")
        for net in holders:
            voltages[net] = voltages[net].replace(old, new)
    for net, text in voltages.items():
        (folder / f"ir/{net}.voltage.csv").write_text(text)
    return folder


def run_ir(case):
    name = case["name"]
    run = OUT / name / "missing" if case.get("missing") else ir_folder(case["run"], case, name)
    command = [sys.executable, "scripts/ir_map.py", case["level"], "--run", str(run), "--images", str(OUT / name)]
    if "partition_run" in case:
        command += ["--partition-run", str(ir_folder(case["partition_run"], case, name))]
    return command


def run_port_paths(case):
    name = case["name"]
    folder = OUT / name / "signoff"
    shutil.rmtree(OUT / name, ignore_errors=True)
    for path in PORT_PATHS_RUN:
        if path != case["missing"]:
            (folder / path).parent.mkdir(parents=True, exist_ok=True)
            (folder / path).write_text("")
    return [sys.executable, "scripts/port_paths.py", "--signoff", str(folder), "--config", "signoff/horst_fcm.toml",
            "--modes", "func",
            "--corners", "slow", "--out", str(OUT / name)]


def run_drop_in(case):
    name = case["name"]
    command = [sys.executable, "scripts/drop_in.py"]
    for kind, source in (("lef", CASES / "partition_abstract.lef"), ("def", CASES / "horst_fcm.def")):
        copy = OUT / f"{name}.{kind}"
        copy.unlink(missing_ok=True)
        if case.get("missing") != kind:
            copy.write_text(edited(source, case.get(f"{kind}_edit", []), name))
        command += [f"--{kind}", str(source), str(copy)]
    return command


def run(case):
    name = case["name"]
    if case["check"] == "drop_in":
        return judge(case, run_drop_in(case))
    if case["check"] == "port_paths":
        return judge(case, run_port_paths(case))
    if case["check"] == "views":
        return judge(case, run_views(case))
    if case["check"] == "ir":
        return judge(case, run_ir(case))
    def_file = OUT / f"{name}.def"
    source = CASES / case["def"] if "def" in case else OUT / "ports_base.def"
    def_file.write_text(edited(source, case.get("edit", []), name))
    command = [sys.executable, SCRIPTS[case["check"]], str(def_file)] + case.get("args", [])
    if case["check"] == "ports":
        command += ["--partition-lef", str(CASES / "partition_abstract.lef")]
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
    unsaid = [text for text in case.get("says", []) if text not in result.stdout]
    ok = result.returncode == expected_exit and not unexpected and not unmatched and not unsaid
    seen = ", ".join(failed) if failed else "no failing item"
    print(f"{'ok   ' if ok else 'WRONG'} {name}: exit {result.returncode} (want {expected_exit}), {seen}")
    for item in unexpected:
        print(f"      not expected: {item}")
    for pattern in unmatched:
        print(f"      expected but not seen: {pattern}")
    for text in unsaid:
        print(f"      not said: {text}")
    return ok


def main():
    OUT.mkdir(parents=True, exist_ok=True)
    (OUT / "ports_base.def").write_text(PORT_DEF)
    cases = [case for folder in (CASES, VIEW_CASES, IR_CASES)
             for case in tomllib.loads((folder / "cases.toml").read_text())["case"]]
    cases += PORT_CASES + PORT_PATHS_CASES + DROP_IN_CASES
    chosen = [case for case in cases if not sys.argv[1:] or case["name"] in sys.argv[1:]]
    results = [run(case) for case in chosen]
    print(f"check faults: {results.count(True)} passed, {results.count(False)} failed")
    sys.exit(0 if results and all(results) else 1)


if __name__ == "__main__":
    main()
