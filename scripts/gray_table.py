# Usage: python3 gray_table.py REPORT_DIR (with func_slow.rpt and func_fast.rpt of the Gray report)
import os
import re
import sys

BUSES = [(f"u_lane{lane}", bus) for lane in range(4) for bus in ("wr_gray", "rd_gray")]
ROW = re.compile(r"^(u_lane\d)\s+(wr_gray|rd_gray)\s+(-?\d+\.\d+)\s+(\d+\.\d+)\s+(-?\d+\.\d+)\s+(\d+\.\d+)\s+(PASS|FAIL)$")


def read(path, corner):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"gray_table: {error}")
    verdicts = [line for line in lines if line.startswith(f"GRAY {corner} ")]
    if len(verdicts) != 1:
        sys.exit(f"gray_table: {path} has {len(verdicts)} verdict lines for the {corner} corner, not one")
    rows = {}
    for line in lines:
        match = ROW.match(line.strip())
        if match:
            lane, bus, delay, delay_limit, spread, spread_limit, result = match.groups()
            if (lane, bus) in rows:
                sys.exit(f"gray_table: {path} lists {lane} {bus} twice")
            rows[(lane, bus)] = (float(delay), float(spread), result, float(delay_limit), float(spread_limit))
    missing = [f"{lane} {bus}" for lane, bus in BUSES if (lane, bus) not in rows]
    if missing:
        sys.exit(f"gray_table: {path} lacks {', '.join(missing)}")
    return rows, verdicts[0]


directory = sys.argv[1]
slow, slow_verdict = read(os.path.join(directory, "func_slow.rpt"), "slow")
fast, fast_verdict = read(os.path.join(directory, "func_fast.rpt"), "fast")
limits = {(row[3], row[4]) for row in list(slow.values()) + list(fast.values())}
if len(limits) != 1:
    sys.exit(f"gray_table: the reports give more than one pair of limits: {sorted(limits)}")
delay_limit, spread_limit = limits.pop()

print(".. list-table::")
print("   :header-rows: 1")
print()
for heading in ("Lane copy", "Bus", "Delay slow (ns)", "Spread slow (ns)", "Delay fast (ns)", "Spread fast (ns)",
                "Result"):
    print(f"   {'*' if heading == 'Lane copy' else ' '} - {heading}")
for lane, bus in BUSES:
    s, f = slow[(lane, bus)], fast[(lane, bus)]
    result = "PASS" if s[2] == f[2] == "PASS" else "FAIL"
    cells = [f"``{lane}``", f"``{bus}``", f"{s[0]:.3f}", f"{s[1]:.3f}", f"{f[0]:.3f}", f"{f[1]:.3f}", result]
    for index, cell in enumerate(cells):
        print(f"   {'*' if index == 0 else ' '} - {cell}")
print()
print(f"Limits: delay {delay_limit:.1f} ns, spread {spread_limit:.1f} ns. Verdict lines of the reports:")
print()
print("::")
print()
print(f"   {slow_verdict}")
print(f"   {fast_verdict}")
