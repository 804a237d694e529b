#!/usr/bin/env bash
set -u

# The kit's antenna deck counts a diode that only a higher metal joins, so it passes most antennas on nets across
# a hardened block's edge. The stricter form from the sign-off command's closing guide (ihp-sg13g2 section) counts
# a diode only at the layers where the gate's net already reaches it. The deck is written at run time.
# Exit 2 is a measured miss (a gate above the tolerance below), exit 1 a check that could not run.
gds=$(realpath -m "$1")
top=$2
out=$(realpath -m "$3")
timeout_s=${ANTENNA_TIMEOUT:-7200}
threads=${ANTENNA_THREADS:-4}
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

mkdir -p "$out"
rm -f "$out/strict.drc" "$out/antenna.lyrdb" "$out/summary.txt"
if [ ! -f "$deck_dir/antenna.drc" ]; then
  echo "antenna_strict: no kit deck at $deck_dir/antenna.drc"; exit 1
fi
if [ ! -s "$gds" ]; then
  echo "antenna_strict: no GDS at $gds"; exit 1
fi
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" >"$out/strict.drc"
# The three edits must each have applied, or the deck is the kit's own.
changed=$(diff "$deck_dir/antenna.drc" "$out/strict.drc" | grep -c '^>')
for pattern in '"d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})'; do
  if ! grep -qF "$pattern" "$out/strict.drc"; then
    echo "antenna_strict: the deck's edit '$pattern' did not apply"; exit 1
  fi
done
if grep -qF 'area(d) > 0.16 ? 1 : 0' "$out/strict.drc"; then
  echo "antenna_strict: the deck still counts a diode that only a higher metal joins"; exit 1
fi
echo "antenna_strict: deck written with $changed changed lines; GDS $gds, top cell $top, time-out $timeout_s s, $threads threads"

start=$(date +%s)
timeout "$timeout_s" klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" \
  -rd report="$out/antenna.lyrdb" -rd threads="$threads" >"$out/klayout.log" 2>&1
status=$?
echo "antenna_strict: klayout ended with status $status after $(( $(date +%s) - start )) s"
if [ "$status" -ne 0 ]; then
  tail -n 5 "$out/klayout.log"
  [ "$status" -eq 124 ] && echo "antenna_strict: time-out after $timeout_s s"
  exit 1
fi

python3 - "$out/antenna.lyrdb" "$out/summary.txt" <<'PY'
import collections
import re
import sys
import xml.etree.ElementTree as ET

path, summary = sys.argv[1], sys.argv[2]
# The closing guide of the sign-off command (ihp-sg13g2 section) lets a ratio up to 220 stand on this deck, against
# the rule's 200; a gate above 220 fails the check, and every marker is listed in the summary.
TOLERANCE = 220.0
try:
    root = ET.parse(path).getroot()
except Exception as error:
    print(f"antenna_strict: report {path} cannot be read: {error}")
    sys.exit(1)
items = root.find("items")
categories = root.find("categories")
if items is None or categories is None:
    print(f"antenna_strict: report {path} has no items or categories section")
    sys.exit(1)
rules = [c.findtext("name") for c in categories.findall("category")]
counts = collections.Counter()
gates = {}
for item in items.findall("item"):
    name = (item.findtext("category") or "").strip("'")
    if not name:
        print("antenna_strict: an item without a rule name")
        sys.exit(1)
    counts[name] += 1
    ratios = {}
    centre = None
    for value in item.iter("value"):
        text = value.text or ""
        number = re.match(r"\[#(\w+)\] float: (\S+)$", text)
        polygon = re.match(r"polygon: \(([^)]*)\)", text)
        if number:
            ratios[number.group(1)] = float(number.group(2))
        elif polygon:
            points = [tuple(map(float, p.split(","))) for p in polygon.group(1).split(";")]
            centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    if centre is None:
        print(f"antenna_strict: a {name} item without a polygon")
        sys.exit(1)
    # the cumulative metal ratio of the gate, over the layers that the item reports
    total = sum(v for k, v in ratios.items() if re.fullmatch(r"(m\d|tm\d)_ratio", k))
    if total <= 0:
        print(f"antenna_strict: a {name} item without a metal ratio")
        sys.exit(1)
    key = (round(centre[0], 3), round(centre[1], 3))
    gates[key] = max(gates.get(key, 0.0), total)
lines = [f"rules in the deck: {len(rules)}", f"markers: {sum(counts.values())}"]
lines += [f"  {name}: {count}" for name, count in sorted(counts.items())]
if gates:
    worst = max(gates.items(), key=lambda g: g[1])
    lines.append(f"gates: {len(gates)}, worst cumulative metal ratio {worst[1]:.1f} at {worst[0][0]:.2f} {worst[0][1]:.2f} um, "
                 f"{sum(1 for r in gates.values() if r > 220)} above 220")
    lines += [f"  gate at {x:.2f} {y:.2f} um: ratio {r:.1f}" for (x, y), r in sorted(gates.items(), key=lambda g: -g[1])]
over = sum(1 for r in gates.values() if r > TOLERANCE)
lines.append(f"verdict: {'FAIL' if over else 'PASS'}, {over} gates above {TOLERANCE:.0f}"
             + (f", {len(gates) - over} gates between 200 and {TOLERANCE:.0f} stand" if len(gates) > over else ""))
open(summary, "w").write("\n".join(lines) + "\n")
print("\n".join("antenna_strict: " + line for line in lines))
sys.exit(2 if over else 0)
PY
