import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--findings", required=True)
parser.add_argument("--reference", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--libs", nargs="+", required=True)
parser.add_argument("--constants", nargs="*", default=[])
parser.add_argument("--hints")
parser.add_argument("--threads", type=int, required=True)
parser.add_argument("--budget", type=int, required=True)
args = parser.parse_args()

design = json.load(open(args.design))
top = design["top"]
clocks = [clock["port"] for clock in design["clocks"]]
resets = [design["reset"]] + design.get("more_resets", [])

# the reference holds x where the source leaves a value open, which the netlist may fill as it likes
kinds = set()
for line in open(args.findings):
    words = line.split()
    if words:
        kinds.add(words[0])
if "stop" in kinds:
    sys.exit(f"{args.findings}: no reference was written")
open_values = kinds & {"x", "undriven", "full_case", "parallel_case", "z"}


def quoted(names):
    return "[" + ", ".join(f"'{name}'" for name in names) + "]"


boxes = args.reference + ".boxes"
lines = [
    "input_paths:",
    f"  - {quoted([args.reference, boxes])}",
    f"  - {quoted([args.netlist, boxes])}",
    f"verilog_design1_top: '{top}'",
    f"verilog_design2_top: '{top}'",
    f"liberty_files: {quoted(args.libs)}",
    "mode: replace",
    "reset: {" + ", ".join(f"{reset['port']}: {0 if reset['active'] == 'low' else 1}" for reset in resets) + "}",
    "reset_cycles: 4",
    f"golden_x: {'dont_care' if open_values else 'free'}",
    "coarse_cells: true",
    f"clock: {quoted(clocks)}",
]

# glitches and crossings between asynchronous clocks are left to the crossing checks
if len(clocks) > 1:
    lines.append("control_rule: off")

if args.constants:
    pairs = ", ".join(pair.replace("=", ": ") for pair in args.constants)
    lines.append(f"constants: {{{pairs}}}")

if args.hints:
    lines.append(f"hints: {quoted([args.hints])}")

lines += [
    f"threads: {args.threads}",
    f"budget_wall_s: {args.budget}",
    "report_json: 'report.json'",
    "log_file: 'check.log'",
]
print("\n".join(lines))
