#!/usr/bin/env python3
# Usage: estimate.py [OUT_DIR] (reads OUT_DIR/lane and OUT_DIR/chip, default build/power)
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import groups as plan

GATE_FLOPS = 4             # a gate's clock pin and latch, as the plan counts them
GATE_SIZE = 64             # flops below one gate at most
MIN_FLOPS = 8
SOURCE_10 = "release 1.0 sign-off, make signoff run 2 (dfbc506)"
RELEASE_10 = {
    "lane": {"power": 45.32, "clock": 18.92, "flops": 19.02, "flop_count": 3322},
    "chip": {"power": 227.19, "lanes": 181.29, "clock": 20.08, "flops": 19.46, "flop_count": 3362},
}
GOALS = {"lane": 35.0, "chip": 175.0}


def fail(message):
    sys.exit(f"estimate: {message}")


out_dir = sys.argv[1] if len(sys.argv) > 1 else "build/power"
duty = {}
breakdown = {}
for level in ("lane", "chip"):
    try:
        duty[level] = json.load(open(f"{out_dir}/{level}/duty.json"))
    except OSError:
        fail(f"no {out_dir}/{level}/duty.json: run scripts/power/load_duty.sh {level} first")
    if os.path.exists(f"{out_dir}/{level}/breakdown.json"):
        breakdown[level] = json.load(open(f"{out_dir}/{level}/breakdown.json"))
measured = {level: {g["name"]: g for g in duty[level]["groups"]} for level in ("lane", "chip")}

# GROUP SAVINGS
# The plan's formula shares the level's whole clock network and flop power equally among its flops. With the
# sign-off instances, a group counts the power of its own flops and of the clock cells that drive them directly,
# which is the part of the tree below a gate that drives at most 8 loads.
estimates = {}
for level in ("lane", "chip"):
    figures = RELEASE_10[level]
    average = (figures["clock"] + figures["flops"]) / figures["flop_count"]
    source = breakdown.get(level)
    if source:
        instance_average = (source["clock_leaf_mw"] + source["flop_mw"]) / source["flops"]
    rows = []
    for item in plan.level_groups(level):
        if item.name not in measured[level]:
            fail(f"group {item.name} was not measured in {out_dir}/{level}/duty.json")
        group = measured[level][item.name]
        closed = 1 - group["enable_duty"]
        flops = group["flops"]
        gates = math.ceil(flops / GATE_SIZE)
        row = {"unit": item.unit, "row": item.row, "name": item.name, "condition": item.condition,
               "kind": group["kind"], "misses": group["misses"], "duty": group["enable_duty"],
               "rtl_flops": flops, "plan_saving": flops * closed * average - gates * GATE_FLOPS * average}
        if source:
            # Synthesis merges registers that load the same value in every cycle, so such a group may own no
            # flop of the release 1.0 netlist. It is counted at the level's average flop.
            netlist = source["groups"].get(item.name)
            if not netlist:
                netlist = {"flops": flops, "leaf_mw": flops * source["clock_leaf_mw"] / source["flops"],
                           "flop_mw": flops * source["flop_mw"] / source["flops"]}
                row["note"] = "no flop of its own in the release 1.0 netlist, counted at the level's average"
            flops = netlist["flops"]
            gates = math.ceil(flops / GATE_SIZE)
            row.update(clock_mw=netlist["leaf_mw"], flop_mw=netlist["flop_mw"],
                       saving=closed * (netlist["leaf_mw"] + netlist["flop_mw"])
                       - gates * GATE_FLOPS * instance_average)
        else:
            row.update(clock_mw=flops * figures["clock"] / figures["flop_count"],
                       flop_mw=flops * figures["flops"] / figures["flop_count"], saving=row["plan_saving"])
        row.update(flops=flops, gates=gates, left_out="")
        if flops < MIN_FLOPS:
            row["left_out"] = f"below {MIN_FLOPS} flops"
        elif row["saving"] <= 0:
            row["left_out"] = "saving does not pay for the gate"
        rows.append(row)
    estimates[level] = rows


