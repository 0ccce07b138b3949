#!/usr/bin/env python3
import fnmatch
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests/cases/layout"
OUT = ROOT / "build/checks/cases"
SCRIPTS = {"floorplan": "scripts/check_floorplan.py", "tm2": "scripts/check_tm2_spacing.py"}


def edited(source, edits, name):
    text = source.read_text()
    for old, new in edits:
        if old not in text:
            sys.exit(f"case {name}: '{old}' is not in {source.name}")
        text = text.replace(old, new)
    return text


def run(case):
    name = case["name"]
    def_file = OUT / f"{name}.def"
    def_file.write_text(edited(CASES / case["def"], case.get("edit", []), name))
    command = [sys.executable, SCRIPTS[case["check"]], str(def_file)] + case.get("args", [])
    if case["check"] == "floorplan":
        config = OUT / f"{name}.config.mk"
        config.write_text(edited(CASES / case["config"], case.get("config_edit", []), name))
        command += ["--config", str(config)]
        if "--partition-lef" not in command:
            command += ["--partition-lef", str(CASES / "partition_abstract.lef")]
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
    cases = tomllib.loads((CASES / "cases.toml").read_text())["case"]
    chosen = [case for case in cases if not sys.argv[1:] or case["name"] in sys.argv[1:]]
    results = [run(case) for case in chosen]
    print(f"check faults: {results.count(True)} passed, {results.count(False)} failed")
    sys.exit(0 if results and all(results) else 1)


if __name__ == "__main__":
    main()
