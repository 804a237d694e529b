#!/usr/bin/env python3
# Usage: duty_table.py LEVEL REGISTERS.json RUN.log OUT_DIR COMMIT PLUSARGS WINDOW_TEXT
import collections
import json
import re
import sys


def fail(message):
    sys.exit(f"duty_table: {message}")


level, registers_path, log_path, out_dir, commit, plusargs, window_text = sys.argv[1:8]
netlist = json.load(open(registers_path))
lines = open(log_path, errors="replace").read().splitlines()

# RUN VERDICT
# The counts mean nothing unless the locked bench passed on the netlist, and every counter printed.
if not any(line.strip() == "BENCH PASS" for line in lines):
    fail(f"{log_path} has no BENCH PASS")
if any("BENCH FAIL" in line for line in lines):
    fail(f"{log_path} has a BENCH FAIL")
if "DUTY END" not in (line.strip() for line in lines):
    fail(f"{log_path} has no DUTY END, so the counters did not print")

edges, loads, changes, enables, misses = {}, {}, {}, {}, {}
for line in lines:
    fields = line.split()
    if len(fields) < 2 or fields[0] != "DUTY":
        continue
    if fields[1] == "EDGES" and len(fields) == 4:
        edges[int(fields[2])] = int(fields[3])
    elif fields[1] == "LOADS" and len(fields) == 5:
        loads[int(fields[2])] = int(fields[3])
        changes[int(fields[2])] = int(fields[4])
    elif fields[1] == "GROUP" and len(fields) == 5:
        enables[int(fields[2])] = int(fields[3])
        misses[int(fields[2])] = int(fields[4])
    elif fields[1] != "END":
        fail(f"unread line in {log_path}: {line}")

missing = [r["register"] for r in netlist["registers"] if r["index"] not in loads]
missing += [g["name"] for g in netlist["groups"] if g["index"] not in enables]
if missing:
    fail(f"{len(missing)} counters did not print, the first {missing[0]}")
for number, clock in enumerate(netlist["clocks"]):
    if not edges.get(number):
        fail(f"no {clock['edge']} edge of {clock['net'].strip()} was counted")

# CELLS
cells = []
for register in netlist["registers"]:
    count = edges[register["clock_index"]]
    cell = dict(register)
    cell["base"] = re.sub(r"\[\d+(:\d+)?\]$", "", register["register"])
    cell["part"] = "lanes" if level == "chip" and register["instance"].startswith("u_lane") else level
    cell["edges"] = count
    cell["loads"] = loads[register["index"]]
    cell["changes"] = changes[register["index"]]
    cell["duty"] = cell["loads"] / count
    cell["change"] = cell["changes"] / count
    if cell["loads"] > count or cell["changes"] > cell["loads"]:
        fail(f"counts of {register['register']} are not consistent")
    cells.append(cell)
groups = []
for group in netlist["groups"]:
    count = edges[group["clock_index"]]
    members = [cells[index] for index in group["members"]]
    flops = sum(c["bits"] for c in members)
    if misses[group["index"]] and group["kind"] == "rtl":
        fail(f"group {group['name']}: a register changed in {misses[group['index']]} cycles with the enable false")
    groups.append({"name": group["name"], "kind": group["kind"], "flops": flops,
                   "misses": misses[group["index"]] / count,
                   "registers": sorted({c["base"] for c in members}), "cells": [c["index"] for c in members],
                   "enable_duty": enables[group["index"]] / count,
                   "register_duty": sum(c["bits"] * c["duty"] for c in members) / flops,
                   "change": sum(c["bits"] * c["change"] for c in members) / flops})

core_edges = max(edges[c["clock_index"]] for c in cells if c["domain"] == "clk_core")
json.dump({"level": level, "commit": commit, "plusargs": plusargs, "window": window_text,
           "core_edges": core_edges, "cells": cells, "groups": groups},
          open(f"{out_dir}/duty.json", "w"), indent=1)

# REGISTERS
by_register = collections.OrderedDict()
for cell in cells:
    by_register.setdefault((cell["part"], cell["module"], cell["base"], cell["domain"]), []).append(cell)
with open(f"{out_dir}/registers.tsv", "w") as out:
    out.write("part\tunit\tregister\tdomain\tflops\tloads\tenable\tduty\tchange\n")
    for (part, unit, base, domain), group in by_register.items():
        flops = sum(c["bits"] for c in group)
        duty = sum(c["bits"] * c["duty"] for c in group) / flops
        change = sum(c["bits"] * c["change"] for c in group) / flops
        kinds = {"enable" if c["enable_net"] else "every cycle" for c in group}
        enables = sorted({c["enable_net"] for c in group if c["enable_net"]})
        out.write(f"{part}\t{unit}\t{base}\t{domain}\t{flops}\t{'/'.join(sorted(kinds))}\t"
                  f"{' '.join(enables)}\t{duty:.4f}\t{change:.4f}\n")

# UNITS
by_unit = collections.OrderedDict()
for cell in sorted(cells, key=lambda c: (c["part"], c["domain"] != "clk_core", c["domain"], c["module"])):
    by_unit.setdefault((cell["part"], cell["domain"], cell["module"]), []).append(cell)
rows = []
for (part, domain, unit), group in by_unit.items():
    flops = sum(c["bits"] for c in group)
    every = sum(c["bits"] for c in group if not c["enable_net"])
    duty = sum(c["bits"] * c["duty"] for c in group) / flops
    change = sum(c["bits"] * c["change"] for c in group) / flops
    rows.append((part, domain, unit, flops, every, duty, change))
with open(f"{out_dir}/units.tsv", "w") as out:
    out.write("part\tdomain\tunit\tflops\tevery_cycle\tduty\tchange\n")
    for row in rows:
        out.write("\t".join(str(v) if not isinstance(v, float) else f"{v:.4f}" for v in row) + "\n")

print(f"DUTY {level}: commit {commit}, run '{plusargs}', {window_text}, {core_edges} clk_core edges")
print(f"{'part':6} {'domain':8} {'unit':18} {'flops':>6} {'every':>6} {'duty':>6} {'change':>6}")
for part, domain, unit, flops, every, duty, change in rows:
    print(f"{part:6} {domain:8} {unit:18} {flops:6d} {every:6d} {duty:6.3f} {change:6.3f}")
for part in sorted({row[0] for row in rows}):
    for domain in sorted({row[1] for row in rows if row[0] == part}):
        total = sum(row[3] for row in rows if row[:2] == (part, domain))
        weighted = sum(row[3] * row[5] for row in rows if row[:2] == (part, domain)) / total
        print(f"{part:6} {domain:8} {'total':18} {total:6d} {'':6} {weighted:6.3f}")
print(f"DUTY {level}: tables in {out_dir}")