def saving(level, key):
    return sum(r[key] for r in estimates[level] if not r["left_out"])


# LEVEL TOTALS
# The chip's own power run counts the lanes at their own runs' power only when their sign-off is beside it, so
# the chip is taken as its top plus four lanes.
lane_before = RELEASE_10["lane"]["power"]
top_before = RELEASE_10["chip"]["power"] - RELEASE_10["chip"]["lanes"]
if "lane" in breakdown:
    lane_before = breakdown["lane"]["total_mw"]
if "chip" in breakdown:
    top_before = breakdown["chip"]["total_mw"] - breakdown["chip"]["lane_mw"]
chip_before = top_before + 4 * lane_before if breakdown else RELEASE_10["chip"]["power"]
totals = {}
for key in ("plan_saving", "saving"):
    totals[key] = {"lane": (lane_before, lane_before - saving("lane", key)),
                   "chip": (chip_before, chip_before - saving("chip", key) - 4 * saving("lane", key))}


# TABLES
def cell(text):
    return str(text).replace("\n", " ")


def list_table(title, header, body, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(w) for w in widths)}")
    lines.append("")
    for row in [header] + body:
        lines.append(f"   * - {cell(row[0])}")
        lines += [f"     - {cell(value)}" for value in row[1:]]
    return lines + [""]


sources = {level: breakdown[level]["run"] if level in breakdown else SOURCE_10 for level in ("lane", "chip")}
text = [".. Generated by scripts/power/estimate.py, do not edit.", "",
        f"The tables below are generated by ``scripts/power/estimate.py`` from the load duty that "
        f"``scripts/power/load_duty.sh`` measures in the locked benches' workload runs on the release 1.0 RTL "
        f"(commit {duty['lane']['commit']}), {duty['lane']['window']} at the lane and {duty['chip']['window']} "
        f"at the chip.", ""]

body = []
for level in ("lane", "chip"):
    merged = {}
    for row in estimates[level]:
        if row["left_out"]:
            continue
        entry = merged.setdefault((row["unit"], row["row"]), dict(row, count=0, flops=0, gates=0, weighted=0.0,
                                                                  clock_mw=0.0, flop_mw=0.0, saving=0.0))
        entry["count"] += 1
        for key in ("flops", "gates", "clock_mw", "flop_mw", "saving"):
            entry[key] += row[key]
        entry["weighted"] += row["flops"] * row["duty"]
        entry["averaged"] = entry.get("averaged", False) or "note" in row
    for (unit, name), entry in merged.items():
        if entry["count"] > 1:
            name = f"{name} ({entry['count']} groups)"
        if entry["averaged"]:
            name += ", at the level's average flop (merged into another register by synthesis in release 1.0)"
        enable = entry["condition"]
        if entry["kind"] == "plan":
            enable += " (the plan's enable, release 1.0 loads in every cycle)"
        body.append([level, f"``{unit}``", name, entry["flops"], entry["gates"], enable,
                     f"{entry['weighted'] / entry['flops']:.4f}", f"{entry['clock_mw']:.2f}",
                     f"{entry['flop_mw']:.2f}", f"{entry['saving']:.2f}"])
text += list_table("Gated groups on the bench workload of release 1.0",
                   ["Level", "Unit", "Group", "Flops", "Gates", "Enable (release 1.0 load condition)",
                    "Bench duty", "Clock share below the gate (mW)", "Flop power (mW)", "Saving (mW)"], body,
                   [6, 12, 18, 6, 6, 26, 7, 7, 7, 7])

