import csv
import hashlib
import os
import re
import shutil
import subprocess
import sys

MANIFEST_HEADER = ['level', 'kind', 'corner', 'mode', 'file', 'bytes', 'sha256', 'source', 'origin', 'checkout_commit', 'notes']
CORNERS = ['slow_1p08V_125C', 'typ_1p20V_25C', 'fast_1p32V_m40C']
MODES = ['func', 'shift']
TOPS = {'lane': 'dpp_lane', 'chip': 'dpp_chip'}
LANE_PIN_HEADER = ['edge', 'index', 'counted_from', 'pin', 'direction', 'layer', 'x_um', 'y_um']
CHIP_PAD_HEADER = ['edge', 'index', 'counted_from', 'instance', 'master', 'type', 'signal', 'x_um', 'y_um', 'bond_x_um', 'bond_y_um']
PAD_DIRECTIONS = {'PAD_INPUT': 'input', 'PAD_OUTPUT': 'output', 'PAD_INOUT': 'inout', 'PAD': 'inout'}


def expected_views(level):
    views = [('gds', '', ''), ('netlist', '', ''), ('netlist_pg', '', ''), ('pins', '', '')]
    views += [('spef', corner, '') for corner in CORNERS]
    views += [('sdc', '', mode) for mode in MODES]
    if level == 'lane':
        views += [('lef', '', '')] + [('lib', corner, '') for corner in CORNERS]
    return views


class CheckError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as stream:
        for block in iter(lambda: stream.read(1 << 22), b''):
            digest.update(block)
    return digest.hexdigest()


# MANIFEST
def read_manifest(folder):
    path = os.path.join(folder, 'MANIFEST.csv')
    if not os.path.isfile(path):
        raise CheckError(f'no manifest {path}')
    with open(path, newline='') as stream:
        rows = list(csv.reader(stream))
    if not rows or rows[0] != MANIFEST_HEADER:
        raise CheckError(f'{path}: the header is not {",".join(MANIFEST_HEADER)}')
    entries = []
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(MANIFEST_HEADER):
            raise CheckError(f'{path} line {number}: {len(row)} fields, not {len(MANIFEST_HEADER)}')
        entry = dict(zip(MANIFEST_HEADER, row))
        if entry['level'] not in TOPS:
            raise CheckError(f'{path} line {number}: unknown level {entry["level"]!r}')
        if not entry['bytes'].isdigit() or not re.fullmatch(r'[0-9a-f]{64}', entry['sha256']):
            raise CheckError(f'{path} line {number}: bad size or sha256')
        if not re.fullmatch(r'[0-9a-f]{40}(-dirty)?', entry['checkout_commit']):
            raise CheckError(f'{path} line {number}: bad commit {entry["checkout_commit"]!r}')
        name = entry['file']
        if os.path.isabs(name) or '..' in name.split('/') or not name.startswith(entry['level'] + '/'):
            raise CheckError(f'{path} line {number}: file {name!r} is not inside {entry["level"]}/')
        entries.append(entry)
    if not entries:
        raise CheckError(f'{path} lists no file')
    return entries


# VERILOG PORTS
VERILOG_TOKEN = re.compile(r'''
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{},;:.=])
  | (?P<other>.)
''', re.S | re.X)
DIRECTIONS = ('input', 'output', 'inout')
NET_TYPES = ('wire', 'tri', 'supply0', 'supply1', 'wand', 'wor', 'reg')


def verilog_tokens(path):
    text = open(path).read()
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ('space', 'comment'):
            continue
        if kind == 'other':
            line = text.count('\n', 0, match.start()) + 1
            raise CheckError(f'{path} line {line}: unexpected character {match.group()!r}')
        tokens.append((kind, match.group(), match.start()))
    return text, tokens


def identifier(token):
    kind, value, _ = token
    if kind == 'escaped':
        return value[1:]
    if kind == 'name':
        return value
    return None


