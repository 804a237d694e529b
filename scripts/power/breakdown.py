#!/usr/bin/env python3
# Usage: breakdown.py LEVEL INSTANCES.tsv NETLIST.v DUTY_DIR REPORT.json OUT.json [RUN]
# INSTANCES.tsv is sign-off's power/instances.tsv, NETLIST.v the final netlist of the same build, DUTY_DIR the
# output of load_duty.sh for the level, REPORT.json sign-off's report of that power run (or - for none), and RUN
# names that run in the tables.
import collections
import json
import re
import sys

FLOP = re.compile(r"sg13g2_s?df")
MACRO = re.compile(r"RM_IHPSG13|dpp_lane")
PAD = re.compile(r"sg13g2_IOPad")
CLOCK_CELL = re.compile(r"sg13g2_(buf|clkbuf|inv|clkinv|dlygate|mux2|slgcp|lgcp)")
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK", "clk_core"}


def fail(message):
    sys.exit(f"breakdown: {message}")


level, instances_path, netlist_path, duty_dir, report_path, out_path = sys.argv[1:7]
run = sys.argv[7] if len(sys.argv) > 7 else f"the sign-off instances in {instances_path}"


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


# NETLIST
# Each statement "CELL NAME (.PIN(NET), ...);" of the structural netlist becomes an instance.
text = open(netlist_path).read()
instances = {}
statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
for chunk in text.split(";"):
    match = statement.match(chunk)
    if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
        continue
    cell, name, body = match.groups()
    instances[plain(name)] = {"cell": cell, "pins": {pin: plain(net) for pin, net in connection.findall(body)}}
if not instances:
    fail(f"no instances in {netlist_path}")

drivers = {}
sinks = collections.defaultdict(list)
for name, instance in instances.items():
    for pin, net in instance["pins"].items():
        if pin in ("X", "Y", "Q", "GCLK", "p2c", "Q_N"):
            drivers[net] = name
        else:
            sinks[net].append((name, pin))

# POWER OF EACH INSTANCE
# The columns are found by their header. Without a unit in the header, the unit is the one that brings the sum
# to sign-off's power_mw within 10%.
report = json.load(open(report_path)) if report_path != "-" else {}
figures = report.get("figures", {})
rows = [line.rstrip("\n").split("\t") for line in open(instances_path) if line.strip() and not line.startswith("#")]
if len(rows) < 2:
    fail(f"{instances_path} has no rows")
header = [field.strip().lower() for field in rows[0]]


def column(*words):
    for index, field in enumerate(header):
        if any(re.fullmatch(rf"{word}(_power)?(_mw|_uw|_nw|_w|\s*\((mw|uw|nw|w)\))?", field) for word in words):
            return index
    return None


name_column = column("instance", "inst", "name")
total_column = column("total", "power")
parts = [column(word) for word in ("internal", "switching", "leakage")]
if name_column is None or (total_column is None and None in parts):
    fail(f"{instances_path}: no instance and power columns in the header {rows[0]}")
unit_field = header[total_column if total_column is not None else parts[0]]
scale = None
for unit, factor in (("mw", 1.0), ("uw", 1e-3), ("nw", 1e-6), ("w", 1e3)):
    if re.search(rf"(^|[_\s(]){unit}\)?$", unit_field):
        scale = factor
        break


def value(row):
    if total_column is not None:
        return float(row[total_column])
    return sum(float(row[i]) for i in parts)


power = {}
try:
    for row in rows[1:]:
        power[plain(row[name_column])] = value(row)
except (ValueError, IndexError) as error:
    fail(f"{instances_path}: unread row ({error})")
if scale is None:
    target = figures.get("power_mw")
    if not target:
        fail(f"{instances_path} gives no power unit, and there is no power_mw to find it from")
    total = sum(power.values())
    for factor in (1.0, 1e-3, 1e3, 1e-6):
        if abs(total * factor - target) <= 0.1 * target:
            scale = factor
            break
    if scale is None:
        fail(f"{instances_path} sums to {total:g} in its own unit, which matches power_mw {target} in no unit")
power = {name: watts * scale for name, watts in power.items()}
missing = [name for name, instance in instances.items()
           if (FLOP.match(instance["cell"]) or CLOCK_CELL.match(instance["cell"])) and name not in power]
flop_count = sum(1 for instance in instances.values() if FLOP.match(instance["cell"]))
if len(missing) > 0.02 * flop_count:
    fail(f"{len(missing)} flops and clock cells of the netlist are not in {instances_path}, e.g. {missing[0]}")

# CLOCK NETWORK
# Every cell on a path from a clock root to a register or macro clock pin, traced back from the pins.
flops = {name for name, instance in instances.items() if FLOP.match(instance["cell"])}
clock_cells = set()
leaf_of = {}
for name in flops | {n for n, i in instances.items() if MACRO.match(i["cell"])}:
    for pin, net in instances[name]["pins"].items():
        if pin not in CLOCK_PINS:
            continue
        if name in flops:
            leaf_of[name] = drivers.get(net)
        while net in drivers and CLOCK_CELL.match(instances[drivers[net]]["cell"]) and drivers[net] not in clock_cells:
            driver = drivers[net]
            clock_cells.add(driver)
            pins = instances[driver]["pins"]
            net = pins.get("A", pins.get("A0", pins.get("CLK")))
# Dummy loads that the tree builder hangs on its nets for balance drive nothing, so they are found from the nets.
clock_nets = {pins.get("X", pins.get("Y")) for pins in (instances[c]["pins"] for c in clock_cells)}
for net in clock_nets:
    for name, pin in sinks.get(net, []):
        pins = instances[name]["pins"]
        if CLOCK_CELL.match(instances[name]["cell"]) and not pins.get("X", pins.get("Y")):
            clock_cells.add(name)
