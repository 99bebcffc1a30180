#!/usr/bin/env python3
# ============================================================================
# handoff_tables.py
# Partition budgets and clock latency table for hand-off
# ============================================================================

import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

CORNERS = ("SS", "FF")


def fail(text):
    print(f"FAIL handoff_tables: {text}")
    sys.exit(1)


def readable(name):
    path = Path(name)
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"cannot read {name}")
    return path


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_flat(name):
    try:
        return json.loads(readable(name).read_text())
    except json.JSONDecodeError as error:
        fail(f"{name}: {error}")


# The clock_targets session writes its figures to the log and its table of
# sinks by group and kind to the report.
def read_clocks(log_name, report_name):
    figures = {}
    verdict = None
    for line in readable(log_name).read_text().splitlines():
        if re.match(r"^(PASS|FAIL) ", line):
            verdict = line
            continue
        found = re.match(r"^(\w+)\s+(-?\d+(?:\.\d+)?)\s+ps\s*(?:limit\s+(\S+))?", line)
        if found:
            figures[found[1]] = (float(found[2]), found[3])
    if verdict is None or not verdict.startswith(("PASS clock_targets", "FAIL clock_targets")):
        fail(f"{log_name} has no verdict of clock_targets")
    if "insertion_max" not in figures:
        fail(f"{log_name} stopped before its figures: {verdict}")

    sinks = {}
    pattern = re.compile(r"^(\S+)\s+(all|flop|sram)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)$")
    for line in readable(report_name).read_text().splitlines():
        found = pattern.match(line)
        if found:
            sinks[(found[1], found[2])] = {
                "count": int(found[3]),
                "min": float(found[4]),
                "mean": float(found[5]),
                "max": float(found[6]),
            }
    if ("top", "flop") not in sinks:
        fail(f"{report_name} has no table of sinks")
    return {"figures": figures, "verdict": verdict, "sinks": sinks}


# Budgets inside the partition, as set_port_budget gives them
def read_sdc_budgets(name):
    budgets = []
    pattern = re.compile(r"^set_port_budget\s+(\{[^}]*\}|\S+)\s+(\d+(?:\.\d+)?)\s")
    for line in readable(name).read_text().splitlines():
        found = pattern.match(line)
        if found:
            budgets.append((found[1].strip("{}").split(), float(found[2])))
    if not budgets:
        fail(f"{name} sets no port budget")
    return budgets


def sdc_budget(budgets, stems):
    values = sorted({value for patterns, value in budgets for stem in stems
                     if any(fnmatch.fnmatchcase(stem, pattern) for pattern in patterns)})
    return "/".join(f"{value:.0f}" for value in values) if values else "none"


# ----------------------------------------------------------------------------
# Paths across the partition's edge
# ----------------------------------------------------------------------------

# The edge is where the path enters the partition for the last time (inputs)
# or leaves it for the last time (outputs). The wire across it counts to the
# top, so the partition's share ends at its own driver or first load.
def edge_arrival(check, partition, direction):
    points = check["source_path"]
    inside = [point["pin"].startswith(partition + "/") for point in points]
    index = None
    for position in range(len(points) - 1):
        if direction == "input" and not inside[position] and inside[position + 1]:
            index = position + 1
        if direction == "output" and inside[position] and not inside[position + 1]:
            index = position
    if index is None:
        return None
    return points[index]["arrival"] * 1e12


