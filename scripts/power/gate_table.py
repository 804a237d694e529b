#!/usr/bin/env python3
# Usage: gate_table.py measure LEVEL WORK_DIR NETLIST|- RUN.json
#        gate_table.py write OUT_DIR LANE_DIR CHIP_DIR
# WORK_DIR holds hier.json and flat.json from gate_table.sh's Yosys session, run.log of the counting build's
# workload run and source/, the copy of the tree that both read.
import collections
import json
import os
import re
import sys
import tomllib

GATE_FLOPS = 4             # a gate's clock pin and latch in flops' worth, as estimate.py counts them
GATE_SIZE = 64             # flops below one gate in the plan
FLOP_TYPES = {"$dff", "$adff", "$aldff", "$sdff", "$dffe", "$adffe", "$aldffe", "$sdffe", "$sdffce", "$dffsr",
              "$dffsre", "$ff"}
NETLIST_FLOP = re.compile(r"sg13g2_s?df")


def fail(message):
    sys.exit(f"gate_table: {message}")


def load_json(path):
    try:
        return json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"cannot read {path} ({error})")


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def unit_of_file(path):
    return os.path.basename(path.split(":")[0]).rsplit(".", 1)[0] if path else ""


# CLOCK DOMAINS
# A clock is traced back through buffers, the functional input of clock multiplexers (scan_mode is 0 in the
# workload) and input pads, to a gate, a top port or the register that divides it.
def domain_name(kind, name):
    if kind == "port" and re.fullmatch(r"clk_core(_pad)?", name):
        return "clk_core"
    if kind == "port" and re.fullmatch(r"adc\d?_clk(_pad)?", name):
        return "clk_adc"
    if kind == "register" and re.search(r"ro_div|clk_ro", name):
        return "clk_ro"
    fail(f"clock from {kind} {name} belongs to no known domain")


def trace(start, step, gates):
    net = start
    for _ in range(64):
        if net in gates:
            return "gate", gates[net]
        found = step(net)
        if found[0] != "next":
            return found
        net = found[1]
    fail(f"clock net {start} does not end at a gate, a port or a register")


