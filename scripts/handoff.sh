#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

OUT=${1:-build/handoff}
LOG=$OUT/log
CORNERS="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"
PYTHON_EXE=${PYTHON_EXE:-/opt/eda/bin/python}

# The chip's views come from the chip build and its sign-off, or from a functional ECO's.
export HANDOFF_BUILD_lane=build/lane HANDOFF_SIGNOFF_lane=build/signoff/lane
export HANDOFF_BUILD_chip=${HANDOFF_CHIP_BUILD:-build/chip} HANDOFF_SIGNOFF_chip=${HANDOFF_CHIP_SIGNOFF:-build/signoff/chip}
build_of() { local name=HANDOFF_BUILD_$1; echo ${!name}; }
signoff_of() { local name=HANDOFF_SIGNOFF_$1; echo ${!name}; }

# VIEWS
# level kind corner mode source target
VIEWS=()
for level in lane chip; do
  top=dpp_$level
  VIEWS+=("$level gds - - $(build_of $level)/final.gds $top.gds")
  if [ $level = lane ]; then
    VIEWS+=("lane lef - - build/lane/views/dpp_lane.lef dpp_lane.lef")
    for corner in $CORNERS; do
      VIEWS+=("lane lib $corner - build/lane/views/dpp_lane_${corner%%_*}.lib dpp_lane_${corner%%_*}.lib")
    done
  fi
  VIEWS+=("$level netlist - - $(signoff_of $level)/layout/final.v $top.v")
  VIEWS+=("$level netlist_pg - - $(signoff_of $level)/layout/final.pg.v $top.pg.v")
  for corner in $CORNERS; do
    VIEWS+=("$level spef $corner - $(signoff_of $level)/parasitics/$corner.spef ${top}_$corner.spef")
  done
  for mode in func shift; do
    VIEWS+=("$level sdc - $mode constraints/${level}_$mode.sdc ${top}_$mode.sdc")
  done
done

# INPUTS
missing=0
for view in "${VIEWS[@]}"; do
  read -r level kind corner mode source target <<< "$view"
  [ -s "$source" ] || { echo "HANDOFF FAIL: $source ($level $kind) is missing or empty"; missing=1; }
done
for level in lane chip; do
  for file in $(build_of $level)/final.odb $(signoff_of $level)/report.json; do
    [ -s $file ] || { echo "HANDOFF FAIL: $file is missing or empty"; missing=1; }
  done
done
[ $missing = 0 ] || exit 1

COMMIT=$(git rev-parse HEAD) || { echo "HANDOFF FAIL: no git commit for the checkout"; exit 1; }
[ -z "$(git status --porcelain --untracked-files=no)" ] || COMMIT=$COMMIT-dirty

# COPIES
# Copies rather than hard links: a rebuild that rewrites a build file in place would change a linked hand-off.
rm -rf $OUT
mkdir -p $OUT/lane $OUT/chip $LOG
for view in "${VIEWS[@]}"; do
  read -r level kind corner mode source target <<< "$view"
  cp $source $OUT/$level/$target
done

# PIN ORDER AND LAYOUT CONTENT
# The chip's steps run beside the lane's, one thread each.
pin_order() {
  local level=$1 target=$2
  HANDOFF_LEVEL=$level HANDOFF_DB=$(build_of $level)/final.odb HANDOFF_PINS=$OUT/$level/$target \
    HANDOFF_MACROS=$LOG/${level}_macros.txt \
    openroad -exit -no_init -threads 1 scripts/handoff_pins.tcl > $LOG/${level}_pins.log 2>&1 || true
  grep -q '^HANDOFF DONE' $LOG/${level}_pins.log || { tail -3 $LOG/${level}_pins.log; echo "HANDOFF FAIL: no pin order for $level"; return 1; }
}

# Every macro and pad of the database must be in the GDS, with the same number of instances under its parent and
# with layout of its own, so that a GDS which only references the SRAMs is caught.
gds_content() {
  local level=$1
  shift
  if ! $PYTHON_EXE - $OUT/$level/dpp_$level.gds dpp_$level "$@" > $LOG/${level}_gds.txt 2> $LOG/${level}_gds.log <<'EOF'
import collections
import sys
import klayout.db as db

gds, top = sys.argv[1:3]
layout = db.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    sys.exit(f'top cells {tops}, not {top}')
problems = []
found = collections.defaultdict(list)
for parent_cells in sys.argv[3:]:
    parent, macros = parent_cells.split('=', 1)
    for line in open(macros):
        name, count = line.split()
        parent_cell, cell = layout.cell(parent), layout.cell(name)
        if parent_cell is None or cell is None:
            problems.append(f'no cell {name if cell is None else parent}')
            continue
        placed = sum(instance.size() for instance in parent_cell.each_inst() if instance.cell_index == cell.cell_index())
        shapes = any(not cell.begin_shapes_rec(layer).at_end() for layer in layout.layer_indexes())
        if placed != int(count) or not shapes:
            problems.append(f'{name}: {placed} instances in {parent} where the database has {count}, {"with" if shapes else "without"} layout')
        found[parent].append(f'{name} x{placed}')
if problems:
    sys.exit('; '.join(problems))
print('; '.join(f'{parent} holds {", ".join(cells)}' for parent, cells in found.items()) + ', each with layout of its own')
EOF
  then
    tail -5 $LOG/${level}_gds.log
    echo "HANDOFF FAIL: GDS content of $level"
    return 1
  fi
}