def bus_range(statement, position):
    # [msb:lsb] with plain numbers, or nothing
    if position < len(statement) and statement[position][1] == '[':
        parts = [token[1] for token in statement[position:position + 5]]
        if len(parts) != 5 or not parts[1].isdigit() or parts[2] != ':' or not parts[3].isdigit() or parts[4] != ']':
            raise ValueError('bad range')
        return (int(parts[1]), int(parts[3])), position + 5
    return None, position


def names_list(statement, position):
    names = []
    while True:
        if position >= len(statement) or identifier(statement[position]) is None:
            raise ValueError('a name is missing')
        names.append(identifier(statement[position]))
        position += 1
        if position == len(statement):
            return names
        if statement[position][1] != ',':
            raise ValueError(f'unexpected {statement[position][1]!r}')
        position += 1


def declaration(statement):
    # direction or net type, optional type and sign, optional range, names
    position = 1
    if position < len(statement) and statement[0][1] in DIRECTIONS and statement[position][1] in NET_TYPES:
        position += 1
    if position < len(statement) and statement[position][1] == 'signed':
        position += 1
    bits, position = bus_range(statement, position)
    return bits, names_list(statement, position)


# Ports of one module, a bit each, as {name: direction}. A bus bit is named base[i], as is an escaped scalar
# \base[i], so that both forms compare with the bit names of LEF and the database. A design with both fails as a
# duplicate bit.
def verilog_ports(path, top):
    text, tokens = verilog_tokens(path)

    def fail(token, message):
        line = text.count('\n', 0, token[2]) + 1
        raise CheckError(f'{path} line {line}: {message}')

    starts = [index for index, token in enumerate(tokens[:-1])
              if token[1] == 'module' and identifier(tokens[index + 1]) == top]
    if len(starts) != 1:
        raise CheckError(f'{path}: {len(starts)} definitions of module {top}')
    position = starts[0] + 2

    # HEADER
    if tokens[position][1] != '(':
        fail(tokens[position], f'module {top} has no port list')
    close = position + 1
    while close < len(tokens) and tokens[close][1] != ')':
        close += 1
    if close + 1 >= len(tokens) or tokens[close + 1][1] != ';':
        fail(tokens[position], f'the port list of {top} does not end in ");"')
    header = tokens[position + 1:close]
    declared = {}
    order = []
    if header and header[0][1] in DIRECTIONS:
        # ANSI ports
        groups = []
        for token in header:
            if token[1] in DIRECTIONS:
                groups.append([])
            groups[-1].append(token)
        for group in groups:
            if group[-1][1] == ',':
                group.pop()
            try:
                bits, names = declaration(group)
            except ValueError as error:
                fail(group[0], f'port declaration: {error}')
            for name in names:
                if name in declared:
                    fail(group[0], f'port {name} declared twice')
                declared[name] = (group[0][1], bits)
                order.append(name)
    elif header:
        try:
            order = names_list(header, 0)
        except ValueError as error:
            fail(header[0], f'port list: {error}')
    position = close + 2

    # BODY
    while True:
        if position >= len(tokens):
            raise CheckError(f'{path}: module {top} has no endmodule')
        if tokens[position][1] == 'endmodule':
            break
        end = position
        depth = 0
        while end < len(tokens) and not (tokens[end][1] == ';' and depth == 0):
            depth += {'(': 1, ')': -1}.get(tokens[end][1], 0)
            if tokens[end][1] in ('endmodule', 'module'):
                fail(tokens[end], 'statement without ";"')
            end += 1
        if end == len(tokens):
            fail(tokens[position], 'statement without ";"')
        statement = tokens[position:end]
        first = statement[0][1]
        if first in DIRECTIONS:
            try:
                bits, names = declaration(statement)
            except ValueError as error:
                fail(statement[0], f'port declaration: {error}')
            for name in names:
                if name in declared:
                    fail(statement[0], f'port {name} declared twice')
                declared[name] = (first, bits)
        elif first in NET_TYPES:
            try:
                declaration(statement)
            except ValueError as error:
                fail(statement[0], f'net declaration: {error}')
        elif first == 'assign':
            if '=' not in [token[1] for token in statement]:
                fail(statement[0], 'assign without "="')
        elif (identifier(statement[0]) and len(statement) >= 4 and identifier(statement[1])
              and statement[2][1] == '(' and statement[-1][1] == ')' and depth == 0):
            pass
        else:
            fail(statement[0], f'unexpected statement starting with {first!r}')
        position = end + 1

    if sorted(declared) != sorted(order):
        extra = sorted(set(declared) - set(order))
        missing = sorted(set(order) - set(declared))
        raise CheckError(f'{path}: ports without a direction {missing[:5]}, directions without a port {extra[:5]}')
    ports = {}
    for name in order:
        direction, bits = declared[name]
        if bits is None:
            names = [name]
        else:
            step = 1 if bits[1] >= bits[0] else -1
            names = [f'{name}[{bit}]' for bit in range(bits[0], bits[1] + step, step)]
        for bit in names:
            if bit in ports:
                raise CheckError(f'{path}: port bit {bit} appears twice')
            ports[bit] = direction
    return ports