def measure_rtl(work, top):
    hier = load_json(f"{work}/hier.json")["modules"]
    flat = load_json(f"{work}/flat.json")["modules"]
    if top not in flat:
        fail(f"{work}/flat.json has no module {top}")
    module = flat[top]

    # GATE INSTANCES
    # Each clock_gate instance is a module of its own in the kept hierarchy, named after its path, and its parent
    # module's cell gives the file and line of the instantiation.
    gates = {}
    for name in hier:
        if name.startswith(f"clock_gate${top}."):
            gates[name.split("$", 1)[1][len(top) + 1:]] = {"module": name}
    if not gates:
        fail(f"{top} has no clock_gate instance")
    for parent, body in hier.items():
        for cell in body.get("cells", {}).values():
            for path, gate in gates.items():
                if cell["type"] == gate["module"]:
                    gate["unit"] = parent.split("$", 1)[0]
                    gate["src"] = cell["attributes"].get("src", "")
    for path, gate in gates.items():
        if "src" not in gate:
            fail(f"no parent module instantiates clock_gate {path}")

    # DRIVERS
    drivers = {}
    for name, cell in module["cells"].items():
        cell["name"] = name
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    drivers[bit] = (cell, port)
    inputs = {bit: name for name, port in module["ports"].items() if port["direction"] == "input"
              for bit in port["bits"]}
    netnames = {}
    for name, wire in module["netnames"].items():
        if not wire["hide_name"]:
            for bit in wire["bits"]:
                netnames.setdefault(bit, name)

    cell_gates = {}
    for name, cell in module["cells"].items():
        if cell["type"].startswith("sg13g2_slgcp") or cell["type"].startswith("sg13g2_lgcp"):
            path = name.rsplit(".", 1)[0]
            if path not in gates:
                fail(f"gate cell {name} is not inside a clock_gate instance")
            gates[path]["clock"] = cell["connections"]["CLK"][0]
            cell_gates[cell["connections"]["GCLK"][0]] = path
    missing = [path for path, gate in gates.items() if "clock" not in gate]
    if missing:
        fail(f"clock_gate {missing[0]} holds no gate cell")

    def step(bit):
        if isinstance(bit, str):
            fail(f"clock tied to constant {bit}")
        if bit in inputs:
            return "port", inputs[bit]
        if bit not in drivers:
            fail(f"clock net {netnames.get(bit, bit)} has no driver")
        cell, port = drivers[bit]
        kind = cell["type"]
        if kind in FLOP_TYPES:
            return "register", netnames.get(bit, cell["name"])
        if kind in ("$buf", "$pos") or re.match(r"sg13g2_(buf|clkbuf|dlygate)", kind):
            return "next", cell["connections"]["A"][0]
        if re.match(r"sg13g2_mux2", kind):
            return "next", cell["connections"]["A0"][0]
        if re.match(r"sg13g2_IOPadIn", kind):
            return "next", cell["connections"]["pad"][0]
        fail(f"clock net {netnames.get(bit, bit)} is driven by a {kind} cell ({cell['name']}), which is not traced")

    for path, gate in gates.items():
        kind, name = trace(gate["clock"], step, {})
        gate["domain"] = domain_name(kind, name)

    # REGISTERS
    flops = []
    for name, cell in module["cells"].items():
        kind = cell["type"]
        if kind.startswith("$") and ("latch" in kind or kind.startswith("$mem") or kind in ("$sr", "$dlatch")):
            fail(f"cell {name} of type {kind} is a storage element that this count does not handle")
        if kind not in FLOP_TYPES:
            continue
        clock = cell["connections"]["CLK"]
        if len(clock) != 1:
            fail(f"register {name} has a clock of {len(clock)} bits")
        register = name[len("$driver$"):] if name.startswith("$driver$") else netnames.get(
            cell["connections"]["Q"][0], name)
        found = trace(clock[0], step, cell_gates)
        flops.append({"register": register, "bits": int(cell["parameters"]["WIDTH"], 2),
                      "unit": unit_of_file(cell["attributes"].get("src", "")) or "not mapped",
                      "gate": found[1] if found[0] == "gate" else "",
                      "domain": gates[found[1]]["domain"] if found[0] == "gate" else domain_name(*found)})
    if not flops:
        fail(f"{top} has no registers")
    return gates, flops


def instance_units(work, top):
    units = {}
    for name in load_json(f"{work}/hier.json")["modules"]:
        if name.startswith(f"{name.split('$')[0]}${top}."):
            units[name.split("$", 1)[1][len(top) + 1:]] = name.split("$")[0]
    return units


def unit_of_name(name, units):
    path = plain(name).split("$")[0].replace("/", ".")
    while path:
        if path in units:
            return units[path]
        path = path.rsplit(".", 1)[0] if "." in path else ""
    return ""


