#!/usr/bin/env python3
# Usage: netlist_monitor.py DESIGN.json NETLIST.v GROUPS.tsv OUT.v REGISTERS.json
# DESIGN.json and NETLIST.v come from one Yosys session (write_json, then write_verilog -norename), so every net
# name of the JSON is declared in the netlist. GROUPS.tsv has a line for each gate group: name, register pattern,
# an enable expression or nothing, and the expression's kind (rtl or plan).
import json
import re
import sys

EVERY_CYCLE = {"$dff", "$adff", "$sdff", "$aldff", "$dffsr"}
ENABLED = {"$dffe", "$adffe", "$sdffe", "$sdffce", "$aldffe", "$dffsre"}


def fail(message):
    sys.exit(f"netlist_monitor: {message}")


def parameter(cell, name):
    value = cell["parameters"].get(name)
    if value is None:
        fail(f"cell {cell['name']} has no parameter {name}")
    return int(value, 2) if isinstance(value, str) else int(value)


design_path, netlist_path, groups_path, out_path, registers_path = sys.argv[1:6]
design = json.load(open(design_path))
tops = [name for name, module in design["modules"].items() if int(module["attributes"].get("top", "0"), 2)]
if len(tops) != 1:
    fail(f"{design_path} has {len(tops)} top modules, not one")
top = tops[0]
module = design["modules"][top]
for name, cell in module["cells"].items():
    cell["name"] = name

# NET NAMES
names = {}
wires = {}
for name, wire in module["netnames"].items():
    width = len(wire["bits"])
    offset = wire.get("offset", 0)
    upto = wire.get("upto", 0)
    wires[name] = wire
    for position, bit in enumerate(wire["bits"]):
        if isinstance(bit, str):
            continue
        index = offset + (width - 1 - position if upto else position)
        scalar = width == 1 and offset == 0
        names.setdefault(bit, []).append((wire["hide_name"], -width, name, None if scalar else index))
for choices in names.values():
    choices.sort()


def verilog(bit):
    if isinstance(bit, str):
        if bit in "01":
            return f"1'b{bit}"
        fail(f"undriven bit '{bit}' in a load condition")
    if bit not in names:
        fail(f"net {bit} has no name in {design_path}")
    _, _, name, index = names[bit][0]
    text = "\\" + name + " "
    return text if index is None else f"{text}[{index}]"


def vector(bits):
    return "{" + ", ".join(verilog(bit) for bit in reversed(bits)) + "}"


def prefix(name):
    return name.rsplit(".", 1)[0] if "." in name.split("[")[0] else ""


# A register is named after the wire of the instance whose source file made it, since a register that leaves its
# unit through a port is also known by the names of the wires that it drives.
owners = {}
for name, cell in module["cells"].items():
    if name.startswith("$driver$"):
        owners[prefix(name[len("$driver$"):])] = cell["attributes"].get("src", "").split(":")[0]


def public_name(bits, source=None):
    choices = []
    for hidden, width, name, index in names.get(bits[0], []):
        if hidden:
            continue
        owned = 0 if source and owners.get(prefix(name)) == source else 1
        exact = 0 if set(wires[name]["bits"]) == set(bits) else 1
        choices.append((owned, exact, -name.count("."), width, name, index))
    if not choices:
        return names[bits[0]][0][2] if bits[0] in names else f"net{bits[0]}"
    name, index = min(choices)[4:]
    if index is None or len(bits) == 1:
        return name if index is None else f"{name}[{index}]"
    last = [i for h, _, n, i in names.get(bits[-1], []) if n == name]
    if last and last[0] != index:
        return f"{name}[{last[0]}:{index}]"
    return f"{name}[{index}]"


# DRIVERS
drivers = {}
for cell in module["cells"].values():
    for port, direction in cell.get("port_directions", {}).items():
        if direction == "output":
            for bit in cell["connections"][port]:
                drivers[bit] = (cell, port)
inputs = {}
for name, port in module["ports"].items():
    if port["direction"] == "input":
        for bit in port["bits"]:
            inputs[bit] = name


