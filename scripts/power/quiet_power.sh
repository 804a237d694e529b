#!/bin/bash
# Usage: scripts/power/quiet_power.sh [TREE]
# TREE is a built checkout (default: this one); its build link must hold both levels' databases and the lane's views.
# Exit status: 0 with the quiet power of both levels, 1 on a missing database, view, bench, report or figure.
set -uo pipefail
HERE=$(cd "$(dirname "$0")/../.." && pwd)
TREE=$(cd "${1:-$HERE}" && pwd) || exit 1
OUT=${QUIET_POWER_OUT:-$HERE/build/power/quiet}
JOBS=${QUIET_POWER_JOBS:-2}
rm -rf "$OUT"
mkdir -p "$OUT"
OUT=$(cd "$OUT" && pwd)
cd $TREE

cat <<EOF
Quiet-workload power of $TREE by sign-off's own power check (signoff run --only power), on its built databases.
It differs from sign-off's default in two points only:
  1. The workload is the run +test=quiet of the quiet bench that $HERE/signoff/LEVEL.toml lists under
     [[extra_bench]], not the run test=workload of the locked bench. The power check takes its workload only from
     the bench of design.json, so each level runs from a copy of signoff/LEVEL.toml whose design file is a copy of
     designs/LEVEL.json with the quiet bench in place of the locked one.
  2. At the chip, each of the four lanes counts at the lane's quiet power from step 1 ([power] macro_mw.dpp_lane),
     where the default counts the lane's own sign-off run, which is on the bench workload.
Netlists, parasitics, mode, corner, clock periods, the whole run as the power window and every other setting are
those of the tree's signoff/LEVEL.toml. Output in $OUT.
EOF

# INPUTS
python3 - "$HERE" "$OUT" <<'EOF' || exit 1
import json
import os
import sys
import tomllib

here, out = sys.argv[1], sys.argv[2]
missing = []


def absent(path):
    return not path or not os.path.isfile(path) or os.path.getsize(path) == 0


for level in ('lane', 'chip'):
    with open(f'signoff/{level}.toml', 'rb') as file:
        config = tomllib.load(file)
    for key in ('synth', 'odb'):
        path = config.get('files', {}).get(key)
        if absent(path):
            missing.append(f'{level} files.{key}: {path}')
    for macro in config.get('macro', []):
        for key in ('lef', 'gds'):
            if key in macro and absent(macro[key]):
                missing.append(f'{level} macro {macro["name"]} {key}: {macro[key]}')
        for role, path in macro.get('lib', {}).items():
            if absent(path):
                missing.append(f'{level} macro {macro["name"]} lib {role}: {path}')

    # the quiet bench of this checkout, so that every tree is measured with the same one
    with open(f'{here}/signoff/{level}.toml', 'rb') as file:
        benches = tomllib.load(file).get('extra_bench', [])
    quiet = [bench for bench in benches if '+test=quiet' in bench.get('plusargs', [])]
    if len(quiet) != 1:
        missing.append(f'{here}/signoff/{level}.toml: one [[extra_bench]] with plusargs "+test=quiet", found {len(quiet)}')
        continue
    files = [f'{here}/{name}' for name in quiet[0]['files']]
    missing += [f'{level} quiet bench: {name}' for name in files if absent(name)]
    design = json.load(open(config['design']))
    design['bench'] = {'top': quiet[0]['top'], 'files': files, 'inc': [f'{here}/{name}' for name in quiet[0].get('inc', [])],
                       'data': [], 'seconds': design['bench'].get('seconds'), 'plusargs': ['+test=quiet']}
    with open(f'{out}/{level}.json', 'w') as file:
        json.dump(design, file, indent=2)

    # the tree's configuration with the design line alone changed
    lines = open(f'signoff/{level}.toml').read().split('\n')
    changed = [n for n, line in enumerate(lines) if line.replace(' ', '').startswith('design=')]
    if len(changed) != 1:
        missing.append(f'signoff/{level}.toml: one design line, found {len(changed)}')
        continue
    lines[changed[0]] = f'design = "{out}/{level}.json"'
    with open(f'{out}/{level}.toml', 'w') as file:
        file.write('\n'.join(lines))

for item in missing:
    print(f'missing: {item}')
sys.exit(1 if missing else 0)
EOF

# the power check's verdict and the figures of one run
read_power() {
  python3 - $1/report.json <<'EOF'
import json
import sys

try:
    report = json.load(open(sys.argv[1]))
    power = report['checks']['power']
    figures = report['figures']
except (OSError, ValueError, KeyError) as error:
    print(f'no report: {error}')
    sys.exit(1)
for item in power.get('items', []):
    print(f"  {item['status']:5} {item['name']}: {item['text']}")
names = ['power_mw', 'clock_power_mw', 'sequential_power_mw', 'combinational_power_mw', 'macro_power_mw',
         'pad_power_mw', 'leakage_power_mw', 'workload_ns']
absent = [name for name in names if name not in figures]
if power.get('status') != 'pass' or absent:
    print(f"power check {power.get('status')}, figures missing: {' '.join(absent) or 'none'}")
    sys.exit(1)
print('  ' + ', '.join(f'{name} {figures[name]:.3f}' for name in names))
print(f"POWER {figures['power_mw']:.3f}")
EOF
}

# LANE
signoff run $OUT/lane.toml --only power -j $JOBS --out $OUT/lane > $OUT/lane.log 2>&1
echo "lane, quiet workload (signoff run $OUT/lane.toml --only power, log $OUT/lane.log):"
lane=$(read_power $OUT/lane)
status=$?
echo "$lane" | grep -v '^POWER'
if [ $status -ne 0 ]; then
  echo "QUIET POWER FAIL: no quiet power at the lane"
  exit 1
fi
lane_mw=$(echo "$lane" | sed -n 's/^POWER //p')

# CHIP
printf '\n[power.macro_mw]\ndpp_lane = %s\n' $lane_mw >> $OUT/chip.toml
signoff run $OUT/chip.toml --only power -j $JOBS --out $OUT/chip > $OUT/chip.log 2>&1
echo "chip, quiet workload, each lane at $lane_mw mW (signoff run $OUT/chip.toml --only power, log $OUT/chip.log):"
chip=$(read_power $OUT/chip)
status=$?
echo "$chip" | grep -v '^POWER'
if [ $status -ne 0 ]; then
  echo "QUIET POWER FAIL: no quiet power at the chip"
  exit 1
fi
chip_mw=$(echo "$chip" | sed -n 's/^POWER //p')

echo "QUIET POWER lane $lane_mw mW, chip $chip_mw mW"
