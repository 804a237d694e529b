#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

DESIGN=${1:?netlist or OpenROAD database}
TOP=${2:?top module}
SCAN_IN=${3:-scan_in}
SCAN_OUT=${4:-scan_out}
shift $(( $# < 4 ? $# : 4 ))
SCAN_EN=${SCAN_EN:-scan_en}
SCAN_MODE=${SCAN_MODE:-scan_mode}
CLOCK=${CLOCK:-clk_core}
RESET=${RESET:-rst_n}

OUT=${CHECK_DIR:-build/checks}/scan_${TOP}_$(basename ${DESIGN%.*})_$(tr -c 'A-Za-z0-9_\n' '_' <<< "$SCAN_OUT")
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
CELL_LIB=$KIT/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
IO_LIB=$KIT/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
SRAM=$KIT/sg13g2_sram
rm -rf $OUT
mkdir -p $OUT
[ -f "$DESIGN" ] || { echo "SCAN FAIL: no file $DESIGN"; exit 1; }

# NETLIST
NETLIST=$DESIGN
if [[ $DESIGN == *.odb ]]; then
  NETLIST=$OUT/netlist.v
  echo "read_db $DESIGN" > $OUT/write_netlist.tcl
  echo "write_verilog $NETLIST" >> $OUT/write_netlist.tcl
  openroad -exit -no_init -threads 2 $OUT/write_netlist.tcl > $OUT/write_netlist.log 2>&1 \
    || { tail -5 $OUT/write_netlist.log; echo "SCAN FAIL: no netlist from $DESIGN"; exit 1; }
fi

# CELL MODELS
# Yosys builds the cells' function from Liberty. It cannot read the clock gates' state tables, so those get
# models of their own below.
yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_data_latch $CELL_LIB $IO_LIB; write_verilog -noattr $OUT/cells.v" \
  > $OUT/cells.log 2>&1 || { tail -5 $OUT/cells.log; echo "SCAN FAIL: no cell models"; exit 1; }

# CHAIN TRACE AND BENCH
# The chain is traced backwards from the scan output, since every net has one driver. Each flop must take its
# scan data through SCD, its enable from the scan enable port and its clock from the clock port, through
# buffers, inverters, clock gates and multiplexers that select on the scan mode port.
python3 - "$NETLIST" "$TOP" "$SCAN_IN" "$SCAN_OUT" "$SCAN_EN" "$SCAN_MODE" "$CLOCK" "$RESET" "$OUT" \
  "$CELL_LIB" "$IO_LIB" $SRAM/lib/*_typ_1p20V_25C.lib -- "$@" <<'EOF'
import re
import sys

netlist, top, scan_in, scan_out, scan_en, scan_mode, clock, reset, out = sys.argv[1:10]
libraries = sys.argv[10:sys.argv.index('--')]
extra_files = sys.argv[sys.argv.index('--') + 1:]

# LIBERTY
cells = {}
for path in libraries:
    cell = None
    pin = None
    depth = 0
    for line in open(path):
        opened = re.match(r'\s*(cell|pin|bus|ff|latch)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
        if opened:
            kind, name = opened.groups()
            if kind == 'cell':
                cell = cells.setdefault(name, {'pins': {}, 'function': {}, 'ff': False, 'latch': False,
                                               'gate_clock': None})
                cell_depth = depth
            elif kind in ('pin', 'bus') and cell is not None:
                pin = name
                pin_depth = depth
            elif kind in ('ff', 'latch') and cell is not None:
                cell[kind] = True
        if cell is not None and pin is not None:
            attribute = re.match(r'\s*(direction|function|clock_gate_clock_pin)\s*:\s*"?([^";]*)"?\s*;', line)
            if attribute:
                key, value = attribute.groups()
                if key == 'direction':
                    cell['pins'][pin] = value.strip()
                elif key == 'function':
                    cell['function'][pin] = value.replace(' ', '')
                elif value.strip() == 'true':
                    cell['gate_clock'] = pin
        depth += line.count('{') - line.count('}')
        if pin is not None and depth <= pin_depth:
            pin = None
        if cell is not None and depth <= cell_depth:
            cell = None

# NETLISTS
# The top comes from the design, and any module that it instantiates from the files given after the port names
# (a hardened block's netlist) is read as well, so that the chain is traced through the block.
identifier = r'(?:\\\S+\s|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)'

def net_name(token):
    token = token.strip()
    if token.startswith('\\'):
        return token[1:].strip()
    return re.sub(r'\s+', '', token)

def read_module(text, name):
    body = re.search(r'\bmodule\s+' + re.escape(name) + r'\b(.*?)\bendmodule', text, re.S)
    if not body:
        return None
    body = re.sub(r'//[^\n]*', '', body.group(1))
    module = {'ports': {}, 'port_order': [], 'direction': {}, 'alias': {}, 'instances': {}, 'connections': {}}
    for direction, msb, lsb, names in re.findall(r'\b(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\])?\s*([^;]+);',
                                                 body):
        for port in names.split(','):
            port = port.strip()
            if msb:
                step = -1 if int(msb) >= int(lsb) else 1
                bits = [f'{port}[{k}]' for k in range(int(msb), int(lsb) + step, step)]
            else:
                bits = [port]
            module['ports'][port] = (direction, bits)
            module['port_order'].append(port)
            module['direction'].update((bit, direction) for bit in bits)
    alias = module['alias']
    for left, right in re.findall(r'\bassign\s+(' + identifier + r')\s*=\s*(' + identifier + r')\s*;', body):
        left, right = find(module, net_name(left)), find(module, net_name(right))
        if left != right:
            alias[left] = right
    for master, instance, connections in re.findall(
            r'(?<=;)\s*([A-Za-z_][\w$]*)\s+(' + identifier + r')\s*\(((?:\s*\..*?)?)\)\s*;', body, re.S):
        if master in ('input', 'output', 'inout', 'wire', 'assign'):
            continue
        pins = {}
        for pin, net in re.findall(r'\.([A-Za-z_][\w$]*)\s*\(\s*(' + identifier + r')?\s*\)', connections):
            if net:
                pins[pin] = find(module, net_name(net))
        module['instances'][net_name(instance)] = (master, pins)
        if master not in cells:
            module['connections'][net_name(instance)] = connections
    return module

def find(module, net):
    while net in module['alias']:
        net = module['alias'][net]
    return net

sources = [(netlist, open(netlist).read())] + [(path, open(path).read()) for path in extra_files]
modules = {}
pending = [top]
while pending:
    name = pending.pop()
    for path, text in sources:
        module = read_module(text, name)
        if module:
            modules[name] = module
            break
    else:
        if name == top:
            print(f'SCAN FAIL: no module {top} in {netlist}')
            sys.exit(1)
        continue
    pending += sorted({master for master, pins in module['instances'].values()
                       if master not in cells and master not in modules and master not in pending})
blocks = set(modules) - {top}

# Bus pins of block instances are written as concatenations, most significant bit first. A concatenation that
# does not match the port bit for bit is left unconnected, so a chain through it shows up as broken.
for module in modules.values():
    for instance, connections in module['connections'].items():
        master, pins = module['instances'][instance]
        if master not in blocks:
            continue
        for pin, items in re.findall(r'\.([A-Za-z_][\w$]*)\s*\(\s*\{(.*?)\}\s*\)', connections, re.S):
            bits = modules[master]['ports'].get(pin, ('', []))[1]
            items = [item.strip() for item in items.split(',')]
            if len(items) != len(bits):
                continue
            for bit, item in zip(bits, items):
                if re.fullmatch(r'\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?', item):
                    pins[bit] = find(module, net_name(item))

for name, module in modules.items():
    driver = module['driver'] = {}
    for instance, (master, pins) in module['instances'].items():
        for pin, net in pins.items():
            if master in blocks:
                if modules[master]['direction'].get(pin) == 'output':
                    driver[net] = (instance, pin)
            elif master in cells and cells[master]['pins'].get(pin) == 'output':
                driver[net] = (instance, pin)
    for port, (direction, bits) in module['ports'].items():
        if direction == 'input':
            for bit in bits:
                driver[find(module, bit)] = ('port', bit)

ports = modules[top]['ports']
port_order = modules[top]['port_order']
port_bits = set(modules[top]['direction'])
missing = [port for port in (scan_in, scan_out, scan_en, scan_mode, clock) if port not in port_bits]
if missing:
    print(f'SCAN FAIL: {top} has no port {" ".join(missing)}')
    sys.exit(1)

# HIERARCHY
# A place in the design is a path of block instance names from the top. Instance and net names are shown with
# the path in front, joined by a slash.
module_cache = {(): modules[top]}
def module_at(path):
    if path not in module_cache:
        master = module_at(path[:-1])['instances'][path[-1]][0]
        module_cache[path] = modules[master]
    return module_cache[path]

def label(path, name):
    return '/'.join(path + (name,))

# Cell output or top input port that drives a net, followed out of and into blocks through their ports.
def driver_of(path, net):
    while True:
        module = module_at(path)
        if net not in module['driver']:
            return f'net {label(path, net)} has no driver'
        name, pin = module['driver'][net]
        if name == 'port':
            if not path:
                return path, name, pin
            parent_pins = module_at(path[:-1])['instances'][path[-1]][1]
            if pin not in parent_pins:
                return f'port {pin} of {label(path[:-1], path[-1])} is not connected'
            path, net = path[:-1], parent_pins[pin]
            continue
        master = module['instances'][name][0]
        if master in blocks:
            path, net = path + (name,), find(modules[master], pin)
            continue
        return path, name, pin

def single_input(master, pin):
    if master not in cells:
        return None, False
    function = cells[master]['function'].get(pin, '')
    match = re.fullmatch(r'\(?(!?)\(?([A-Za-z_]\w*)\)?\)?', function)
    if match and match.group(2) in cells[master]['pins']:
        return match.group(2), match.group(1) == '!'
    return None, False

# Source of a net through buffers and inverters (and through the clock cells when tracing a clock), with the
# number of inversions on the way.
def source(path, net, through_clock_cells=False):
    inversions = 0
    seen = set()
    while True:
        if (path, net) in seen:
            return f'loop at net {label(path, net)}', inversions
        seen.add((path, net))
        found = driver_of(path, net)
        if isinstance(found, str):
            return found, inversions
        path, name, pin = found
        if name == 'port':
            return ('port', pin), inversions
        master, pins = module_at(path)['instances'][name]
        following, inverting = single_input(master, pin)
        if following is None and through_clock_cells and master in cells:
            if cells[master]['gate_clock']:
                following = cells[master]['gate_clock']
            elif {'A0', 'A1', 'S'} <= set(pins):
                select, select_inversions = source(path, pins['S'])
                if select != ('port', scan_mode):
                    return f'clock multiplexer {label(path, name)} not selected by {scan_mode}', inversions
                following = 'A0' if select_inversions % 2 else 'A1'
        if following is None or following not in pins:
            return f'{master} {label(path, name)}', inversions
        inversions += inverting
        net = pins[following]

# CHAIN
def trace(chain_in, chain_out):
    chain = []
    lockups = []
    visited = set()
    problems = []
    inversions = 0
    path = ()
    net = find(modules[top], chain_out)
    while True:
        found = driver_of(path, net)
        if isinstance(found, str):
            problems.append(f'chain broken: {found}')
            break
        path, name, pin = found
        if name == 'port':
            if pin != chain_in:
                problems.append(f'chain reaches input port {pin}, not {chain_in}')
            break
        if path + (name,) in visited:
            problems.append(f'chain loops at {label(path, name)}')
            break
        visited.add(path + (name,))
        master, pins = module_at(path)['instances'][name]
        library_cell = cells.get(master, {})
        if library_cell.get('ff') and 'SCD' in library_cell['pins'] and 'SCD' not in pins:
            problems.append(f'chain broken: SCD of {label(path, name)} is not connected')
            chain.append(path + (name,))
            break
        if library_cell.get('ff') and 'SCD' in pins:
            chain.append(path + (name,))
            inversions += pin == 'Q_N'
            net = pins['SCD']
        elif library_cell.get('latch') and 'D' in pins:
            lockups.append(path + (name,))
            net = pins['D']
        else:
            following, inverting = single_input(master, pin)
            if following is None or following not in pins:
                problems.append(f'chain broken at {master} {label(path, name)} (output {pin}, net {label(path, net)})')
                break
            inversions += inverting
            net = pins[following]
    chain.reverse()
    return chain, lockups, inversions, problems

chain, lockups, inversions, problems = trace(scan_in, scan_out)

# SCAN ENABLE AND CLOCK OF EVERY CHAIN FLOP
falling = []
for flop in chain:
    path, name = flop[:-1], flop[-1]
    pins = module_at(path)['instances'][name][1]
    enable, enable_inversions = source(path, pins.get('SCE', ''))
    if enable != ('port', scan_en) or enable_inversions % 2:
        problems.append(f'{label(path, name)}: SCE from {enable}, not from {scan_en}')
    root, clock_inversions = source(path, pins.get('CLK', ''), through_clock_cells=True)
    if root != ('port', clock):
        problems.append(f'{label(path, name)}: clock in shift from {root}, not from {clock}')
    falling.append(clock_inversions % 2 == 1)

# Latency in half periods from a scan_in change just after a rising edge: each flop takes the bit at the first
# edge of its own kind after the previous one took it. scan_out is sampled just before each rising edge.
time = 0
for edge in falling:
    time += 1 if (time % 2 == 0) == edge else 2
latency = time // 2

# FLOPS OFF THE CHAINS
# Bits of a scan_in bus are separate chains, ending at the same bit of the scan_out bus, and all of them are
# traced. Every flop of the top and of each block instance must be on exactly one chain, and a block instance
# that a chain enters must lie on it whole. Flops on no chain fail this run unless another chain is broken:
# then they cannot be told apart from the flops behind that break, and the broken chain's own run fails.
def flops_in(path):
    found = []
    for name, (master, pins) in module_at(path)['instances'].items():
        if master in blocks:
            found += flops_in(path + (name,))
        elif cells.get(master, {}).get('ff'):
            found.append(path + (name,))
    return found

def bus_bit(bit):
    match = re.fullmatch(r'(.*)\[(\d+)\]', bit)
    return (match.group(1), int(match.group(2))) if match else (bit, None)

def part(flop):
    return flop[0] if len(flop) > 1 else 'the top'

in_bus, index = bus_bit(scan_in)
out_bus, out_index = bus_bit(scan_out)
chain_ends = [(scan_in, scan_out)]
if index is not None and index == out_index and in_bus in ports and out_bus in ports:
    chain_ends = [(bit, f'{out_bus}[{bus_bit(bit)[1]}]') for bit in sorted(ports[in_bus][1], key=lambda bit: bus_bit(bit)[1])
                  if f'{out_bus}[{bus_bit(bit)[1]}]' in ports[out_bus][1]]
chains = {}
broken = []
for chain_in, chain_out in chain_ends:
    if chain_in == scan_in:
        chains[chain_in] = set(chain)
        continue
    other_chain, other_lockups, other_inversions, other_problems = trace(chain_in, chain_out)
    chains[chain_in] = set(other_chain)
    if other_problems:
        broken.append(chain_in)

flops = flops_in(())
off_chain = sorted(set(flops) - set().union(*chains.values()))
for path in sorted({flop[:depth] for flop in chain for depth in range(1, len(flop))}):
    outside = [flop for flop in flops if flop[:len(path)] == path and flop not in chains[scan_in]]
    if outside:
        problems.append(f'{len(outside)} flops of {"/".join(path)} not on this chain, such as {label(outside[0][:-1], outside[0][-1])}')
shared = [flop for flop in chain if sum(flop in members for members in chains.values()) > 1]
if shared:
    problems.append(f'{len(shared)} flops also on another chain, such as {label(shared[0][:-1], shared[0][-1])}')

modelled = set(re.findall(r'^module\s+(\S+?)\s*\(', open(f'{out}/cells.v').read(), re.M))
all_instances = [item for module in modules.values() for item in module['instances'].values()]
unknown = sorted({master for master, pins in all_instances if master not in modelled and master not in blocks})

with open(f'{out}/chain.txt', 'w') as report:
    for flop, edge in zip(chain, falling):
        report.write(f'{label(flop[:-1], flop[-1])} {"fall" if edge else "rise"}\n')
with open(f'{out}/off_chain.txt', 'w') as report:
    report.write(''.join(f'{label(flop[:-1], flop[-1])}\n' for flop in off_chain))

# SUMMARY
def tally(members):
    counts = {}
    for flop in members:
        counts[part(flop)] = counts.get(part(flop), 0) + 1
    return ', '.join(f'{count} in {name}' for name, count in counts.items())

listed = ' '.join(label(flop[:-1], flop[-1]) for flop in off_chain[:10]) + (' ...' if len(off_chain) > 10 else '')
if problems:
    print(f'SCAN: {len(chain)} flops from the break to {scan_out}' + (f' ({tally(chain)})' if blocks else ''))
else:
    print(f'SCAN: {scan_in} to {scan_out}: {len(chain)} flops ({sum(falling)} on the falling edge'
          + (f', {tally(chain)}' if blocks else '') + f'), {len(lockups)} lockup latches, {inversions} inversions, '
          f'shift latency {latency} cycles')
if len(chains) == 1 and not blocks:
    print(f'SCAN: {len(flops)} flops in {top}, {len(off_chain)} not on the chain{": " if off_chain else ""}{listed}')
else:
    print(f'SCAN: {len(flops)} flops in {top} ({tally(sorted(flops, key=len))}), '
          + ', '.join(f'{len(members)} on {chain_in}' for chain_in, members in chains.items())
          + f', {len(off_chain)} on no chain{": " if off_chain else ""}{listed}')
if off_chain and broken and not problems:
    print(f'SCAN: flops on no chain left to the runs of the broken chains {" ".join(broken)}')
elif off_chain:
    problems.append(f'{len(off_chain)} flops on no chain, listed in {out}/off_chain.txt')
for problem in problems[:20]:
    print(f'SCAN: {problem}')
if problems:
    print(f'SCAN FAIL: {scan_in} to {scan_out} in {netlist}, {len(problems)} problems')
    sys.exit(1)

# BENCH
connections = []
for name in port_order:
    direction, bits = ports[name]
    if direction == 'input':
        values = []
        for bit in bits:
            if bit == scan_in:
                values.append('scan_data')
            elif bit == clock:
                values.append('clk')
            elif bit in (scan_en, scan_mode, reset):
                values.append("1'b1")
            else:
                values.append("1'b0")
        connections.append(f'    .{name} ({{{", ".join(values)}}})')
    else:
        connections.append(f'    .{name} (port_{name})')
wires = ''.join(f'  wire [{len(ports[name][1]) - 1}:0] port_{name};\n' for name in port_order
                if ports[name][0] != 'input')
out_port, = [name for name in port_order if scan_out in ports[name][1]]
out_bit = len(ports[out_port][1]) - 1 - ports[out_port][1].index(scan_out)
fill = 4 * ((len(chain) + 3) // 4)

bench = f'''// Generated by scripts/scan_flush.sh from {netlist}.
`timescale 1ns/1ps

module scan_flush_tb;

  localparam int LENGTH  = {len(chain)};
  localparam int LATENCY = {latency};
  localparam int FILL    = {fill};   // bits of 0011 ahead of the walking one
  localparam int BITS    = FILL + LENGTH + 1;
  localparam bit INVERT  = {inversions % 2};

  logic clk = 0;
  logic scan_data = 0;
  wire  scan_output;
{wires}
  // 25 MHz shift clock
  always #20 clk = !clk;

  {top} dut (
{(","+chr(10)).join(connections)}
  );

  assign scan_output = port_{out_port}[{out_bit}];

  function automatic bit pattern(int index);
    if (index < FILL) begin
      return (index % 4) >= 2;
    end
    return index == FILL;
  endfunction

  // Drive 5 ns after each rising edge and sample 5 ns before the next one.
  int errors = 0;
  int last_one = -1;
  bit expected;
  initial begin
    for (int cycle = 0; cycle < BITS + LATENCY + 8; cycle++) begin
      @(posedge clk);
      #5;
      scan_data = (cycle < BITS) ? pattern(cycle) : 1'b0;
      #30;
      if (scan_output ^ INVERT) begin
        last_one = cycle;
      end
      if (cycle >= LATENCY) begin
        expected = (cycle < BITS + LATENCY) ? pattern(cycle - LATENCY) : 1'b0;
        if ((scan_output ^ INVERT) != expected) begin
          if (errors < 10) begin
            $display("SCAN: cycle %0d, scan_out %b, expected %b", cycle, scan_output, expected ^ INVERT);
          end
          errors++;
        end
      end
    end
    if (last_one >= FILL) begin
      $display("SCAN: walking one at scan_out %0d cycles after scan_in", last_one - FILL);
    end else begin
      $display("SCAN: walking one never seen at scan_out");
    end
    if (errors == 0 && last_one - FILL == LATENCY) begin
      $display("SCAN PASS: {scan_in} to {scan_out}, %0d flops, %0d bits shifted with a latency of %0d cycles",
               LENGTH, BITS, LATENCY);
    end else begin
      $display("SCAN FAIL: {scan_in} to {scan_out}, %0d of %0d bits wrong", errors, BITS);
    end
    $finish;
  end

endmodule
'''
with open(f'{out}/scan_flush_tb.sv', 'w') as file:
    file.write(bench)

# CELLS WITHOUT A LIBERTY FUNCTION
# Pad ring and filler cells get empty models. Macros are left to the kit's models or to the files given.
gate_models = {
    'sg13g2_slgcp_1': 'module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);\n'
                      '  reg enable;\n  always @* if (!CLK) enable = GATE | SCE;\n  assign GCLK = CLK & enable;\nendmodule\n',
    'sg13g2_lgcp_1': 'module sg13g2_lgcp_1 (input CLK, input GATE, output GCLK);\n'
                     '  reg enable;\n  always @* if (!CLK) enable = GATE;\n  assign GCLK = CLK & enable;\nendmodule\n',
}
connected = {master for master, pins in all_instances if pins}
macros = []
with open(f'{out}/models.v', 'w') as models:
    for master in unknown:
        if master in gate_models:
            models.write(gate_models[master])
        elif master not in connected:
            models.write(f'module {master} ();\nendmodule\n')
        elif master.startswith('bondpad_'):
            models.write(f'module {master} (input pad);\nendmodule\n')
        else:
            macros.append(master)
with open(f'{out}/macros.txt', 'w') as report:
    report.write(''.join(f'{master}\n' for master in macros))
EOF

# MACRO MODELS
# The files given can hold SRAMs too, as a block's netlist does.
for macro in $( { cat $OUT/macros.txt; grep -ohs '^ *RM_IHPSG13_[A-Za-z0-9_]* ' "$@" /dev/null; } | sort -u); do
  if [ -f $SRAM/verilog/$macro.v ]; then
    echo $SRAM/verilog/$macro.v
  elif ! grep -qs "^ *module  *$macro\b" "$@" /dev/null; then
    echo "SCAN FAIL: no model for $macro; give its Verilog after the port names" >&2
    exit 1
  fi
done > $OUT/macro_files.txt
SRAM_CORE=
if [ -s $OUT/macro_files.txt ]; then
  SRAM_CORE="$SRAM/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $SRAM/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
fi

# SIMULATION
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -DFUNCTIONAL \
  -j 2 --threads 1 -O1 --Mdir $OUT/obj --top-module scan_flush_tb -o scan_flush \
  $OUT/cells.v $OUT/models.v $SRAM_CORE $(cat $OUT/macro_files.txt) "$@" $NETLIST $OUT/scan_flush_tb.sv > $OUT/build.log 2>&1 \
  || { grep -m 10 '%Error' $OUT/build.log; echo "SCAN FAIL: the bench does not build, see $OUT/build.log"; exit 1; }
timeout 600 $OUT/obj/scan_flush > $OUT/run.log 2>&1 || true
grep '^SCAN' $OUT/run.log || { tail -5 $OUT/run.log; echo "SCAN FAIL: the run ended without a verdict"; exit 1; }
grep -q '^SCAN PASS' $OUT/run.log