def group_figures(data, clocks):
    period = data["period"]
    rows = {}
    for entry in data["groups"]:
        key = entry["group"]
        direction = key.split()[-1]
        row = rows.setdefault(key, {"ports": entry["ports"], "setup": None, "hold": None})
        checks = (entry["paths"] or {}).get("checks") or []
        if not checks:
            continue
        check = checks[0]
        slack = check["slack"] * 1e12
        side = "setup" if entry["side"] == "max" else "hold"
        if row[side] is not None and row[side]["slack"] <= slack:
            continue
        figure = {"slack": slack, "partition": entry["partition"],
                  "start": check["startpoint"], "end": check["endpoint"]}
        if side == "setup":
            arrival = edge_arrival(check, entry["partition"], direction)
            if arrival is None:
                fail(f"{entry['partition']} {key}: the worst path does not cross the edge")
            mean = clocks["sinks"][(entry["partition"], "all")]["mean"]
            if direction == "input":
                figure["left"] = period - (arrival - mean)
                figure["inside"] = figure["left"] - slack
            else:
                figure["inside"] = arrival - mean
                figure["left"] = figure["inside"] + slack
        row[side] = figure
    return rows


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def header(title, script_args, data, modes="func"):
    first = data[CORNERS[0]]
    lines = [
        "# " + "=" * 76,
        f"# {title}",
        "# Generated by scripts/handoff_tables.py; not to be edited",
        "# " + "=" * 76,
        f"# Run:          {script_args.run}",
        f"# Netlists:     {first['top_netlist']}, {first['slice_netlist']}",
    ]
    for corner in CORNERS:
        lines.append(f"# SPEF at {corner}:   {data[corner]['top_spef']}, {data[corner]['slice_spef']}")
    lines += [
        f"# Constraints:  {first['sdc']}, {modes} mode",
        "# Sessions:     scripts/handoff_flat.tcl and scripts/clock_targets.tcl, flat,",
        "#               one mode and corner each, propagated clocks, extracted parasitics",
        "# The SRAM views are typical only, so figures through them are estimates.",
        "",
    ]
    return lines


def fmt(value, width=8):
    return f"{value:{width}.1f}" if value is not None else f"{'-':>{width}}"


def budget_table(args, data, clocks):
    budgets = read_sdc_budgets(args.slice_sdc)
    out = header("dmx_slice_budgets.txt", args, data)

    out.append("1 Partition Clock Latency")
    out.append("")
    out.append("Late arrival of the rising edge in ps. The pin column is the arrival at")
    out.append("the cells that the partition's clock pin drives, from the clk port of")
    out.append("dmx_top. The flop and SRAM columns count from that pin.")
    out.append("")
    out.append(f"{'Partition':<10} {'Corner':<6} {'Pin':>8} {'Flop min':>9} {'Flop mean':>9} "
               f"{'Flop max':>9} {'SRAM min':>9} {'SRAM mean':>9} {'SRAM max':>9}")
    for partition in sorted(data[CORNERS[0]]["clock_pins"]):
        for corner in CORNERS:
            pin = data[corner]["clock_pins"][partition]
            cells = [f"{partition:<10} {corner:<6} {pin:8.1f}"]
            for kind in ("flop", "sram"):
                sink = clocks[corner]["sinks"][(partition, kind)]
                cells.append(" ".join(f"{sink[name] - pin:9.1f}" for name in ("min", "mean", "max")))
            out.append(" ".join(cells))
    out.append("")

    for number, corner in enumerate(CORNERS, start=2):
        rows = group_figures(data[corner], clocks[corner])
        out.append(f"{number} Port Groups at {corner}")
        out.append("")
        out.append("Worst path through each group over the four partitions, func mode, in ps.")
        out.append("Times count from the mean clock arrival at the partition's registers.")
        out.append("Inside is the partition's share of the worst setup path, left is what")
        out.append("the top leaves to it (inside plus slack), and budget is the partition")
        out.append("constraints' figure.")
        out.append("")
        out.append(f"{'Group':<16} {'Budget':>7} {'Inside':>8} {'Left':>8} {'Setup':>8} "
                   f"{'Hold':>8}  {'Setup at':<9} {'Hold at':<9} Ports")
        for key in sorted(rows, key=lambda name: (name.split()[-1], name)):
            row = rows[key]
            setup = row["setup"] or {}
            hold = row["hold"] or {}
            stems = row["ports"].split()
            out.append(f"{key:<16} {sdc_budget(budgets, stems):>7} {fmt(setup.get('inside'))} "
                       f"{fmt(setup.get('left'))} {fmt(setup.get('slack'))} {fmt(hold.get('slack'))}  "
                       f"{setup.get('partition', 'untimed'):<9} {hold.get('partition', 'untimed'):<9} "
                       f"{' '.join(stems)}")
        out.append("")
        out.append(f"Worst setup and hold paths at {corner}, by group:")
        for key in sorted(rows, key=lambda name: (name.split()[-1], name)):
            for side in ("setup", "hold"):
                figure = rows[key][side]
                if figure:
                    out.append(f"  {key:<16} {side:<5} {figure['slack']:8.1f}  "
                               f"{figure['start']} -> {figure['end']}")
        out.append("")
    return out