body = []
for level in ("lane", "chip"):
    for row in estimates[level]:
        if row["left_out"]:
            names = ", ".join(f"``{name.split('.')[-1]}``" for name in measured[level][row["name"]]["registers"])
            body.append([level, f"``{row['unit']}``", f"{row['row']} ({names})", row["flops"], f"{row['duty']:.4f}",
                         row["left_out"]])
text += list_table("Candidate groups left out", ["Level", "Unit", "Group", "Flops", "Bench duty", "Reason"], body)

header = ["Level", "Release 1.0 (mW)", "Plan's formula (mW)"]
if breakdown:
    header.append("From the sign-off instances (mW)")
header.append("Goal (mW)")
body = []
for level in ("lane", "chip"):
    row = [level, f"{totals['saving'][level][0]:.2f}", f"{totals['plan_saving'][level][1]:.2f}"]
    if breakdown:
        row.append(f"{totals['saving'][level][1]:.2f}")
    body.append(row + [f"{GOALS[level]:.1f}"])
text += list_table("Estimated power on the bench workload", header, body)

if sources["lane"] == sources["chip"]:
    origin = f"Clock and flop power come from {sources['lane']}."
else:
    origin = f"Clock and flop power come from {sources['lane']} at the lane and {sources['chip']} at the chip."
note = [origin,
        f"Each gate costs {GATE_FLOPS} flops' worth and serves at most {GATE_SIZE} flops, and the chip holds four "
        f"lanes at the lane's figure. The plan's formula gives every flop an equal share of its level's whole clock "
        f"network and flop power from {SOURCE_10}."]
if breakdown:
    note.append("The estimate from the instances counts for each group its own flops and the clock cells that "
                "drive them directly, and it is the one that the group table and the choice of groups use.")
text += [" ".join(note), ""]

body = []
for level in ("lane", "chip"):
    units = {}
    for item in duty[level]["cells"]:
        if item["part"] != level:
            continue
        entry = units.setdefault((item["domain"], item["module"]), [0, 0, 0.0])
        entry[0] += item["bits"]
        entry[1] += 0 if item["enable_net"] else item["bits"]
        entry[2] += item["bits"] * item["duty"]
    for (domain, unit), (flops, every, weighted) in sorted(units.items(), key=lambda k: (k[0][0] != "clk_core", k)):
        body.append([level, f"``{unit}``", f"``{domain}``", flops, every, f"{weighted / flops:.3f}"])
text += list_table("Registers by unit in the release 1.0 RTL",
                   ["Level", "Unit", "Clock", "Flops", "Load in every cycle", "Bench duty"], body)

body = []
for level, source in breakdown.items():
    for item in source["units"]:
        body.append([level, f"``{item['unit']}``", f"``{item['domain']}``", item["flops"], f"{item['leaf_mw']:.3f}",
                     f"{item['clock_mw']:.3f}", f"{item['flop_mw']:.3f}"])
    unmapped = source["unmapped"]
    if unmapped["flops"]:
        body.append([level, "not mapped", "", unmapped["flops"], f"{unmapped['leaf_mw']:.3f}",
                     f"{unmapped['clock_mw']:.3f}", f"{unmapped['flop_mw']:.3f}"])
if body:
    text += list_table("Clock and flop power by unit in the release 1.0 sign-off instances",
                       ["Level", "Unit", "Clock", "Flops", "Clock share below the gate (mW)",
                        "Clock share, whole tree (mW)", "Flop power (mW)"], body)

