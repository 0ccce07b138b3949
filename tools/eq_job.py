"""Writes the eqcheck job for a placed netlist against the RTL reference."""
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--libs", required=True)
parser.add_argument("--design", required=True)
parser.add_argument("--budget", type=int, default=600)
parser.add_argument("--threads", type=int, default=4)
arguments = parser.parse_args()

design = json.load(open(arguments.design))
clocks = [clock["port"] for clock in design["clocks"]]
libraries = ", ".join(f"'{path}'" for path in arguments.libs.split())

lines = [
    "input_paths:",
    "  - ['in/ref.v', 'in/ref.v.boxes']",
    "  - ['in/net.v', 'in/ref.v.boxes']",
    f"verilog_design1_top: '{arguments.top}'",
    f"verilog_design2_top: '{arguments.top}'",
    f"liberty_files: [{libraries}]",
    "mode: replace",
    "golden_x: free",
    "coarse_cells: true",
    f"clock: [{', '.join(clocks)}]",
    "hints: ['in/stages']",
    "constants: {scan_en: 0}",
    "report_json: report.json",
    "log_file: eqcheck.log",
    f"budget_wall_s: {arguments.budget}",
    f"threads: {arguments.threads}",
]
if len(clocks) > 1:
    # glitches and crossings between the clocks are left to the crossing checks
    lines.append("control_rule: off")
print("\n".join(lines))
