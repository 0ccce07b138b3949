#!/usr/bin/env python3
import argparse
import json
import re
import shlex
import shutil
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests/mutants/cases.toml"
HARNESS = ROOT / "tests/mutants/mutant_shadow.sv"
BENCH_TOP = "horst_fcm_tb"
PREFIX = "mutant_"
VARIANT = "_mutated"


def modules_of(text):
    names = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if len(names) != 1:
        sys.exit(f"expected one module in a file, found {names}")
    return names[0]


# the type of an instance, found by walking back from its name over a parameter list
def instance_type(text, instance):
    match = re.search(r"\b" + re.escape(instance) + r"\s*\(", text)
    if not match:
        return None, None
    position = match.start() - 1
    while text[position].isspace():
        position -= 1
    if text[position] == ")":
        depth = 0
        while True:
            if text[position] == ")":
                depth += 1
            elif text[position] == "(":
                depth -= 1
                if depth == 0:
                    break
            position -= 1
        position -= 1
        while text[position].isspace():
            position -= 1
        if text[position] != "#":
            return None, None
        position -= 1
        while text[position].isspace():
            position -= 1
    end = position + 1
    while text[position].isalnum() or text[position] == "_":
        position -= 1
    return text[position + 1:end], position + 1


# a design file's RTL path as the mutant patches name it, from rtl/ on, so that they also apply to an
# ECO's patched copy of the RTL
def patch_path(name):
    return name[name.index("rtl/"):] if "rtl/" in name else name


