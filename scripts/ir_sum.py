#!/usr/bin/env python3
# ============================================================================
# ir_sum.py
# Static IR drop of both levels added per rail
# ============================================================================

import json
import re
import sys

CHECK = "ir_sum"
LIMIT_PCT = 3.0


def stop(text):
    print(f"FAIL {CHECK}: {text}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Drop per rail from one level's report
# ----------------------------------------------------------------------------

# The ir check gives ir_drop_pct for its worst rail, and an item for each
# supply net. A per-net figure (ir_drop_NET_pct) is taken first, then the
# items. A level that gives only its worst rail has that figure counted on
# every rail.
def level_drops(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        stop(f"cannot read {path}: {error}")

    name = report.get("name", path)
    ir = report.get("checks", {}).get("ir")
    if not isinstance(ir, dict):
        stop(f"{path} has no ir check")
    if ir.get("status") not in ("pass", "fail"):
        stop(f"the ir check of {name} did not run (status {ir.get('status')})")

    figures = dict(report.get("figures", {}))
    figures.update(ir.get("figures", {}))

    drops = {}
    for key, value in figures.items():
        match = re.fullmatch(r"ir_drop_(\w+)_pct", key)
        if match and isinstance(value, (int, float)):
            drops[match.group(1)] = float(value)

    if not drops:
        for item in ir.get("items", []):
            net = item.get("name", "").split("/")[-1]
            match = re.search(r"(\d+(?:\.\d+)?)\s*%", item.get("text", ""))
            if match and re.fullmatch(r"\w+", net) and net != "run":
                drops[net] = float(match.group(1))

    worst = figures.get("ir_drop_pct")
    if not drops and not isinstance(worst, (int, float)):
        stop(f"{path} gives no IR drop figure")
    return name, drops, worst


# ----------------------------------------------------------------------------
# Both levels
# ----------------------------------------------------------------------------

if len(sys.argv) != 3:
    stop("usage: ir_sum.py PARTITION_REPORT TOP_REPORT")

levels = [level_drops(path) for path in sys.argv[1:]]

rails = sorted(set().union(*(drops for _, drops, _ in levels)))
if not rails:
    rails = ["worst_rail"]

misses = []
for rail in rails:
    parts = []
    total = 0.0
    for name, drops, worst in levels:
        if rail in drops:
            value = drops[rail]
            parts.append(f"{name} {value:.2f}%")
        elif drops:
            stop(f"{name} gives no drop on {rail}")
        else:
            value = float(worst)
            parts.append(f"{name} {value:.2f}% (worst rail)")
        total += value
    print(f"{'ir_drop_' + rail:<28} {total:10.2f} %    "
          f"{' + '.join(parts)}, limit {LIMIT_PCT}")
    if total > LIMIT_PCT:
        misses.append(f"{rail} {total:.2f}% against {LIMIT_PCT}%")

if misses:
    print(f"FAIL {CHECK}: {', '.join(misses)}")
    sys.exit(1)
print(f"PASS {CHECK}")