# CLOCK DOMAINS
# A clock is traced back through buffers, the functional input of clock multiplexers (scan_mode is 0 in the
# workload runs) and input pads, to a top port or to the register that divides it.
def clock_source(bit):
    for _ in range(64):
        if bit in inputs:
            return "port", inputs[bit]
        if bit not in drivers:
            fail(f"clock net {verilog(bit)}has no driver")
        cell, port = drivers[bit]
        kind = cell["type"]
        if kind in EVERY_CYCLE or kind in ENABLED:
            return "register", public_name(cell["connections"]["Q"])
        if re.match(r"sg13g2_(buf|clkbuf|dlygate)", kind) or kind in ("$buf", "$pos"):
            bit = cell["connections"]["A"][0]
        elif re.match(r"sg13g2_mux2", kind):
            bit = cell["connections"]["A0"][0]
        elif re.match(r"sg13g2_IOPadIn", kind):
            bit = cell["connections"]["pad"][0]
        else:
            fail(f"clock net {verilog(bit)}is driven by a {kind} cell ({cell['name']}), which is not traced")
    fail(f"clock net {verilog(bit)}does not end at a port or a register")


def domain(source, net):
    kind, name = source
    if kind == "port" and re.fullmatch(r"clk_core(_pad)?", name):
        return "clk_core"
    if kind == "port" and re.fullmatch(r"adc\d?_clk(_pad)?", name):
        return "clk_adc"
    if kind == "register" and "clk_ro" in net:
        return "clk_ro"
    fail(f"clock {net.strip()} from {kind} {name} belongs to no known domain")


# REGISTERS
registers = []
for cell in module["cells"].values():
    kind = cell["type"]
    if kind.startswith("$") and ("ff" in kind or "latch" in kind or kind in ("$sr", "$mem", "$mem_v2")) \
            and kind not in EVERY_CYCLE | ENABLED:
        fail(f"cell {cell['name']} of type {kind} is not a register that this count handles")
    if kind not in EVERY_CYCLE | ENABLED:
        continue
    clock = cell["connections"]["CLK"]
    if len(clock) != 1:
        fail(f"cell {cell['name']} has a clock of {len(clock)} bits")
    load = None
    enable_net = ""
    if kind in ENABLED:
        enable = cell["connections"]["EN"]
        if len(enable) != 1:
            fail(f"cell {cell['name']} has an enable of {len(enable)} bits")
        load = f"({verilog(enable[0])}== 1'b{parameter(cell, 'EN_POLARITY')})"
        if kind == "$sdffe":
            reset = cell["connections"]["SRST"][0]
            load = f"({load} || ({verilog(reset)}== 1'b{parameter(cell, 'SRST_POLARITY')}))"
        enable_net = public_name(enable)
    change = f"({vector(cell['connections']['D'])} != {vector(cell['connections']['Q'])})"
    source_file = cell["attributes"].get("src", "").split(":")[0]
    register = public_name(cell["connections"]["Q"], source_file)
    registers.append({
        "index": len(registers),
        "cell": cell["name"],
        "type": kind,
        "register": register,
        "instance": prefix(register),
        "module": source_file.rsplit("/", 1)[-1].rsplit(".", 1)[0],
        "bits": parameter(cell, "WIDTH"),
        "clock": verilog(clock[0]),
        "edge": "posedge" if parameter(cell, "CLK_POLARITY") else "negedge",
        "domain": domain(clock_source(clock[0]), verilog(clock[0])),
        "enable_net": enable_net,
        "load": load,
        "change": f"({load} && {change})" if load else change,
    })
if not registers:
    fail(f"{top} has no register cells")

# GATE GROUPS
# A group's enable is the OR of its registers' load conditions, unless the group gives its own expression, with
# {net} for each net, where Yosys found no enable that the RTL has. Every edge at which a register of the group
# changes while the enable is false is counted as a miss.
groups = []
taken = {}
for number, line in enumerate(open(groups_path)):
    if not line.strip() or line.startswith("#"):
        continue
    fields = line.rstrip("\n").split("\t")
    if len(fields) != 4:
        fail(f"{groups_path} line {number + 1} has {len(fields)} fields, not 4")
    name, pattern, expression, kind = fields
    members = [r for r in registers if re.fullmatch(pattern, r["register"])
               or re.fullmatch(pattern, re.sub(r"\[\d+(:\d+)?\]$", "", r["register"]))]
    if not members:
        fail(f"group {name}: no register matches {pattern}")
    for member in members:
        if member["index"] in taken:
            fail(f"group {name}: {member['register']} is already in group {taken[member['index']]}")
        taken[member["index"]] = name
    clocks_used = {(m["clock"], m["edge"]) for m in members}
    if len(clocks_used) != 1:
        fail(f"group {name}: its registers have {len(clocks_used)} clocks")

    def net(match):
        wanted = match.group(1)
        base, _, index = wanted.partition("[")
        if wanted in wires:
            return vector(wires[wanted]["bits"])
        if index and base in wires:
            return "\\" + base + " [" + index
        fail(f"group {name}: no net {wanted} in {top}")

    if expression:
        enable = "(" + re.sub(r"\{([^{}]+)\}", net, expression) + ")"
    elif all(m["load"] for m in members):
        enable = "(" + " || ".join(sorted({m["load"] for m in members})) + ")"
    else:
        enable = "1'b1"
    clock, edge = clocks_used.pop()
    groups.append({"index": len(groups), "name": name, "clock": clock, "edge": edge,
                   "kind": kind if expression else "rtl",
                   "members": [m["index"] for m in members], "enable": enable,
                   "miss": "(" + " || ".join(m["change"] for m in members) + f") && !{enable}"})