leaves = {leaf for leaf in leaf_of.values() if leaf in clock_cells}
leaf_loads = collections.Counter(leaf for leaf in leaf_of.values() if leaf in leaves)
upper = sum(power.get(cell, 0.0) for cell in clock_cells - leaves)
clock_total = sum(power.get(cell, 0.0) for cell in clock_cells)

# FLOPS TO REGISTERS
# The flop's Q net, or its instance name before "$", is looked up among the public names of the register bits,
# with "/" read as the hierarchy separator where synthesis kept the hierarchy in names.
design = json.load(open(f"{duty_dir}/design.json"))
netlist = json.load(open(f"{duty_dir}/registers.json"))
duty = json.load(open(f"{duty_dir}/duty.json"))
top = design["modules"][netlist["top"]]
bit_cell = {}
for register in netlist["registers"]:
    cell = top["cells"][register["cell"]]
    for bit in cell["connections"]["Q"]:
        bit_cell[bit] = register["index"]
alias = {}
for name, wire in top["netnames"].items():
    if wire["hide_name"]:
        continue
    width = len(wire["bits"])
    offset = wire.get("offset", 0)
    for position, bit in enumerate(wire["bits"]):
        if bit in bit_cell:
            index = offset + (width - 1 - position if wire.get("upto") else position)
            alias.setdefault(f"{name}[{index}]", bit_cell[bit])
            if width == 1 and offset == 0:
                alias.setdefault(name, bit_cell[bit])
group_of = {}
for group in duty["groups"]:
    for index in group["cells"]:
        group_of[index] = group["name"]
cells = duty["cells"]

flop_rows = []
unmapped = []
for name in sorted(flops):
    instance = instances[name]
    key = instance["pins"].get("Q", "").replace("/", ".")
    index = alias.get(key)
    if index is None and "$" in name:
        index = alias.get(name.split("$")[0].replace("/", "."))
    leaf = leaf_of.get(name)
    leaf_share = power.get(leaf, 0.0) / leaf_loads[leaf] if leaf in leaves else 0.0
    row = {"instance": name, "power": power.get(name, 0.0), "leaf_share": leaf_share,
           "upper_share": upper / len(flops)}
    if index is None:
        unmapped.append(row)
        continue
    row.update({"unit": cells[index]["module"], "domain": cells[index]["domain"],
                "group": group_of.get(index, "")})
    flop_rows.append(row)
if len(unmapped) > 0.1 * len(flops):
    fail(f"{len(unmapped)} of {len(flops)} flops could not be mapped to a register, e.g. {unmapped[0]['instance']}")


def totals(selected):
    return {"flops": len(selected), "flop_mw": sum(r["power"] for r in selected),
            "leaf_mw": sum(r["leaf_share"] for r in selected),
            "clock_mw": sum(r["leaf_share"] + r["upper_share"] for r in selected)}


by_unit = collections.defaultdict(list)
by_group = collections.defaultdict(list)
for row in flop_rows:
    by_unit[(row["domain"], row["unit"])].append(row)
    if row["group"]:
        by_group[row["group"]].append(row)

macros = sum(p for n, p in power.items() if n in instances and MACRO.match(instances[n]["cell"]))
lanes = sum(p for n, p in power.items() if n in instances and instances[n]["cell"] == "dpp_lane")
pads = sum(p for n, p in power.items() if n in instances and PAD.match(instances[n]["cell"]))
flop_total = sum(power.get(name, 0.0) for name in flops)
result = {
    "level": level,
    "instances": instances_path,
    "run": run,
    "netlist": netlist_path,
    "figures": {key: figures.get(key) for key in ("power_mw", "clock_power_mw", "sequential_power_mw",
                                                  "macro_power_mw", "pad_power_mw")},
    "total_mw": sum(power.values()),
    "flops": len(flops),
    "flop_mw": flop_total,
    "clock_mw": clock_total,
    "clock_leaf_mw": clock_total - upper,
    "clock_cells": len(clock_cells),
    "leaf_cells": len(leaves),
    "macro_mw": macros,
    "lane_mw": lanes,
    "pad_mw": pads,
    "unmapped": totals(unmapped),
    "units": [dict(domain=d, unit=u, **totals(r)) for (d, u), r in sorted(by_unit.items())],
    "groups": {name: totals(r) for name, r in sorted(by_group.items())},
}
json.dump(result, open(out_path, "w"), indent=1)

print(f"BREAKDOWN {level}: {len(instances)} instances, {len(power)} with power, total {result['total_mw']:.2f} mW")
print(f"  flops {len(flops)}: {flop_total:.2f} mW (sign-off sequential {figures.get('sequential_power_mw')})")
print(f"  clock network {len(clock_cells)} cells: {clock_total:.2f} mW, of which {len(leaves)} leaf cells "
      f"{clock_total - upper:.2f} mW (sign-off clock {figures.get('clock_power_mw')})")
print(f"  macros {macros:.2f} mW, pads {pads:.2f} mW, unmapped flops {len(unmapped)}")
print(f"  {'domain':8} {'unit':18} {'flops':>6} {'flop mW':>8} {'leaf mW':>8} {'clock mW':>8}")
for item in result["units"]:
    print(f"  {item['domain']:8} {item['unit']:18} {item['flops']:6d} {item['flop_mw']:8.3f} {item['leaf_mw']:8.3f} "
          f"{item['clock_mw']:8.3f}")