# LEF PINS
LEF_HEAD = {'VERSION', 'BUSBITCHARS', 'DIVIDERCHAR', 'NAMESCASESENSITIVE', 'UNITS', 'DATABASE', 'END', 'MANUFACTURINGGRID'}
LEF_MACRO = {'CLASS', 'ORIGIN', 'FOREIGN', 'SIZE', 'SYMMETRY', 'SITE', 'PROPERTY', 'SOURCE', 'EEQ', 'LEQ', 'FIXEDMASK'}
LEF_PIN = {'DIRECTION', 'USE', 'SHAPE', 'MUSTJOIN', 'NETEXPR', 'SUPPLYSENSITIVITY', 'GROUNDSENSITIVITY', 'TAPERRULE', 'PROPERTY'}
LEF_SHAPES = {'LAYER', 'RECT', 'POLYGON', 'VIA', 'WIDTH', 'SPACING', 'DESIGNRULEWIDTH', 'CLASS', 'EXCEPTPGNET'}


# Pins of one macro as {pin: {direction, use, antenna keywords}}
def lef_pins(path, macro):
    pins = {}
    state = 'head'
    pin = None
    open_statement = False
    found = False
    for number, raw in enumerate(open(path), 1):
        words = raw.split('#', 1)[0].split()
        if not words:
            continue
        if open_statement:
            open_statement = not words[-1] == ';'
            continue
        key = words[0]

        def fail(message):
            raise CheckError(f'{path} line {number}: {message}')

        if state == 'head':
            if words[:2] == ['MACRO', macro]:
                state, found = 'macro', True
            elif key == 'MACRO':
                fail(f'unexpected {" ".join(words)!r}')
            elif key not in LEF_HEAD:
                fail(f'unexpected {key!r} outside the macro')
        elif state == 'macro':
            if key == 'PIN' and len(words) == 2:
                pin = words[1]
                if pin in pins:
                    fail(f'pin {pin} given twice')
                pins[pin] = {'direction': None, 'use': 'SIGNAL', 'antenna': set()}
                state = 'pin'
            elif words == ['OBS']:
                state = 'obs'
            elif words == ['END', macro]:
                state = 'tail'
            elif key in LEF_MACRO:
                open_statement = words[-1] != ';'
            else:
                fail(f'unexpected {key!r} in macro {macro}')
        elif state == 'pin':
            if words == ['END', pin]:
                state = 'macro'
            elif words == ['PORT']:
                state = 'port'
            elif key == 'DIRECTION' and len(words) >= 3:
                pins[pin]['direction'] = words[1].lower()
            elif key == 'USE' and len(words) >= 3:
                pins[pin]['use'] = words[1]
            elif key.startswith('ANTENNA'):
                pins[pin]['antenna'].add(key)
                open_statement = words[-1] != ';'
            elif key in LEF_PIN:
                open_statement = words[-1] != ';'
            else:
                fail(f'unexpected {key!r} in pin {pin}')
        elif state in ('port', 'obs'):
            if words == ['END']:
                state = 'pin' if state == 'port' else 'macro'
            elif key in LEF_SHAPES:
                open_statement = words[-1] != ';'
            else:
                fail(f'unexpected {key!r} in {state.upper()}')
        elif state == 'tail':
            if words != ['END', 'LIBRARY']:
                fail(f'unexpected {" ".join(words)!r} after macro {macro}')
            state = 'done'
        else:
            fail('text after END LIBRARY')
    if state not in ('tail', 'done'):
        raise CheckError(f'{path}: macro {macro} {"is not complete" if found else "is missing"}')
    for name, data in pins.items():
        if data['direction'] not in DIRECTIONS:
            raise CheckError(f'{path}: pin {name} has no direction')
    return pins


