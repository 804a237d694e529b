import itertools
import sys

# Each trace line is "CYCLE VALUE..." for a cycle in which a port changed, and the last is "end CYCLE".
# The first line names the ports after a '#', with or without a leading "cycle". A trace without that
# line is compared line by line.


def parse(line):
    if line is None:
        return None, None
    fields = line.split()
    if fields and fields[0] == 'end':
        return int(fields[1]), None
    return int(fields[0]), fields[1:]


def main():
    gated_path, open_path = sys.argv[1], sys.argv[2]
    try:
        gated = open(gated_path)
        opened = open(open_path)
    except OSError as error:
        print(f'unreadable trace: {error}')
        return 2

    gated_header = gated.readline().rstrip('\n')
    open_header = opened.readline().rstrip('\n')
    if gated_header != open_header:
        print(f'the traces name different ports: "{gated_header}" and "{open_header}"')
        return 1
    if not gated_header.startswith('#'):
        return compare_lines(gated_header, open_header, gated, opened)
    names = gated_header[1:].split()
    if names and names[0] == 'cycle':
        names = names[1:]

    previous = None
    last = None
    for gated_line, open_line in itertools.zip_longest(gated, opened):
        if gated_line == open_line:
            last = gated_line
            cycle, values = parse(gated_line)
            if values is not None:
                previous = values
            continue
        if gated_line is None or open_line is None:
            side = 'gated' if gated_line is None else 'gates-open'
            print(f'the {side} trace stops after "{last.strip() if last else ""}", with no end line')
            return 1
        try:
            gated_cycle, gated_values = parse(gated_line)
            open_cycle, open_values = parse(open_line)
        except (ValueError, IndexError):
            print(f'unparsed lines: "{gated_line.strip()}" and "{open_line.strip()}"')
            return 2
        cycle = min(gated_cycle, open_cycle)
        gated_state = gated_values if gated_cycle == cycle and gated_values is not None else previous
        open_state = open_values if open_cycle == cycle and open_values is not None else previous
        if gated_state != open_state and gated_state is not None and open_state is not None:
            if len(gated_state) != len(names) or len(open_state) != len(names):
                print(f'cycle {cycle}: a line does not hold {len(names)} ports')
                return 2
            ports = [f'{name} gated {a} open {b}' for name, a, b in zip(names, gated_state, open_state) if a != b]
            print(f'first difference in cycle {cycle}: ' + ', '.join(ports))
            return 1
        print(f'the runs end apart: gated "{gated_line.strip()}", gates-open "{open_line.strip()}"')
        return 1

    if last is None:
        print('both traces are empty')
        return 2
    if not last.startswith('end'):
        print(f'equal up to cycle {parse(last)[0]}, where both traces stop with no end line')
        return 0
    print(f'equal over {parse(last)[0]} cycles')
    return 0


def compare_lines(gated_first, open_first, gated, opened):
    number = 1
    for gated_line, open_line in itertools.zip_longest(gated, opened):
        number += 1
        if gated_line != open_line:
            print(f'first difference on line {number}: gated "{(gated_line or "").strip()}", '
                  f'gates-open "{(open_line or "").strip()}"')
            return 1
    if number == 1 and not gated_first:
        print('both traces are empty')
        return 2
    print(f'equal over {number} lines')
    return 0


if __name__ == '__main__':
    sys.exit(main())