def measure_netlist(path, rtl_gates, units):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read the netlist {path} ({error})")
    modules = re.findall(r"^module\s+(\S+?)\s*\(", text, re.M)
    instances = {}
    statement = re.compile(r"^\s*((?:\(\*.*?\*\)\s*)*)([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$",
                           re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    for chunk in text.split(";"):
        match = statement.match(chunk)
        if not match or match.group(2) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        attributes, cell, name, body = match.groups()
        source = re.search(r'src\s*=\s*"([^"]*)"', attributes)
        instances[plain(name)] = {"cell": cell, "src": source.group(1) if source else "",
                                  "pins": {pin: plain(net) for pin, net in connection.findall(body)}}
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules; the count reads one flat module")
    drivers = {}
    for name, instance in instances.items():
        for pin, net in instance["pins"].items():
            if pin in ("X", "Y", "Q", "GCLK", "p2c", "Q_N"):
                drivers[net] = name
    inputs = set(re.findall(r"^\s*input\s+(?:\[[^]]*\]\s*)?(\\\S+|\w+)", text, re.M))

    # A level's hardened partitions are black boxes in its netlist, so their gates are not expected there.
    blocks = tuple(f"{name}." for name, instance in instances.items() if instance["cell"] == "dpp_lane")
    expected = {gate for gate in rtl_gates if not gate.startswith(blocks)} if blocks else set(rtl_gates)
    gates = {}
    net_gates = {}
    for name, instance in instances.items():
        if re.match(r"sg13g2_s?lgcp", instance["cell"]):
            # Synthesis writes the hierarchy with "." or "/" between levels.
            gate = name.replace("/", ".")
            gate = gate[:-len(".u_gate")] if gate.endswith(".u_gate") else gate
            gates[gate] = instance
            net_gates[instance["pins"].get("GCLK")] = gate
    missing = sorted(expected - set(gates))
    extra = sorted(set(gates) - expected)
    if missing or extra:
        fail(f"the gates of {path} differ from the RTL's: missing {missing[:3]}, extra {extra[:3]}")

    def step(net):
        if net in inputs:
            return "port", net
        if net not in drivers:
            fail(f"clock net {net} of {path} has no driver")
        name = drivers[net]
        instance = instances[name]
        pins = instance["pins"]
        kind = instance["cell"]
        if NETLIST_FLOP.match(kind):
            return "register", pins.get("Q", name)
        # An inverter stands in front of the flops that sample on the falling edge.
        if re.match(r"sg13g2_(buf|clkbuf|dlygate|inv|clkinv)", kind):
            return "next", pins["A"]
        if re.match(r"sg13g2_mux2", kind):
            return "next", pins["A0"]
        if re.match(r"sg13g2_IOPadIn", kind):
            return "next", pins["pad"]
        fail(f"clock net {net} of {path} is driven by a {kind} cell ({name}), which is not traced")

    flops = []
    for name, instance in instances.items():
        if not NETLIST_FLOP.match(instance["cell"]):
            continue
        found = trace(instance["pins"].get("CLK"), step, net_gates)
        unit = unit_of_file(instance["src"]) or unit_of_name(name, units) or unit_of_name(
            instance["pins"].get("Q", ""), units)
        flops.append({"register": name, "bits": 1, "unit": unit or "not mapped",
                      "gate": found[1] if found[0] == "gate" else "",
                      "domain": "clk_core" if found[0] == "gate" else domain_name(*found)})
    return flops, expected


# ENABLE TEXT
# The enable connection of the instantiation, and the assignment that drives it where it is a plain signal.
def enable_text(source_dir, src):
    file_name, _, position = src.partition(":")
    line = int(position.split(".")[0]) if position else 0
    try:
        lines = open(os.path.join(source_dir, file_name)).read().splitlines()
    except OSError as error:
        fail(f"cannot read {file_name} ({error})")
    signal = None
    for text in lines[line - 1:line + 12]:
        match = re.search(r"\.enable\s*\((.*)\)\s*,?\s*$", text)
        if match:
            signal = " ".join(match.group(1).split())
            break
    if signal is None:
        fail(f"no .enable connection at {src}")
    name = re.fullmatch(r"([A-Za-z_]\w*)(\[[^]]*\])?", signal)
    if not name:
        return signal, ""
    before = "\n".join(lines[:line])
    assigns = re.findall(rf"assign\s+{re.escape(name.group(1))}\s*=\s*([^;]*);", before)
    return signal, " ".join(assigns[-1].split()) if assigns else ""


# MEASURE
def measure(level, work, netlist_path, run_path):
    run = load_json(run_path)
    top = run["top"]
    gates, flops = measure_rtl(work, top)

    # GATE COUNTS
    # One line per gate instance from the counting model's final block, with the bench's top and dut dropped.
    lines = open(f"{work}/run.log", errors="replace").read().splitlines()
    if not any(line.strip() == "BENCH PASS" for line in lines):
        fail(f"{work}/run.log has no BENCH PASS")
    if any("BENCH FAIL" in line for line in lines):
        fail(f"{work}/run.log has a BENCH FAIL")
    counts = {}
    for line in lines:
        if not line.startswith("GATE COUNT"):
            continue
        fields = line.split()
        if len(fields) != 6 or not all(f.isdigit() for f in fields[3:]):
            fail(f"unread line in {work}/run.log: {line}")
        path = fields[2].split(".", 2)
        if len(path) < 3:
            fail(f"gate path {fields[2]} lies outside the dut")
        if path[2] in counts:
            fail(f"gate {path[2]} printed twice")
        counts[path[2]] = [int(f) for f in fields[3:]]
    missing = sorted(set(gates) - set(counts))
    extra = sorted(set(counts) - set(gates))
    if missing:
        fail(f"{len(missing)} gates printed no count, the first {missing[0]}")
    if extra:
        fail(f"the run printed counts for gates that the RTL does not hold, the first {extra[0]}")
    for path, (edges, enabled, opened) in counts.items():
        if edges == 0:
            fail(f"gate {path} counted no clock edge")
        if enabled > edges or opened > edges or enabled > opened:
            fail(f"counts of gate {path} are not consistent")

    netlist, in_netlist = None, set()
    if netlist_path != "-":
        netlist, in_netlist = measure_netlist(netlist_path, gates, instance_units(work, top))

    # ROWS
    rows = []
    for path, gate in gates.items():
        served = [f for f in flops if f["gate"] == path]
        rtl_flops = sum(f["bits"] for f in served)
        if not rtl_flops:
            fail(f"gate {path} clocks no register of the RTL")
        units = collections.Counter()
        for flop in served:
            units[flop["unit"]] += flop["bits"]
        edges, enabled, opened = counts[path]
        signal, expression = enable_text(f"{work}/source", gate["src"])
        row = {"path": path, "unit": gate["unit"], "src": gate["src"], "domain": gate["domain"],
               "flop_units": dict(units), "rtl_flops": rtl_flops,
               "registers": sorted({re.sub(r"\[\d+\]$", "", f["register"]).rsplit(".", 1)[-1] for f in served}),
               "enable": signal, "expression": expression, "edges": edges, "enabled": enabled, "open": opened,
               "duty": enabled / edges, "open_duty": opened / edges}
        if path in in_netlist:
            row["netlist_flops"] = sum(f["bits"] for f in netlist if f["gate"] == path)
            if not row["netlist_flops"]:
                fail(f"gate {path} clocks no flop of {netlist_path}")
        rows.append(row)

    def remainder(items):
        table = collections.Counter()
        for flop in items:
            part = "lanes" if level == "chip" and re.match(r"u_lane\d", flop["register"]) else level
            table[(part, flop["domain"], flop["unit"], bool(flop["gate"]))] += flop["bits"]
        return [{"part": p, "domain": d, "unit": u, "gated": g, "flops": n} for (p, d, u, g), n in sorted(table.items())]

    return {"level": level, "top": top, "run": run, "netlist": netlist_path if netlist else "",
            "gates": sorted(rows, key=lambda r: r["path"]), "rtl_flops": remainder(flops),
            "netlist_flops": remainder(netlist) if netlist else []}


# SAVINGS
def per_flop(breakdown):
    table = {(u["domain"], u["unit"]): (u["leaf_mw"] + u["flop_mw"]) / u["flops"] for u in breakdown["units"]
             if u["flops"]}
    return table, (breakdown["clock_leaf_mw"] + breakdown["flop_mw"]) / breakdown["flops"]


def goal(level, root):
    try:
        config = tomllib.load(open(f"{root}/signoff/{level}.toml", "rb"))
        limits = tomllib.load(open(f"{root}/{config['include']}", "rb")) if config.get("include") else {}
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the limits of {level} ({error})")
    goals = [g["max"] for g in config.get("goal", []) + limits.get("goal", []) if g.get("figure") == "power_mw"]
    if not goals:
        fail(f"signoff/{level}.toml and its limits set no power_mw goal")
    return min(goals)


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


def literal(text):
    return f"``{text}``" if text else ""


def write(out_dir, lane_dir, chip_dir):
    root = os.getcwd()
    measured = {"lane": load_json(f"{lane_dir}/gates.json"), "chip": load_json(f"{chip_dir}/gates.json")}
    breakdown = {level: load_json(f"{out_dir}/{level}/breakdown.json") for level in ("lane", "chip")}
    goals = {level: goal(level, root) for level in ("lane", "chip")}

    # GATE SAVINGS
    # As in estimate.py: a flop's clock and flop power is its own power plus its share of the clock cells that
    # drive it directly in release 1.0, here averaged over the flops of its unit, and each gate costs GATE_FLOPS
    # flops at the level's average.
    levels = {}
    for level in ("lane", "chip"):
        data = measured[level]
        unit_power, average = per_flop(breakdown[level])
        use_netlist = bool(data["netlist"])
        rows = []
        for gate in data["gates"]:
            if level == "chip" and re.match(r"u_lane\d", gate["path"]):
                continue
            flops = gate["netlist_flops"] if use_netlist else gate["rtl_flops"]
            notes = []
            weights = []
            for unit, count in gate["flop_units"].items():
                if (gate["domain"], unit) in unit_power:
                    weights.append((count, unit_power[(gate["domain"], unit)]))
                else:
                    weights.append((count, average))
                    notes.append(f"{unit} has no flop in release 1.0, counted at the level's average")
            power = sum(c * p for c, p in weights) / sum(c for c, _ in weights)
            saving = flops * (1 - gate["duty"]) * power - GATE_FLOPS * average
            if saving <= 0:
                notes.append("saving does not pay for the gate")
            if flops > GATE_SIZE:
                notes.append(f"more than {GATE_SIZE} flops, the plan's group size")
            rows.append(dict(gate, flops=flops, per_flop_uw=power * 1000, saving=saving, notes=notes))
        levels[level] = {"rows": rows, "average_uw": average * 1000, "use_netlist": use_netlist}

    lane_before = breakdown["lane"]["total_mw"]
    lane_saving = sum(r["saving"] for r in levels["lane"]["rows"])
    lane_after = lane_before - lane_saving
    top_before = breakdown["chip"]["total_mw"] - breakdown["chip"]["lane_mw"]
    top_saving = sum(r["saving"] for r in levels["chip"]["rows"])
    totals = {
        "lane": {"before": lane_before, "saving": lane_saving, "after": lane_after, "goal": goals["lane"]},
        "chip": {"before": top_before + 4 * lane_before, "saving": top_saving + 4 * lane_saving,
                 "after": top_before - top_saving + 4 * lane_after, "goal": goals["chip"],
                 "top_before": top_before, "top_saving": top_saving, "top_after": top_before - top_saving},
    }

    # LANE GATES IN THE CHIP RUN
    chip_lane = collections.defaultdict(list)
    for gate in measured["chip"]["gates"]:
        match = re.match(r"u_lane\d\.(.*)", gate["path"])
        if match:
            chip_lane[match.group(1)].append(gate["duty"])

    # TEXT
    lane_run, chip_run = measured["lane"]["run"], measured["chip"]["run"]
    edges = {level: measured[level]["gates"][0]["edges"] for level in ("lane", "chip")}
    text = [".. Generated by scripts/power/gate_table.sh (scripts/power/gate_table.py), do not edit.", ""]
    text += [f"The gate tables below are generated by ``bash scripts/power/gate_table.sh`` from the gated RTL of "
             f"{lane_run['tree']}. The bench duty is the share of ``clk_core`` edges at which the gate's enable was "
             f"true. It is counted by a pass-through model of ``clock_gate`` (``scripts/power/clock_gate_count.sv``), "
             f"compiled in place of the wrapper, in the locked benches' workload runs: ``{lane_run['bench']} "
             f"{lane_run['plusargs']}`` at the lane, {edges['lane']} edges over the {lane_run['window']}, and "
             f"``{chip_run['bench']} {chip_run['plusargs']}`` at the chip, {edges['chip']} edges over the "
             f"{chip_run['window']}. Both runs printed ``BENCH PASS``.", ""]
    netlists = {level: measured[level]["netlist"] for level in ("lane", "chip")}
    if not any(netlists.values()):
        counted = ("Flops are counted from the RTL registers that each gate's ``gated_clock`` clocks, since "
                   "neither build/lane/synth.v nor build/chip/synth.v was found.")
    else:
        parts = [f"from the synthesized netlist {netlists[level]} at the {level}" if netlists[level] else
                 f"from the RTL registers at the {level}, where no synthesized netlist was found"
                 for level in ("lane", "chip")]
        counted = (f"Flops are counted {parts[0]}, and {parts[1]}. The count of the RTL registers that each "
                   f"gate's ``gated_clock`` clocks is given beside the netlist's.")
    reset = {level: max(g["open"] - g["enabled"] for g in measured[level]["gates"]) for level in ("lane", "chip")}
    text += [f"{counted} The saving of a gate is its flops times the share of edges at which it is closed, times "
             f"the clock and flop power per flop of its unit in release 1.0, less {GATE_FLOPS} flops' worth at the "
             f"level's average for the gate itself. The power per flop is the flop's own power and its share of "
             f"the clock cells that drive it directly, from {breakdown['lane']['run']}, which is the method of the "
             f"power estimate. The test enable also opens every gate during the core reset, for at most "
             f"{reset['lane']} edges of the lane's run and {reset['chip']} of the chip's, which the duty leaves out.",
             ""]

    for level in ("lane", "chip"):
        data = levels[level]
        header = ["Instance", "Unit"] + (["Flops (netlist)", "Flops (RTL)"] if data["use_netlist"] else ["Flops"])
        header += ["Enable", "Bench duty", "Saving (mW)"]
        if level == "lane":
            header.append("Chip run duty (lanes 0 to 3)")
        header.append("Note")
        body = []
        for row in data["rows"]:
            enable = literal(row["enable"])
            if row["expression"]:
                enable += f" = {literal(row['expression'])}"
            line = [literal(row["path"]), literal(row["unit"]), row["flops"]]
            if data["use_netlist"]:
                line.append(row["rtl_flops"])
            line += [enable, f"{row['duty']:.4f}", f"{row['saving']:.3f}"]
            if level == "lane":
                duties = chip_lane.get(row["path"], [])
                low, high = (f"{min(duties):.4f}", f"{max(duties):.4f}") if duties else ("not run", "not run")
                line.append(low if low == high else f"{low} to {high}")
            line.append(", ".join(row["notes"]))
            body.append(line)
        flops = sum(r["flops"] for r in data["rows"])
        weighted = sum(r["flops"] * r["duty"] for r in data["rows"]) / flops
        total = ["Total", f"{len(data['rows'])} gates", flops]
        if data["use_netlist"]:
            total.append(sum(r["rtl_flops"] for r in data["rows"]))
        total += ["", f"{weighted:.4f} (weighted by flops)", f"{sum(r['saving'] for r in data['rows']):.3f}"]
        if level == "lane":
            total.append("")
        body.append(total + [""])
        title = "Clock gates of the lane" if level == "lane" else "Clock gates of the chip's top"
        text += list_table(title, header, body)

        # UNGATED REMAINDER
        # The chip's netlist holds the lanes as black boxes, so they are taken at the lane's own count there.
        counts = {"rtl": measured[level]["rtl_flops"], "netlist": measured[level]["netlist_flops"]}
        columns = ["netlist", "rtl"] if data["use_netlist"] else ["rtl"]
        lane_counts = {"rtl": measured["lane"]["rtl_flops"], "netlist": measured["lane"]["netlist_flops"]}
        keys = sorted({(r["domain"], r["unit"]) for column in columns for r in counts[column]
                       if r["part"] == level and not r["gated"]}, key=lambda k: (k[0] != "clk_core", k))

        def tally(column, test):
            return sum(r["flops"] for r in counts[column] if test(r))

        body = []
        for domain, unit in keys:
            body.append([literal(unit), literal(domain)] + [
                tally(c, lambda r: r["part"] == level and not r["gated"] and (r["domain"], r["unit"]) == (domain, unit))
                for c in columns])
        lanes = {}
        if level == "chip":
            for column in columns:
                lanes[column] = tally(column, lambda r: r["part"] == "lanes")
                if not lanes[column]:
                    lanes[column] = 4 * sum(r["flops"] for r in lane_counts[column] or lane_counts["rtl"])
            body.append(["four lanes (``u_lane0`` to ``u_lane3``), gated and ungated", ""]
                        + [lanes[c] for c in columns])
        body.append(["Gated flops (table above)", ""]
                    + [tally(c, lambda r: r["part"] == level and r["gated"]) for c in columns])
        level_total = {c: tally(c, lambda r: r["part"] == level) + lanes.get(c, 0) for c in columns}
        body.append(["Level total", ""] + [level_total[c] for c in columns])
        added = {c: sum(line[2 + i] for line in body[:-1]) for i, c in enumerate(columns)}
        if added != level_total:
            fail(f"{level}: gated and ungated flops do not add up to the level's count")
        if sum(r["flops"] for r in data["rows"]) != body[-2][2]:
            fail(f"{level}: the gate rows do not add up to the gated flops")
        header = ["Unit", "Clock"] + (["Flops (netlist)", "Flops (RTL)"] if data["use_netlist"] else ["Flops"])
        title = "Flops under no gate by unit, lane" if level == "lane" else "Flops under no gate by unit, chip"
        text += list_table(title, header, body)

    # LEVEL TOTALS
    body = []
    for level in ("lane", "chip"):
        item = totals[level]
        margin = item["goal"] - item["after"]
        body.append([level, f"{item['before']:.2f}", f"{item['saving']:.2f}", f"{item['after']:.2f}",
                     f"{item['goal']:.1f}", f"{margin:+.2f}", "met" if margin >= 0 else "missed"])
    text += list_table("Estimated power on the bench workload with the gates of the table",
                       ["Level", "Release 1.0 (mW)", "Saving (mW)", "Estimate (mW)", "Goal (mW)", "Margin (mW)",
                        "Result"], body)
    chip = totals["chip"]
    text += [f"The chip counts its top ({chip['top_before']:.2f} mW in release 1.0, {chip['top_after']:.2f} mW with "
             f"its gates) and four lanes at the lane's estimate, as sign-off's chip power counts the lanes at their "
             f"own run. The lane's gates were also counted in the chip's workload, where their duty differs from "
             f"the lane bench's (column above), but that does not enter the estimate.", ""]

    os.makedirs(out_dir, exist_ok=True)
    temporary = f"{out_dir}/gate_table.rst.new"
    open(temporary, "w").write("\n".join(text))
    json.dump({"generator": "scripts/power/gate_table.sh", "runs": {"lane": lane_run, "chip": chip_run},
               "breakdown": {level: breakdown[level]["run"] for level in ("lane", "chip")},
               "gate_flops": GATE_FLOPS, "levels": levels, "totals": totals,
               "remainder": {level: {"rtl": measured[level]["rtl_flops"], "netlist": measured[level]["netlist_flops"]}
                             for level in ("lane", "chip")},
               "chip_run_lane_duty": chip_lane},
              open(f"{out_dir}/gate_table.json.new", "w"), indent=1)
    os.replace(f"{out_dir}/gate_table.json.new", f"{out_dir}/gate_table.json")
    os.replace(temporary, f"{out_dir}/gate_table.rst")

    for level in ("lane", "chip"):
        item = totals[level]
        print(f"GATE TABLE {level}: {len(levels[level]['rows'])} gates, saving {item['saving']:.2f} mW, "
              f"{item['before']:.2f} mW before, {item['after']:.2f} mW estimated, goal {item['goal']:.1f} mW")
    print(f"GATE TABLE: {out_dir}/gate_table.rst and {out_dir}/gate_table.json")


if __name__ == "__main__":
    if len(sys.argv) == 6 and sys.argv[1] == "measure":
        level, work, netlist_path, run_path = sys.argv[2:6]
        result = measure(level, work, netlist_path, run_path)
        json.dump(result, open(f"{work}/gates.json", "w"), indent=1)
        print(f"GATE TABLE {level}: {len(result['gates'])} gates measured"
              + (f", flops also from {netlist_path}" if netlist_path != "-" else ""))
    elif len(sys.argv) == 5 and sys.argv[1] == "write":
        write(*sys.argv[2:5])
    else:
        sys.exit("usage: gate_table.py measure LEVEL WORK_DIR NETLIST|- RUN.json | write OUT_DIR LANE_DIR CHIP_DIR")
