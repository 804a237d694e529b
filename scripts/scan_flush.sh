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

OUT=build/checks/scan_${TOP}_$(basename ${DESIGN%.*})_$(tr -c 'A-Za-z0-9_\n' '_' <<< "$SCAN_OUT")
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
  "$CELL_LIB" "$IO_LIB" $SRAM/lib/*_typ_1p20V_25C.lib <<'EOF'
import re
import sys

netlist, top, scan_in, scan_out, scan_en, scan_mode, clock, reset, out = sys.argv[1:10]
libraries = sys.argv[10:]
problems = []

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

# NETLIST
text = open(netlist).read()
body = re.search(r'\bmodule\s+' + re.escape(top) + r'\b(.*?)\bendmodule', text, re.S)
if not body:
    print(f'SCAN FAIL: no module {top} in {netlist}')
    sys.exit(1)
body = re.sub(r'//[^\n]*', '', body.group(1))
identifier = r'(?:\\\S+\s|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)'

def net_name(token):
    token = token.strip()
    if token.startswith('\\'):
        return token[1:].strip()
    return re.sub(r'\s+', '', token)

ports = {}
port_order = []
for direction, msb, lsb, names in re.findall(r'\b(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\])?\s*([^;]+);', body):
    for name in names.split(','):
        name = name.strip()
        if msb:
            step = -1 if int(msb) >= int(lsb) else 1
            bits = [f'{name}[{k}]' for k in range(int(msb), int(lsb) + step, step)]
        else:
            bits = [name]
        ports[name] = (direction, bits)
        port_order.append(name)
port_bits = {bit for direction, bits in ports.values() for bit in bits}
missing = [port for port in (scan_in, scan_out, scan_en, scan_mode, clock) if port not in port_bits]
if missing:
    print(f'SCAN FAIL: {top} has no port {" ".join(missing)}')
    sys.exit(1)

alias = {}
def find(net):
    while net in alias:
        net = alias[net]
    return net

for left, right in re.findall(r'\bassign\s+(' + identifier + r')\s*=\s*(' + identifier + r')\s*;', body):
    left, right = find(net_name(left)), find(net_name(right))
    if left != right:
        alias[left] = right

instances = {}
for master, name, connections in re.findall(r'(?<=;)\s*([A-Za-z_][\w$]*)\s+(' + identifier + r')\s*\(((?:\s*\..*?)?)\)\s*;',
                                            body, re.S):
    if master in ('input', 'output', 'inout', 'wire', 'assign'):
        continue
    pins = {}
    for pin, net in re.findall(r'\.([A-Za-z_][\w$]*)\s*\(\s*(' + identifier + r')?\s*\)', connections):
        if net:
            pins[pin] = find(net_name(net))
    instances[net_name(name)] = (master, pins)

driver = {}
for name, (master, pins) in instances.items():
    library_cell = cells.get(master)
    for pin, net in pins.items():
        if library_cell and library_cell['pins'].get(pin) == 'output':
            driver[net] = (name, pin)
for name, (direction, bits) in ports.items():
    if direction == 'input':
        for bit in bits:
            driver[find(bit)] = ('port', bit)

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
def source(net, through_clock_cells=False):
    inversions = 0
    seen = set()
    while True:
        if net in seen:
            return f'loop at net {net}', inversions
        seen.add(net)
        if net not in driver:
            return f'undriven net {net}', inversions
        name, pin = driver[net]
        if name == 'port':
            return ('port', pin), inversions
        master, pins = instances[name]
        following, inverting = single_input(master, pin)
        if following is None and through_clock_cells and master in cells:
            if cells[master]['gate_clock']:
                following = cells[master]['gate_clock']
            elif {'A0', 'A1', 'S'} <= set(pins):
                select, select_inversions = source(pins['S'])
                if select != ('port', scan_mode):
                    return f'clock multiplexer {name} not selected by {scan_mode}', inversions
                following = 'A0' if select_inversions % 2 else 'A1'
        if following is None or following not in pins:
            return f'{master} {name}', inversions
        inversions += inverting
        net = pins[following]

# CHAIN
chain = []
lockups = []
inversions = 0
net = find(scan_out)
visited = set()
while True:
    if net not in driver:
        problems.append(f'chain broken: net {net} has no driver')
        break
    name, pin = driver[net]
    if name == 'port':
        if pin != scan_in:
            problems.append(f'chain reaches input port {pin}, not {scan_in}')
        break
    if name in visited:
        problems.append(f'chain loops at {name}')
        break
    visited.add(name)
    master, pins = instances[name]
    library_cell = cells.get(master, {})
    if library_cell.get('ff') and 'SCD' in library_cell['pins'] and 'SCD' not in pins:
        problems.append(f'chain broken: SCD of {name} is not connected')
        chain.append(name)
        break
    if library_cell.get('ff') and 'SCD' in pins:
        chain.append(name)
        inversions += pin == 'Q_N'
        net = pins['SCD']
    elif library_cell.get('latch') and 'D' in pins:
        lockups.append(name)
        net = pins['D']
    else:
        following, inverting = single_input(master, pin)
        if following is None or following not in pins:
            problems.append(f'chain broken at {master} {name} (output {pin}, net {net})')
            break
        inversions += inverting
        net = pins[following]
chain.reverse()

# SCAN ENABLE AND CLOCK OF EVERY CHAIN FLOP
falling = []
for name in chain:
    master, pins = instances[name]
    enable, enable_inversions = source(pins.get('SCE', ''))
    if enable != ('port', scan_en) or enable_inversions % 2:
        problems.append(f'{name}: SCE from {enable}, not from {scan_en}')
    root, clock_inversions = source(pins.get('CLK', ''), through_clock_cells=True)
    if root != ('port', clock):
        problems.append(f'{name}: clock in shift from {root}, not from {clock}')
    falling.append(clock_inversions % 2 == 1)

# Latency in half periods from a scan_in change just after a rising edge: each flop takes the bit at the first
# edge of its own kind after the previous one took it. scan_out is sampled just before each rising edge.
time = 0
for edge in falling:
    time += 1 if (time % 2 == 0) == edge else 2
latency = time // 2

flops = sorted(name for name, (master, pins) in instances.items() if cells.get(master, {}).get('ff'))
off_chain = sorted(set(flops) - set(chain))
modelled = set(re.findall(r'^module\s+(\S+?)\s*\(', open(f'{out}/cells.v').read(), re.M))
unknown = sorted({master for master, pins in instances.values() if master not in modelled})

with open(f'{out}/chain.txt', 'w') as report:
    for name, edge in zip(chain, falling):
        report.write(f'{name} {"fall" if edge else "rise"}\n')
with open(f'{out}/off_chain.txt', 'w') as report:
    report.write(''.join(f'{name}\n' for name in off_chain))

if problems:
    print(f'SCAN: {len(chain)} flops from the break to {scan_out}')
else:
    print(f'SCAN: {scan_in} to {scan_out}: {len(chain)} flops ({sum(falling)} on the falling edge), {len(lockups)} '
          f'lockup latches, {inversions} inversions, shift latency {latency} cycles')
print(f'SCAN: {len(flops)} flops in {top}, {len(off_chain)} not on the chain{": " if off_chain else ""}'
      + ' '.join(off_chain[:10]) + (' ...' if len(off_chain) > 10 else ''))
if off_chain:
    problems.append(f'{len(off_chain)} flops not on the chain, listed in {out}/off_chain.txt')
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
connected = {master for master, pins in instances.values() if pins}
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