# REGISTERS OUTSIDE THE GROUPS
# Registers of the core clock that are in no group, sorted into the plan's exclusions and the rest. Enabled
# registers of 8 flops or more outside the plan are listed with what a gate of their own would save.
ungated = {level: [] for level in ("lane", "chip")}
outside = {level: [] for level in ("lane", "chip")}
for level in ("lane", "chip"):
    figures = RELEASE_10[level]
    average = (figures["clock"] + figures["flops"]) / figures["flop_count"]
    grouped = {index for g in duty[level]["groups"] for index in g["cells"]}
    registers = {}
    for item in duty[level]["cells"]:
        if item["part"] != level or item["domain"] != "clk_core" or item["index"] in grouped:
            continue
        entry = registers.setdefault((item["module"], item["base"]), {"flops": 0, "weighted": 0.0, "enabled": True})
        entry["flops"] += item["bits"]
        entry["weighted"] += item["bits"] * item["duty"]
        entry["enabled"] = entry["enabled"] and bool(item["enable_net"])
    for (unit, base), entry in sorted(registers.items()):
        duty_mean = entry["weighted"] / entry["flops"]
        reasons = [u.reason for u in plan.UNGATED if u.level == level and re.fullmatch(u.pattern, base)]
        if re.fullmatch(plan.SYNCHRONIZERS, base):
            reasons.append("synchronizer and reset synchronizer stages")
        if reasons:
            ungated[level].append((unit, base, entry["flops"], duty_mean, reasons[0]))
        elif entry["enabled"] and entry["flops"] >= MIN_FLOPS and duty_mean < 0.5:
            gain = entry["flops"] * (1 - duty_mean) * average \
                - math.ceil(entry["flops"] / GATE_SIZE) * GATE_FLOPS * average
            if gain > 0:
                outside[level].append((unit, base, entry["flops"], duty_mean, gain))

body = []
for level in ("lane", "chip"):
    reasons = {}
    for unit, base, flops, duty_mean, reason in ungated[level]:
        entry = reasons.setdefault((unit, reason), [[], 0, 0.0])
        entry[0].append(f"``{base.split('.')[-1]}``")
        entry[1] += flops
        entry[2] += flops * duty_mean
    for (unit, reason), (names, flops, weighted) in reasons.items():
        body.append([level, f"``{unit}``", ", ".join(sorted(set(names))), flops, f"{weighted / flops:.3f}", reason])
text += list_table("Registers that the plan leaves ungated", ["Level", "Unit", "Registers", "Flops", "Bench duty",
                                                               "Reason"], body)

body = []
for level in ("lane", "chip"):
    for unit, base, flops, duty_mean, gain in outside[level]:
        body.append([level, f"``{unit}``", f"``{base}``", flops, f"{duty_mean:.4f}", f"{gain:.2f}"])
text += list_table("Enabled registers outside the plan's groups, not counted in the estimate",
                   ["Level", "Unit", "Register", "Flops", "Bench duty", "Saving of its own gate, plan's formula (mW)"],
                   body)

open(f"{out_dir}/estimate.rst", "w").write("\n".join(text))
json.dump({"estimates": estimates, "totals": totals, "sources": sources, "outside": outside, "ungated": ungated},
          open(f"{out_dir}/estimate.json", "w"), indent=1)

# SUMMARY
for level in ("lane", "chip"):
    print(f"ESTIMATE {level}: clock and flop power from {sources[level]}")
    print(f"  {'unit':14} {'group':18} {'flops':>5} {'gates':>5} {'duty':>7} {'saving':>7} {'formula':>7}  note")
    for row in estimates[level]:
        note = row["left_out"] or row.get("note", "")
        if not note and row["kind"] == "plan":
            note = f"plan's enable, release 1.0 loads outside it in {row['misses']:.4f} of cycles"
        print(f"  {row['unit']:14} {row['name']:18} {row['flops']:5d} {row['gates']:5d} {row['duty']:7.4f} "
              f"{row['saving']:7.3f} {row['plan_saving']:7.3f}  {note}")
for level in ("lane", "chip"):
    before, after = totals["saving"][level]
    formula = totals["plan_saving"][level][1]
    print(f"ESTIMATE {level}: {before:.2f} mW before, {after:.2f} mW after ({sources[level]}), "
          f"{formula:.2f} mW by the plan's formula, goal {GOALS[level]:.1f} mW")
print(f"ESTIMATE: tables in {out_dir}/estimate.rst")