def latency_table(args, data, clocks):
    out = header("dmx_clock_latency.txt", args, data)

    out.append("1 Partition Placements")
    out.append("")
    out.append("Late arrival of the rising edge in ps, func mode. Pin is the arrival at")
    out.append("the cells that the partition's clock pin drives, inside counts from that")
    out.append("pin, and sum counts from the clk port of dmx_top.")
    out.append("")
    out.append(f"{'Partition':<10} {'Corner':<6} {'Pin':>7} {'Flop inside':>15} {'SRAM inside':>15} "
               f"{'Flop sum':>15} {'SRAM sum':>15}")
    out.append(f"{'':<10} {'':<6} {'':>7} {'min':>7} {'max':>7} {'min':>7} {'max':>7} "
               f"{'min':>7} {'max':>7} {'min':>7} {'max':>7}")
    for partition in sorted(data[CORNERS[0]]["clock_pins"]):
        for corner in CORNERS:
            pin = data[corner]["clock_pins"][partition]
            flop = clocks[corner]["sinks"][(partition, "flop")]
            sram = clocks[corner]["sinks"][(partition, "sram")]
            out.append(f"{partition:<10} {corner:<6} {pin:7.1f} "
                       f"{flop['min'] - pin:7.1f} {flop['max'] - pin:7.1f} "
                       f"{sram['min'] - pin:7.1f} {sram['max'] - pin:7.1f} "
                       f"{flop['min']:7.1f} {flop['max']:7.1f} {sram['min']:7.1f} {sram['max']:7.1f}")
    out.append("")

    out.append("2 Top Level")
    out.append("")
    out.append("Late arrival of the rising edge at the top's flops and pool banks, from")
    out.append("the clk port, in ps.")
    out.append("")
    out.append(f"{'Sinks':<12} {'Corner':<6} {'Count':>6} {'Minimum':>8} {'Mean':>8} {'Maximum':>8}")
    for kind, label in (("flop", "flops"), ("sram", "pool banks")):
        for corner in CORNERS:
            sink = clocks[corner]["sinks"][("top", kind)]
            out.append(f"{label:<12} {corner:<6} {sink['count']:6d} {sink['min']:8.1f} "
                       f"{sink['mean']:8.1f} {sink['max']:8.1f}")
    out.append("")

    out.append("3 Both Levels")
    out.append("")
    out.append("Insertion delay and skew over every flop and SRAM clock pin of both")
    out.append("levels, and the match of the four placements, in ps. The mean spread is")
    out.append("the one that the clock target check holds to its limit.")
    out.append("")
    out.append(f"{'Figure':<34} {'SS':>8} {'FF':>8} {'Limit':>8}")
    rows = (
        ("insertion, latest sink", "insertion_max"),
        ("insertion, earliest sink", "insertion_min"),
        ("skew", "skew"),
        ("partition mean latency spread", "partition_spread"),
    )
    for label, name in rows:
        values = [clocks[corner]["figures"].get(name, (None, None)) for corner in CORNERS]
        limit = values[0][1] or "-"
        out.append(f"{label:<34} {fmt(values[0][0])} {fmt(values[1][0])} {limit:>8}")
    spreads = []
    for corner in CORNERS:
        pins = data[corner]["clock_pins"].values()
        spreads.append(max(pins) - min(pins))
    limit = clocks[CORNERS[0]]["figures"].get("partition_spread", (None, "-"))[1] or "-"
    out.append(f"{'partition clock pin spread':<34} {fmt(spreads[0])} {fmt(spreads[1])} {limit:>8}")
    out.append("")
    for corner in CORNERS:
        out.append(f"{corner}: {clocks[corner]['verdict']}")
    out.append("")

    out.append("4 Clock Port")
    out.append("")
    out.append("Transition at the clk port behind the driving cell of the constraints,")
    out.append("in ps, and the capacitance of the clk net, in fF.")
    out.append("")
    out.append(f"{'Corner':<6} {'Transition':>10} {'Load':>14}")
    for corner in CORNERS:
        port = data[corner]["clock_port"]
        load = f"{port['load_min']:.1f} to {port['load_max']:.1f}"
        out.append(f"{corner:<6} {port['slew']:10.1f} {load:>14}")
    out.append("")
    return out


