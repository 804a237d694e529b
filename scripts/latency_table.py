#!/usr/bin/env python3
import re
import sys

OFFSETS = range(5)
COLUMNS = ("setup phase_ns latest ahead0_ns ahead1_ns ahead2_ns ahead3_ns ahead0_cyc ahead1_cyc ahead2_cyc ahead3_cyc "
           "e1_edges e1_ns pins_edges pins_ns release0 release1 release2 release3").split()


def fail(reason):
    print(f"latency_table: {reason}", file=sys.stderr)
    sys.exit(1)


def span(values, digits=3):
    low, high = min(values), max(values)
    if digits == 0:
        return f"{low}" if low == high else f"{low} to {high}"
    return f"{low:.{digits}f}" if abs(high - low) < 0.5 * 10 ** -digits else f"{low:.{digits}f} to {high:.{digits}f}"


def read_log(path):
    try:
        with open(path) as log:
            lines = log.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    # RUN SETTINGS
    settings = [line for line in lines if line.startswith("OFFSETS seed=")]
    if len(settings) != 1:
        fail(f"{path}: {len(settings)} settings lines (OFFSETS seed=...), 1 expected")
    match = re.fullmatch(r"OFFSETS seed=(\d+) period_ns=([\d.]+) lane_cycle_ns=([\d.]+) setups=(\d+) sweep_from=(\d+)",
                         settings[0].strip())
    if not match:
        fail(f"{path}: cannot parse '{settings[0]}'")
    seed, setups, sweep_from = int(match[1]), int(match[4]), int(match[5])
    period, lane_cycle = float(match[2]), float(match[3])

    # VERDICT
    if any(line.startswith("LATENCY FAIL") for line in lines):
        fail(f"{path}: the bench failed")
    verdicts = [line for line in lines if re.match(r"LATENCY (PASS|MISS): ", line)]
    if len(verdicts) != 1:
        fail(f"{path}: {len(verdicts)} verdict lines, 1 expected")

    # ROWS
    headers = [line.split()[1:] for line in lines if line.startswith("OFFSETS setup ")]
    if headers != [COLUMNS]:
        fail(f"{path}: the OFFSETS column header is missing or differs")
    rows = {}
    for line in lines:
        fields = line.split()
        if len(fields) < 2 or fields[0] != "OFFSETS" or not fields[1].isdigit():
            continue
        if len(fields) != len(COLUMNS) + 1:
            fail(f"{path}: {len(fields) - 1} fields, {len(COLUMNS)} expected: '{line}'")
        try:
            row = {name: (float(value) if name.endswith("_ns") else int(value))
                   for name, value in zip(COLUMNS, fields[1:])}
        except ValueError:
            fail(f"{path}: cannot parse '{line}'")
        if row["setup"] in rows:
            fail(f"{path}: setup {row['setup']} given twice")
        rows[row["setup"]] = row
    if sorted(rows) != list(range(setups)):
        fail(f"{path}: {len(rows)} setup rows, {setups} expected (0 to {setups - 1})")

    # CONSISTENCY
    for row in rows.values():
        name = f"{path}: setup {row['setup']}"
        if row["ahead{}_ns".format(row["latest"])] != 0.0:
            fail(f"{name}: the latest lane {row['latest']} is not at offset 0")
        for j in range(4):
            ahead, cycles = row[f"ahead{j}_ns"], row[f"ahead{j}_cyc"]
            if not (cycles * lane_cycle - 0.001 <= ahead < (cycles + 1) * lane_cycle + 0.001):
                fail(f"{name}: lane {j} is {ahead} ns ahead, which is not {cycles} lane cycles")
            if row[f"release{j}"] < 0:
                fail(f"{name}: no release found for the frame sample on lane {j}")
        if row["e1_edges"] < 0 or row["pins_edges"] < 0:
            fail(f"{name}: no latency measured")
        if abs(row["e1_edges"] * period - row["e1_ns"]) > 0.002:
            fail(f"{name}: {row['e1_edges']} edges from e1 do not give {row['e1_ns']} ns")
        if not ((row["pins_edges"] - 1) * period < row["pins_ns"] <= row["pins_edges"] * period + 0.002):
            fail(f"{name}: {row['pins_ns']} ns from the pins is not {row['pins_edges']} core edges")
        row["offset"] = max(row[f"ahead{j}_cyc"] for j in range(4))
        row["spread_ns"] = max(row[f"ahead{j}_ns"] for j in range(4))
        row["sweep"] = row["setup"] >= sweep_from

    missing = [k for k in OFFSETS if not any(row["offset"] == k for row in rows.values())]
    if missing:
        fail(f"{path}: no setup at frame offset {', '.join(map(str, missing))} lane cycles")
    if any(row["offset"] not in OFFSETS for row in rows.values()):
        fail(f"{path}: a frame offset beyond {OFFSETS[-1]} lane cycles")
    return seed, verdicts[0], list(rows.values())


def table(seed, rows):
    head = ["Frame offset (lane cycles)", "Earliest lane ahead (ns)", "Setups (sweep)", "Latest-lane phase (ns)",
            "From e1 (edges)", "From e1 (ns)", "From pins (edges)", "From pins (ns)",
            "Release, lanes 0 to 3 (edge after the pin edge)", "Same cycle on all lanes"]
    body = []
    for offset in OFFSETS:
        for edges in sorted({row["pins_edges"] for row in rows if row["offset"] == offset}):
            group = [row for row in rows if row["offset"] == offset and row["pins_edges"] == edges]
            releases = ", ".join(span([row[f"release{j}"] for row in group], 0) for j in range(4))
            unequal = sum(len({row[f"release{j}"] for j in range(4)}) > 1 for row in group)
            body.append([
                str(offset),
                span([row["spread_ns"] for row in group]),
                f"{len(group)} ({sum(row['sweep'] for row in group)})",
                span([row["phase_ns"] for row in group]),
                span([row["e1_edges"] for row in group], 0),
                span([row["e1_ns"] for row in group]),
                span([row["pins_edges"] for row in group], 0),
                span([row["pins_ns"] for row in group]),
                releases,
                "yes, every setup" if unequal == 0 else f"no, {unequal} setups",
            ])

    print(f".. list-table:: Latency and release by frame offset, seed {seed}")
    print("   :header-rows: 1")
    print()
    for cells in [head] + body:
        print(f"   * - {cells[0]}")
        for cell in cells[1:]:
            print(f"     - {cell}")


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "build/latency/run.log"
    seed, _, rows = read_log(path)
    table(seed, rows)


if __name__ == "__main__":
    main()