pin_order lane dpp_lane_pins.csv
(
  pin_order chip dpp_chip_pads.csv
  gds_content chip dpp_chip=$LOG/chip_macros.txt dpp_lane=$LOG/lane_macros.txt
) &
chip_job=$!
gds_content lane dpp_lane=$LOG/lane_macros.txt
wait $chip_job

# MANIFEST
python3 - $OUT "$COMMIT" "${VIEWS[@]}" <<'EOF'
import csv
import json
import os
import re
import sys

sys.path.insert(0, 'scripts')
from check_handoff import MANIFEST_HEADER, antenna_summary, lef_pins, sha256

out, commit = sys.argv[1:3]
views = [line.split() for line in sys.argv[3:]]
build = {level: os.environ[f'HANDOFF_BUILD_{level}'] for level in ('lane', 'chip')}
signoff = {level: os.environ[f'HANDOFF_SIGNOFF_{level}'] for level in ('lane', 'chip')}
for level in ('lane', 'chip'):
    views.append([level, 'pins', '-', '-', f'{build[level]}/final.odb',
                  'dpp_lane_pins.csv' if level == 'lane' else 'dpp_chip_pads.csv'])

reports = {level: json.load(open(f'{signoff[level]}/report.json')) for level in ('lane', 'chip')}
for level, report in reports.items():
    if report['verdict'] != 'PASS':
        print(f'HANDOFF NOTE: {level} sign-off gives {report["verdict"]}, not PASS')
for level in ('lane', 'chip'):
    database = f'{build[level]}/final.odb'
    if reports[level]['inputs'].get(database) != sha256(database):
        sys.exit(f'HANDOFF FAIL: {database} is not the database that {level} sign-off judged')


def origin(level, kind, source, digest):
    if kind == 'pins':
        return f'written by handoff_pins.tcl from {source}, the database that {level} sign-off ({reports[level]["verdict"]}) judged'
    judged = [name for name, report in reports.items() if source in report['inputs']]
    for name in judged:
        if reports[name]['inputs'][source] != digest:
            sys.exit(f'HANDOFF FAIL: {source} differs from the file that {name} sign-off read')
    if judged:
        return 'input of ' + ' and '.join(f'{name} sign-off ({reports[name]["verdict"]})' for name in judged) + ', same sha256'
    if source.startswith(f'{signoff[level]}/'):
        return f'written by {level} sign-off ({reports[level]["verdict"]}) from {build[level]}/final.odb'
    sys.exit(f'HANDOFF FAIL: no sign-off run knows {source}')


def notes(level, kind, corner, path):
    if kind == 'gds':
        return open(f'{out}/log/{level}_gds.txt').read().strip()
    if kind == 'lef':
        pins = lef_pins(path, 'dpp_lane')
        supply = sorted(name for name, data in pins.items() if data['use'] in ('POWER', 'GROUND'))
        return f'{len(pins)} pins, supply pins {" ".join(supply)}; {antenna_summary(pins)}'
    if kind in ('lib', 'spef'):
        head = open(path).read(4096)
        name = re.search(r'library\s*\(\s*"?([^")\s]+)' if kind == 'lib' else r'\*DESIGN\s+"([^"]+)"', head)
        if not name or (kind == 'lib' and not name.group(1).endswith(corner)) or (kind == 'spef' and name.group(1) != f'dpp_{level}'):
            sys.exit(f'HANDOFF FAIL: {path} names {name.group(1) if name else "nothing"}')
        return f'{"library" if kind == "lib" else "design"} {name.group(1)}'
    if kind == 'pins':
        rows = list(csv.DictReader(open(path)))
        edges = ', '.join(f'{edge} {sum(row["edge"] == edge for row in rows)}' for edge in 'NESW')
        order = 'index runs south to north on W and E, west to east on N and S'
        if level == 'lane':
            return f'{len(rows)} signal pins ({edges}); supply pins VDD and VSS are grid stripes and left out; {order}'
        supply = sum(row['type'] == 'PAD_POWER' for row in rows)
        return f'{len(rows)} pads ({edges}), {len(rows) - supply} signal and {supply} supply; corner and filler cells left out; {order}'
    return ''


rows = []
for level, kind, corner, mode, source, target in views:
    path = f'{out}/{level}/{target}'
    digest = sha256(path)
    rows.append([level, kind, corner.strip('-'), mode.strip('-'), f'{level}/{target}', os.path.getsize(path), digest,
                 source, origin(level, kind, source, digest), commit, notes(level, kind, corner, path)])
with open(f'{out}/MANIFEST.csv', 'w', newline='') as stream:
    writer = csv.writer(stream, lineterminator='\n')
    writer.writerow(MANIFEST_HEADER)
    writer.writerows(rows)
print(f'HANDOFF: {len(rows)} files in {out}, checkout {commit}')
EOF
