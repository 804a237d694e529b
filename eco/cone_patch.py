#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
import tempfile
from pathlib import Path

SEQUENTIAL = re.compile(r"^sg13g2_(s?dfrbpq?|sdfbbp|dfrbp|dlhq|dlhrq|dllrq|dlhr|dllr)_\d+$")
SCAN_MASTER = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}
REGISTER_INPUTS = ("D", "RESET_B")


def fail(message):
    print(f"cone_patch: {message}", file=sys.stderr)
    sys.exit(1)


def base_name(name):
    return re.sub(r"\$_.*$", "", name.replace("\\", ""))


def escaped(name):
    return re.sub(r"([/\[\]])", r"\\\1", name)


def kind(name):
    match = re.search(r"\$(_.*)$", name)
    return match.group(1) if match else ""


def public(name):
    return not name.startswith("$") and not re.fullmatch(r"_\d+_", name)


def tcl(value):
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    text = str(value)
    if text == "" or re.search(r"[\s{}\[\]$\\\"]", text):
        return "{" + text + "}"
    return text


# NETLIST
def read_netlist(netlist, libraries, top):
    with tempfile.TemporaryDirectory() as scratch:
        output = Path(scratch) / "netlist.json"
        commands = "".join(f"read_liberty -lib {library}; " for library in libraries)
        commands += f"read_verilog {netlist}; hierarchy -top {top}; write_json {output}"
        result = subprocess.run(["yosys", "-q", "-p", commands], capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"yosys could not read {netlist}:\n{result.stderr}")
        return json.loads(output.read_text())["modules"][top]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--top", required=True)
    parser.add_argument("--db-registers", required=True, help="lines of instance name and master")
    parser.add_argument("--db-nets", required=True, help="one net name a line")
    parser.add_argument("--register", action="append", default=[], help="a register to recopy as well")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    module = read_netlist(args.netlist, args.lib, args.top)
    cells = module["cells"]
    driver = {}
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "output":
                for bit in bits:
                    driver[bit] = (name, pin)
    names = {}
    for name, net in sorted(module["netnames"].items(), key=lambda item: (not public(item[0]), item[0])):
        for index, bit in enumerate(net["bits"]):
            label = name if len(net["bits"]) == 1 else f"{name}[{index + net.get('offset', 0)}]"
            names.setdefault(bit, label)
    ports = {}
    for name, port in module["ports"].items():
        for index, bit in enumerate(port["bits"]):
            ports[bit] = name if len(port["bits"]) == 1 else f"{name}[{index}]"

    db_registers = {}
    db_outputs = {}
    for line in Path(args.db_registers).read_text().splitlines():
        name, master, output = line.split()
        db_registers[base_name(name)] = (name, master)
        db_outputs[output.replace("\\", "")] = base_name(name)
    db_nets = {name.replace("\\", ""): name for name in Path(args.db_nets).read_text().split()}

    # REGISTER NAMES
    # A register goes by its instance name, or by its output net where synthesis left the instance unnamed.
    registers = {name: cell for name, cell in cells.items() if SEQUENTIAL.match(cell["type"])}
    key = {}
    for name, cell in registers.items():
        output = names.get(cell["connections"]["Q"][0], "")
        if base_name(name) in db_registers:
            key[name] = base_name(name)
        elif not public(name) and output in db_outputs:
            key[name] = db_outputs[output]
        else:
            key[name] = base_name(name)
    by_key = {value: name for name, value in key.items()}

    # CHANGED REGISTERS
    # A register changes when the netlist adds it or changes its flop kind (its reset value, say), and so does every
    # register whose input cone reads such a register. Each gets its input cone from the netlist. A change of logic
    # between registers that keep their kind is not found here: name such a register with --register. The
    # equivalence of the patched database with the netlist, which sign-off proves, shows that none was missed.
    changed = set()
    for name in registers:
        if key[name] not in db_registers:
            changed.add(name)
            print(f"cone_patch: new register {name}")
        elif kind(name) and kind(db_registers[key[name]][0]) != kind(name):
            changed.add(name)
            print(f"cone_patch: {name} was {db_registers[key[name]][0]}")
    for base in args.register:
        if base not in by_key:
            fail(f"register {base} is not in {args.netlist}")
        changed.add(by_key[base])
    missing = sorted(base for base in db_registers if base not in by_key)
    if missing:
        fail(f"registers of the database that the netlist lacks: {' '.join(missing)}")

    def leaves(bits, seen):
        found = set()
        for bit in bits:
            if bit in seen or isinstance(bit, str):
                continue
            seen.add(bit)
            if bit not in driver:
                continue
            cell_name, _ = driver[bit]
            cell = cells[cell_name]
            if cell_name in registers:
                found.add(cell_name)
            elif cell["type"].startswith("sg13g2_") and not cell["type"].startswith("sg13g2_IOPad"):
                inputs = [b for pin, bs in cell["connections"].items()
                          if cell["port_directions"].get(pin) == "input" for b in bs]
                found |= leaves(inputs, seen)
        return found

    cone_registers = {}
    for name, cell in registers.items():
        bits = [b for pin in REGISTER_INPUTS for b in cell["connections"].get(pin, [])]
        cone_registers[name] = leaves(bits, set())
    # Registers that read a new register, or one whose flop kind changed, read it through new logic.
    seeds = set(changed)
    for name in registers:
        if cone_registers[name] & seeds:
            changed.add(name)

    # CONES
    # A cone stops at registers, pads, macros and ports, and at named nets that the database has. Buffers are passed
    # through, since the database has its own.
    copied = {}

    def source(bit):
        if bit in ("0", "1"):
            fail(f"constant {bit} in a cone: the netlist should hold tie cells")
        if bit not in driver:
            if bit in ports:
                return ["port", ports[bit]]
            fail(f"undriven net {names.get(bit, bit)} in a cone")
        cell_name, pin = driver[bit]
        cell = cells[cell_name]
        if cell_name in registers:
            return ["reg", key[cell_name]]
        if not cell["type"].startswith("sg13g2_") or cell["type"].startswith("sg13g2_IOPad"):
            return ["inst", cell_name, pin]
        if re.fullmatch(r"sg13g2_buf_\d+", cell["type"]):
            return source(cell["connections"]["A"][0])
        label = names.get(bit, "")
        if public(label) and label in db_nets:
            return ["net", db_nets[label]]
        if cell_name not in copied:
            copied[cell_name] = None
            pins = []
            for input_pin, bits in cell["connections"].items():
                if cell["port_directions"].get(input_pin) == "input":
                    pins += [input_pin, source(bits[0])]
            copied[cell_name] = [cell_name, cell["type"], pin, pins]
        return ["cell", cell_name]

    register_edits = []
    for name in sorted(changed):
        cell = registers[name]
        base = key[name]
        pins = []
        for pin in REGISTER_INPUTS:
            if pin in cell["connections"]:
                pins += [pin, source(cell["connections"][pin][0])]
        if base in db_registers:
            register_edits.append([escaped(name), base, db_registers[base][0], "", "", pins])
            continue
        if cell["type"] not in SCAN_MASTER:
            fail(f"no scan flop for {cell['type']} of {name}")
        clock = cell["connections"]["CLK"][0]
        siblings = [other for other, other_cell in registers.items()
                    if other != name and key[other] in db_registers
                    and other_cell["connections"].get("CLK", [None])[0] == clock]
        if not siblings:
            fail(f"no register of the database shares the clock of {name}")
        prefix = lambda other: len(re.match(r"^(.*)/", base).group(1)) if other.startswith(base.rsplit("/", 1)[0] + "/") else 0
        sibling = max(sorted(siblings), key=prefix)
        register_edits.append([escaped(name), escaped(base), "", SCAN_MASTER[cell["type"]],
                               db_registers[key[sibling]][0], pins])

    with open(args.output, "w") as output:
        output.write(f"# Generated by eco/cone_patch.py from {args.netlist}\n")
        output.write(f"set eco_cells {tcl(list(copied.values()))}\n")
        output.write(f"set eco_registers {tcl(register_edits)}\n")
    print(f"cone_patch: {len(changed)} registers ({len(register_edits) - sum(1 for e in register_edits if e[2])} new),"
          f" {len(copied)} cone cells")
    for edit in register_edits:
        print(f"cone_patch: register {edit[0]}{'' if edit[2] else ' (new, beside ' + edit[4] + ')'}")


if __name__ == "__main__":
    main()