def antenna_summary(pins):
    signals = {name: data for name, data in pins.items() if data['use'] not in ('POWER', 'GROUND')}
    inputs = [name for name, data in signals.items() if data['direction'] == 'input']
    with_gate = [name for name in inputs if 'ANTENNAGATEAREA' in signals[name]['antenna']]
    with_diff = [name for name, data in signals.items() if 'ANTENNADIFFAREA' in data['antenna']]
    keywords = sorted(set().union(*[data['antenna'] for data in signals.values()]))
    partial = [keyword for keyword in keywords if keyword.startswith(('ANTENNAPARTIAL', 'ANTENNAMAX'))]
    return (f'ANTENNAGATEAREA on {len(with_gate)} of {len(inputs)} input pins, ANTENNADIFFAREA on {len(with_diff)} '
            f'of {len(signals)} signal pins, keywords {" ".join(keywords) or "none"}'
            + ('' if partial else ', no ANTENNAPARTIAL* or ANTENNAMAX* statements'))


# PIN ORDER
def pin_rows(path, header, level):
    with open(path, newline='') as stream:
        rows = list(csv.reader(stream))
    if not rows or rows[0] != header:
        raise CheckError(f'{path}: the header is not {",".join(header)}')
    counts = {}
    last = {}
    result = []
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(header):
            raise CheckError(f'{path} line {number}: {len(row)} fields, not {len(header)}')
        entry = dict(zip(header, row))
        edge = entry['edge']
        if edge not in ('N', 'E', 'S', 'W'):
            raise CheckError(f'{path} line {number}: edge {edge!r}')
        counts[edge] = counts.get(edge, 0) + 1
        if entry['index'] != str(counts[edge]):
            raise CheckError(f'{path} line {number}: index {entry["index"]} where {counts[edge]} comes next on edge {edge}')
        if entry['counted_from'] != ('south' if edge in 'WE' else 'west'):
            raise CheckError(f'{path} line {number}: counted from {entry["counted_from"]!r} on edge {edge}')
        try:
            x, y = float(entry['x_um']), float(entry['y_um'])
        except ValueError:
            raise CheckError(f'{path} line {number}: centre {entry["x_um"]!r}, {entry["y_um"]!r}')
        along = y if edge in 'WE' else x
        if along < last.get(edge, float('-inf')):
            raise CheckError(f'{path} line {number}: out of order along edge {edge}')
        last[edge] = along
        if level == 'lane' and (entry['direction'] not in DIRECTIONS or not entry['layer'] or not entry['pin']):
            raise CheckError(f'{path} line {number}: bad direction, layer or pin')
        if level == 'chip' and (entry['type'] not in PAD_DIRECTIONS and entry['type'] != 'PAD_POWER'
                                or not entry['master'] or not entry['signal'] or not entry['instance']):
            raise CheckError(f'{path} line {number}: bad pad type, master, signal or instance')
        result.append(entry)
    if not result:
        raise CheckError(f'{path}: no rows')
    return result