def patched_copy(files, patch, work):
    copy = work / "patched"
    shutil.rmtree(copy, ignore_errors=True)
    (copy / "rtl").mkdir(parents=True)
    for name in files:
        shutil.copy(ROOT / name, copy / patch_path(name))
    result = subprocess.run(["patch", "-s", "-p1", "-d", str(copy), "-i", str(ROOT / patch)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"{patch} does not apply: {result.stdout}{result.stderr}")
    changed = [name for name in files if (copy / patch_path(name)).read_text() != (ROOT / name).read_text()]
    if len(changed) != 1:
        sys.exit(f"{patch} must change exactly one RTL file, changes {changed}")
    return changed[0], (copy / patch_path(changed[0])).read_text()


# The patched module replaces the one at the instance path alone. Every module on the way down gets a
# variant of its own, so that the other instances keep the original.
def mutated_design(design, case, prefix, work):
    files = design["files"]
    texts = {modules_of((ROOT / name).read_text()): (ROOT / name).read_text() for name in files}
    changed_file, changed_text = patched_copy(files, case["patch"], work)
    edited = modules_of(changed_text)
    instance = case.get("instance", "")

    variants = {}
    if instance:
        path = instance.split(".")
        parent = design["top"]
        chain = []
        for step in path:
            child, position = instance_type(texts[parent] if parent not in variants else variants[parent], step)
            if child is None or child not in texts:
                sys.exit(f"case {case['name']}: no instance {step} in {parent}")
            chain.append((parent, step, child))
            parent = child
        if parent != edited:
            sys.exit(f"case {case['name']}: {instance} is a {parent}, the patch changes {edited}")
        for parent, step, child in chain:
            source = variants.get(parent, texts[parent])
            child_type, position = instance_type(source, step)
            name = child + VARIANT
            source = source[:position] + name + source[position + len(child_type):]
            variants[parent] = source
            variants.setdefault(child, changed_text if child == edited else texts[child])
            variants[child] = re.sub(r"^(\s*module\s+)" + child + r"\b", r"\g<1>" + name, variants[child], count=1,
                                     flags=re.M)
        top = design["top"]
        texts[top] = variants.pop(top)
    else:
        texts[edited] = changed_text

    names = list(texts) + [name + VARIANT for name in variants]
    output = []
    for text in list(texts.values()) + list(variants.values()):
        for name in sorted(names, key=len, reverse=True):
            text = re.sub(r"\b" + name + r"\b", prefix + name, text)
        output.append(text)
    return changed_file, "\n".join(output)


def runs_of(design, case):
    period = design["clocks"][0]["period_ns"]
    runs = case.get("runs", design["bench"]["plusargs"])
    return [(args, f"{args} +period_ns={period}") for args in runs]


def run_name(args):
    return ",".join(word.lstrip("+") for word in args.split())


def simulate(command, files, args, log, timeout):
    line = command.format(files=shlex.quote(str(files)), top=BENCH_TOP, args=args)
    try:
        result = subprocess.run(line, shell=True, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
        text = result.stdout + result.stderr
        status = result.returncode
    except subprocess.TimeoutExpired as expired:
        text = (expired.stdout or b"").decode(errors="replace") + f"\ntimed out after {timeout} s\n"
        status = None
    log.write_text(f"{line}\n{text}\nexit {status}\n")
    return status, text


def bench_result(text):
    lines = [line for line in text.splitlines() if line.startswith("BENCH ")]
    return lines[-1] if lines else ""


# one case, every bench run with the mutant beside the design or the bench on the mutant alone
def check(case, kind, design, command, jobs, timeout):
    work = ROOT / "build/sims/mutants" / case["name"]
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    prefix = PREFIX if kind == "shadow" else ""
    changed_file, text = mutated_design(design, case, prefix, work)
    (work / "design.sv").write_text(text)
    sources = [ROOT / name for name in design["files"]] if kind == "shadow" else []
    sources += [work / "design.sv"]
    sources += [HARNESS] if kind == "shadow" else []
    sources += [ROOT / name for name in design["bench"]["files"]]
    (work / "files.f").write_text("".join(f"{source}\n" for source in sources))

    runs = runs_of(design, case)
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(lambda run: simulate(command, work / "files.f", run[1],
                                                     work / f"{run_name(run[0])}.log", timeout), runs))

    rows = []
    problems = []
    for (args, _), (status, text) in zip(runs, results):
        name = run_name(args)
        bench = bench_result(text)
        shadow = [line for line in text.splitlines() if line.startswith("SHADOW ")]
        if status is None:
            problems.append(f"{name}: timed out")
            rows.append((name, "timed out", ""))
            continue
        if kind == "shadow":
            summary = [line for line in shadow if line.startswith(("SHADOW SAME", "SHADOW DIFFER"))]
            if bench != "BENCH PASS" or status != 0:
                problems.append(f"{name}: the bench itself does not pass ({bench or 'no result'}, exit {status})")
            if len(summary) != 1:
                problems.append(f"{name}: no comparison summary")
            rows.append((name, bench or "no result", summary[-1] if summary else "no summary"))
        else:
            message = case["message"]
            if not bench.startswith("BENCH FAIL") or "BENCH PASS" in text:
                problems.append(f"{name}: the bench does not fail ({bench or 'no result'})")
            elif message not in text:
                problems.append(f"{name}: fails without '{message}'")
            rows.append((name, bench or "no result", "message seen" if message in text else "message not seen"))

    if kind == "shadow" and not problems:
        differ = [row for row in rows if row[2].startswith("SHADOW DIFFER")]
        if case["expect"] == "same" and differ:
            problems.append(f"ports differ in {len(differ)} runs")
        if case["expect"] == "differ" and not differ:
            problems.append("no port differs in any run")
    return changed_file, rows, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True,
                        help="command with {files}, {top} and {args}, run from the repository's root")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--design", type=Path, default=ROOT / "designs/horst_fcm.json",
                        help="design file of the RTL and bench (default designs/horst_fcm.json)")
    parser.add_argument("names", nargs="*")
    options = parser.parse_args()

    design = json.loads(options.design.read_text())
    cases = tomllib.loads(CASES.read_text())
    selected = [(kind, case) for kind in ("shadow", "bench_fault") for case in cases.get(kind, [])
                if not options.names or case["name"] in options.names]
    unknown = set(options.names) - {case["name"] for _, case in selected}
    if unknown or not selected:
        sys.exit(f"no such case: {', '.join(sorted(unknown)) or 'none selected'}")

    failed = 0
    for kind, case in selected:
        changed_file, rows, problems = check(case, kind, design, options.simulator, options.jobs, options.timeout)
        expectation = case["expect"] if kind == "shadow" else f"bench fails with '{case['message']}'"
        print(f"{case['name']} ({changed_file} at {case.get('instance') or 'every instance'}), expected: {expectation}")
        for name, bench, outcome in rows:
            print(f"  {name:44} {bench:28} {outcome}")
        if problems:
            failed += 1
            for problem in problems:
                print(f"  FAIL {problem}")
        else:
            print("  PASS")
    print(f"{len(selected) - failed} of {len(selected)} cases as expected")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
