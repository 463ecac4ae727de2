#!/usr/bin/env python3
import json
import sys
from pathlib import Path

# item, the figure in gate.json, and the worst value that passes
RULES = [
    ("slack", "wns_ps", 0.0),
    ("unconstrained", "unconstrained_endpoints", 0),
    ("unmatched", "unmatched_constraints", 0),
    ("macros", "illegal_macros", 0),
    ("supplies", "unconnected_supplies", 0),
    ("overflow", "overflow", 0),
    ("drc", "drc_violations", 0),
]


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        text = line.strip()
        if text and not text.startswith("#"):
            keys.add(text.split()[0])
    return keys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: gate.py LEVEL GATE_JSON PENDING")
    level, figures_path, pending_path = sys.argv[1:]
    figures = json.loads(Path(figures_path).read_text())
    listed = pending_keys(pending_path) if Path(pending_path).exists() else set()
    stage = figures.get("stage")
    if not stage:
        sys.exit(f"gate {level}: no stage in {figures_path}")

    failed = []
    for item, name, bound in RULES:
        if name not in figures:
            # overflow and DRC exist only from global and detailed routing on
            if name == "overflow" and stage in ("place",):
                continue
            if name == "drc_violations" and stage in ("place", "cts", "grt"):
                continue
            failed.append((f"gate_{level}_{item}", f"{name} missing from {figures_path}"))
            continue
        value = figures[name]
        if not isinstance(value, (int, float)):
            failed.append((f"gate_{level}_{item}", f"{name} is not a number: {value!r}"))
            continue
        bad = value < bound if name == "wns_ps" else value > bound
        if bad:
            failed.append((f"gate_{level}_{item}", f"{name} = {value}"))

    status = 0
    for key, text in failed:
        if key in listed:
            print(f"pending {key}: {text}")
        else:
            print(f"FAIL {key}: {text}")
            status = 1
    for key in sorted(k for k in listed if k.startswith(f"gate_{level}_")):
        if key not in {k for k, _ in failed}:
            print(f"FAIL {key}: listed in {pending_path} but nothing fails under it")
            status = 1
    print(f"gate {level} at {stage}: {'PASS' if status == 0 else 'FAIL'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