def differences(label_a, a, label_b, b):
    only_a = sorted(set(a) - set(b))
    only_b = sorted(set(b) - set(a))
    text = []
    if only_a:
        text.append(f'{len(only_a)} only in {label_a} ({", ".join(only_a[:8])}{" ..." if len(only_a) > 8 else ""})')
    if only_b:
        text.append(f'{len(only_b)} only in {label_b} ({", ".join(only_b[:8])}{" ..." if len(only_b) > 8 else ""})')
    return '; '.join(text)


def check_lane(folder, views, report):
    rows = pin_rows(os.path.join(folder, views[('pins', '', '')]), LANE_PIN_HEADER, 'lane')
    pins = {}
    for row in rows:
        if row['pin'] in pins:
            report(False, f'lane pin order: pin {row["pin"]} appears twice')
        pins[row['pin']] = row['direction']
    lef = lef_pins(os.path.join(folder, views[('lef', '', '')]), 'dpp_lane')
    lef_signal = {name: data['direction'] for name, data in lef.items() if data['use'] not in ('POWER', 'GROUND')}
    lef_supply = {name: data['direction'] for name, data in lef.items() if data['use'] in ('POWER', 'GROUND')}
    netlist = verilog_ports(os.path.join(folder, views[('netlist', '', '')]), 'dpp_lane')
    netlist_pg = verilog_ports(os.path.join(folder, views[('netlist_pg', '', '')]), 'dpp_lane')

    for label, other in (('LEF', lef_signal), ('netlist', netlist)):
        difference = differences('pin order', pins, label, other)
        report(not difference, f'lane pins: pin order against {label} signal pins: '
               + (difference or f'{len(pins)} equal'))
        wrong = [name for name in pins if name in other and other[name] != pins[name]]
        report(not wrong, f'lane pins: directions against {label}: '
               + (f'{len(wrong)} differ ({", ".join(wrong[:8])})' if wrong else 'equal'))
    supply_pg = {name: direction for name, direction in netlist_pg.items() if name not in netlist}
    difference = differences('power netlist', supply_pg, 'LEF supply pins', lef_supply)
    report(not difference and all(direction == 'inout' for direction in supply_pg.values())
           and all(netlist_pg.get(name) == direction for name, direction in netlist.items()),
           f'lane pins: the power netlist has the netlist ports plus supply ports {", ".join(sorted(supply_pg))}, '
           f'the LEF supply pins are {", ".join(sorted(lef_supply))}' + (f': {difference}' if difference else ''))
    print(f'info: lane LEF antenna data: {antenna_summary(lef)}')


def check_chip(folder, views, report):
    rows = pin_rows(os.path.join(folder, views[('pins', '', '')]), CHIP_PAD_HEADER, 'chip')
    netlist = verilog_ports(os.path.join(folder, views[('netlist', '', '')]), 'dpp_chip')
    netlist_pg = verilog_ports(os.path.join(folder, views[('netlist_pg', '', '')]), 'dpp_chip')
    signal_pads = {}
    supply_pads = {}
    for row in rows:
        if row['type'] == 'PAD_POWER':
            supply_pads.setdefault(row['signal'], []).append(row['instance'])
        elif row['signal'] in signal_pads:
            report(False, f'chip pads: port {row["signal"]} is on pads {signal_pads[row["signal"]][0]} and {row["instance"]}')
        else:
            signal_pads[row['signal']] = (row['instance'], PAD_DIRECTIONS[row['type']])
    edges = {edge: sum(row['edge'] == edge for row in rows) for edge in 'NESW'}
    print(f'info: chip pads: {len(rows)} ({", ".join(f"{edge} {count}" for edge, count in edges.items())}), '
          f'{len(signal_pads)} signal and {sum(map(len, supply_pads.values()))} supply pads')

    difference = differences('signal pads', signal_pads, 'netlist', netlist)
    report(not difference, 'chip pads: signal pads against the netlist ports: '
           + (difference or f'{len(signal_pads)} equal, one pad each'))
    wrong = [name for name, (pad, direction) in signal_pads.items() if name in netlist and netlist[name] != direction]
    report(not wrong, 'chip pads: pad types against port directions: '
           + (f'{len(wrong)} differ ({", ".join(wrong[:8])})' if wrong else 'equal'))
    supply_pg = {name: direction for name, direction in netlist_pg.items() if name not in netlist}
    difference = differences('supply pads', supply_pads, 'power netlist supply ports', supply_pg)
    report(not difference and all(direction == 'inout' for direction in supply_pg.values())
           and all(netlist_pg.get(name) == direction for name, direction in netlist.items()),
           'chip pads: supply pads against the ports that only the power netlist has: '
           + (difference or ', '.join(f'{name} on {len(pads)} pads' for name, pads in sorted(supply_pads.items()))))