# COUNTERS
clocks = sorted({(item["clock"], item["edge"]) for item in registers + groups})
count = len(registers)
slots = max(len(groups), 1)
lines = ["", "  // LOAD COUNTERS",
         f"  longint unsigned duty_loads [0:{count - 1}];",
         f"  longint unsigned duty_changes [0:{count - 1}];",
         f"  longint unsigned duty_enables [0:{slots - 1}];",
         f"  longint unsigned duty_misses [0:{slots - 1}];",
         f"  longint unsigned duty_edges [0:{len(clocks) - 1}];",
         "  real duty_from_ns = 0.0;",
         "  real duty_to_ns = 1.0e30;",
         "  initial begin",
         "    void'($value$plusargs(\"duty_from_ns=%f\", duty_from_ns));",
         "    void'($value$plusargs(\"duty_to_ns=%f\", duty_to_ns));",
         f"    for (int i = 0; i < {count}; i++) begin duty_loads[i] = 0; duty_changes[i] = 0; end",
         f"    for (int i = 0; i < {slots}; i++) begin duty_enables[i] = 0; duty_misses[i] = 0; end",
         f"    for (int i = 0; i < {len(clocks)}; i++) duty_edges[i] = 0;",
         "  end"]
for number, (clock, edge) in enumerate(clocks):
    lines += [f"  always @({edge} {clock})",
              "    if ($realtime >= duty_from_ns && $realtime <= duty_to_ns) begin",
              f"      duty_edges[{number}] = duty_edges[{number}] + 1;"]
    for item in registers:
        if (item["clock"], item["edge"]) != (clock, edge):
            continue
        item["clock_index"] = number
        index = item["index"]
        if item["load"]:
            lines.append(f"      if {item['load']} duty_loads[{index}] = duty_loads[{index}] + 1;")
        else:
            lines.append(f"      duty_loads[{index}] = duty_loads[{index}] + 1;")
        lines.append(f"      if {item['change']} duty_changes[{index}] = duty_changes[{index}] + 1;")
    for item in groups:
        if (item["clock"], item["edge"]) != (clock, edge):
            continue
        item["clock_index"] = number
        index = item["index"]
        lines.append(f"      if {item['enable']} duty_enables[{index}] = duty_enables[{index}] + 1;")
        lines.append(f"      if ({item['miss']}) duty_misses[{index}] = duty_misses[{index}] + 1;")
    lines.append("    end")
lines += ["  final begin",
          f"    for (int i = 0; i < {len(clocks)}; i++) $display(\"DUTY EDGES %0d %0d\", i, duty_edges[i]);",
          f"    for (int i = 0; i < {count}; i++)",
          "      $display(\"DUTY LOADS %0d %0d %0d\", i, duty_loads[i], duty_changes[i]);",
          f"    for (int i = 0; i < {len(groups)}; i++)",
          "      $display(\"DUTY GROUP %0d %0d %0d\", i, duty_enables[i], duty_misses[i]);",
          "    $display(\"DUTY END\");",
          "  end", ""]

# NETLIST
text = open(netlist_path).read()
start = re.search(rf"^module {re.escape(top)}\s*\(", text, re.M)
if not start:
    fail(f"{netlist_path} has no module {top}")
end = text.find("\nendmodule", start.end())
if end < 0:
    fail(f"module {top} in {netlist_path} has no endmodule")
with open(out_path, "w") as out:
    out.write("`timescale 1ns/1ps\n" + text[:end] + "\n".join(lines) + text[end:])
for item in registers + groups:
    for key in ("load", "change", "enable", "miss"):
        item.pop(key, None)
json.dump({"top": top, "clocks": [{"net": c, "edge": e} for c, e in clocks], "registers": registers,
           "groups": groups}, open(registers_path, "w"), indent=1)
print(f"netlist_monitor: {len(registers)} register cells, {sum(r['bits'] for r in registers)} flops, "
      f"{len(groups)} gate groups, {len(clocks)} clock nets")