def timing_table(args, data, flat):
    out = header("dmx_flat_timing.txt", args, data, "func and shift")
    runs = [(mode, corner) for mode in ("func", "shift") for corner in CORNERS]

    out.append("1 Slack")
    out.append("")
    out.append("Setup and hold of both levels timed flat, in ps. Failing counts the")
    out.append("endpoints with negative slack.")
    out.append("")
    out.append(f"{'Mode':<6} {'Corner':<6} {'Setup WNS':>10} {'Setup TNS':>12} {'Failing':>8} "
               f"{'Hold WNS':>10} {'Hold TNS':>12} {'Failing':>8}")
    for mode, corner in runs:
        run = flat[(mode, corner)]
        paths = run["paths"]
        out.append(f"{mode:<6} {corner:<6} {run['setup_wns']:10.1f} {run['setup_tns']:12.1f} "
                   f"{endpoints(paths['max']):>8} {run['hold_wns']:10.1f} {run['hold_tns']:12.1f} "
                   f"{endpoints(paths['min']):>8}")
    out.append("")

    number = 2
    for side, title in (("max", "Setup"), ("min", "Hold")):
        for mode, corner in runs:
            table = flat[(mode, corner)]["paths"][side]
            if not table["classes"]:
                continue
            out.append(f"{number} {title} Paths by Class, {mode} at {corner}")
            out.append("")
            out.append(f"Failing endpoints by the units that they start and end in, worst first,")
            out.append(f"at most {args.classes} classes; u_slice* takes the four partitions as one.")
            out.append("")
            out.append(f"{'Class':<58} {'Paths':>6} {'Worst':>8} {'Total':>10}")
            ranked = sorted(table["classes"], key=lambda row: row["worst"])
            for row in ranked[:args.classes]:
                out.append(f"{row['class']:<58} {row['paths']:6d} {row['worst']:8.1f} {row['total']:10.1f}")
            if len(ranked) > args.classes:
                rest = ranked[args.classes:]
                out.append(f"{f'{len(rest)} more classes':<58} {sum(row['paths'] for row in rest):6d} "
                           f"{rest[0]['worst']:8.1f} {sum(row['total'] for row in rest):10.1f}")
            out.append("")
            number += 1
    return out


def endpoints(table):
    count = table["endpoints"]
    return f"{count}+" if count >= table["limit"] else f"{count}"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--work", required=True, help="folder of the flat sessions")
    parser.add_argument("--slice-sdc", required=True)
    parser.add_argument("--budgets", required=True)
    parser.add_argument("--latency", required=True)
    parser.add_argument("--timing", required=True)
    parser.add_argument("--classes", type=int, default=12)
    args = parser.parse_args()

    work = Path(args.work)
    flat = {(mode, corner): read_flat(work / f"flat_{mode}_{corner}.rpt")
            for mode in ("func", "shift") for corner in CORNERS}
    for (mode, corner), run in flat.items():
        if run["corner"] != corner or run["mode"] != mode:
            fail(f"flat_{mode}_{corner}.rpt holds {run['mode']} at {run['corner']}")
    data = {corner: flat[("func", corner)] for corner in CORNERS}
    clocks = {corner: read_clocks(work / f"clocks_{corner}.log", work / f"clocks_{corner}.rpt")
              for corner in CORNERS}

    Path(args.budgets).write_text("\n".join(budget_table(args, data, clocks)) + "\n")
    Path(args.latency).write_text("\n".join(latency_table(args, data, clocks)) + "\n")
    Path(args.timing).write_text("\n".join(timing_table(args, data, flat)) + "\n")
    print(f"PASS handoff_tables: {args.budgets}, {args.latency}, {args.timing}")


if __name__ == "__main__":
    main()