def check(folder):
    failures = []

    def report(passed, message):
        print(('PASS: ' if passed else 'FAIL: ') + message)
        if not passed:
            failures.append(message)

    entries = read_manifest(folder)

    # FILES
    listed = set()
    commits = {entry['checkout_commit'] for entry in entries}
    report(len(commits) == 1, f'manifest: checkout commit {", ".join(sorted(commits))}')
    for entry in entries:
        name = entry['file']
        path = os.path.join(folder, name)
        if name in listed:
            report(False, f'{name}: listed twice')
            continue
        listed.add(name)
        if not os.path.isfile(path):
            report(False, f'{name}: missing')
            continue
        size = os.path.getsize(path)
        if size == 0:
            report(False, f'{name}: empty')
        elif size != int(entry['bytes']):
            report(False, f'{name}: {size} bytes, the manifest says {entry["bytes"]}')
        elif sha256(path) != entry['sha256']:
            report(False, f'{name}: sha256 differs from the manifest')
        else:
            report(True, f'{name}: {size} bytes, sha256 matches')
    for level in TOPS:
        for root, _, files in os.walk(os.path.join(folder, level)):
            for file in files:
                name = os.path.relpath(os.path.join(root, file), folder)
                if name not in listed:
                    report(False, f'{name}: not in the manifest')

    # VIEWS
    views = {level: {} for level in TOPS}
    for entry in entries:
        key = (entry['kind'], entry['corner'], entry['mode'])
        if key in views[entry['level']]:
            report(False, f'{entry["level"]}: {"/".join(filter(None, key))} listed twice')
        views[entry['level']][key] = entry['file']
    for level in TOPS:
        expected = expected_views(level)
        missing = [key for key in expected if key not in views[level]]
        extra = [key for key in views[level] if key not in expected]
        report(not missing and not extra, f'{level}: views ' + ('; '.join(
            [f'missing {"/".join(filter(None, key))}' for key in missing]
            + [f'unexpected {"/".join(filter(None, key))}' for key in extra]) or f'{len(expected)} present'))
        if missing:
            continue

        # PORTS
        try:
            (check_lane if level == 'lane' else check_chip)(folder, views[level], report)
        except CheckError as error:
            report(False, str(error))
    return failures


# SELF-TEST
def linked_copy(source, target):
    # The copy shares its files with the hand-off, so a change must replace a file, never write into it.
    shutil.copytree(source, target, copy_function=os.link)


def replace_file(path, data):
    temporary = path + '.new'
    with open(temporary, 'wb') as stream:
        stream.write(data)
    os.replace(temporary, path)


def selftest(source, scratch):
    if not os.path.isfile(os.path.join(source, 'MANIFEST.csv')):
        print(f'SELFTEST FAIL: no hand-off in {source}; run make handoff first')
        return 1
    shutil.rmtree(scratch, ignore_errors=True)
    os.makedirs(scratch)
    entries = read_manifest(source)
    pins = next(entry for entry in entries if entry['level'] == 'lane' and entry['kind'] == 'pins')
    gds = next(entry for entry in entries if entry['level'] == 'lane' and entry['kind'] == 'gds')
    removed = {}

    def remove_pin(folder):
        # The rows after it on its edge move up one place, so that the file still reads as a pin order.
        path = os.path.join(folder, pins['file'])
        with open(path, newline='') as stream:
            rows = list(csv.reader(stream))
        gone = rows.pop(len(rows) // 2)
        removed['pin'] = gone[LANE_PIN_HEADER.index('pin')]
        for row in rows[1:]:
            if row[0] == gone[0] and int(row[1]) > int(gone[1]):
                row[1] = str(int(row[1]) - 1)
        with open(path + '.new', 'w', newline='') as stream:
            csv.writer(stream, lineterminator='\n').writerows(rows)
        os.replace(path + '.new', path)
        with open(os.path.join(folder, 'MANIFEST.csv'), newline='') as stream:
            rows = list(csv.reader(stream))
        for row in rows[1:]:
            if row[MANIFEST_HEADER.index('file')] == pins['file']:
                row[MANIFEST_HEADER.index('bytes')] = str(os.path.getsize(path))
                row[MANIFEST_HEADER.index('sha256')] = sha256(path)
        manifest = os.path.join(folder, 'MANIFEST.csv')
        with open(manifest + '.new', 'w', newline='') as stream:
            csv.writer(stream, lineterminator='\n').writerows(rows)
        os.replace(manifest + '.new', manifest)

    def truncate(folder):
        path = os.path.join(folder, gds['file'])
        replace_file(path, open(path, 'rb').read(int(gds['bytes']) // 2))

    cases = [('unchanged', None), ('pin_removed', remove_pin), ('truncated', truncate)]
    results = []
    for name, change in cases:
        folder = os.path.join(scratch, name)
        linked_copy(source, folder)
        if change:
            change(folder)
        try:
            run = subprocess.run([sys.executable, os.path.abspath(__file__), folder],
                                 capture_output=True, text=True, timeout=900)
            status, output = run.returncode, run.stdout + run.stderr
        except subprocess.TimeoutExpired:
            status, output = None, 'time-out'
        open(os.path.join(scratch, name + '.log'), 'w').write(output)
        fails = [line for line in output.splitlines() if line.startswith('FAIL')]
        if name == 'unchanged':
            good = status == 0
            told = 'passes' if good else f'gives status {status}'
        elif name == 'pin_removed':
            good = (status == 1 and fails and all('lane pins' in line for line in fails)
                    and any(removed['pin'] in line for line in fails))
            told = f'gives status {status} with {len(fails)} FAIL lines, all on the lane pins, naming {removed["pin"]}'
        else:
            good = status == 1 and any(gds['file'] in line and 'bytes' in line for line in fails)
            told = f'gives status {status} with {len(fails)} FAIL lines, naming {gds["file"]}'
        for line in fails:
            print(f'  {name}: {line}')
        print(f'SELFTEST {"PASS" if good else "FAIL"}: {name}: the check {told}')
        results.append(good)
    return 0 if all(results) else 1


def main():
    arguments = sys.argv[1:]
    if arguments[:1] == ['--selftest'] and len(arguments) == 3:
        return selftest(arguments[1], arguments[2])
    if len(arguments) != 1:
        print('usage: check_handoff.py FOLDER | --selftest FOLDER SCRATCH')
        return 1
    try:
        failures = check(arguments[0])
    except (CheckError, OSError, UnicodeDecodeError) as error:
        print(f'FAIL: {error}')
        failures = [str(error)]
    print(f'handoff check: {"FAIL" if failures else "PASS"} ({len(failures)} failures)')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
