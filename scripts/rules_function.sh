#!/bin/bash
# Usage: scripts/rules_function.sh lane|chip [JOBS]
# Sign-off's bench, coverage and mutants checks of one level with the locked bench given the specification's
# changed rules (tests/locked_rules/release_1_4.patch on a copy of tb/), as the configuration LEVEL_rules, which the
# pending rows of LEVEL do not cover.
# They stand in for coverage and mutants while a locked run fails by a changed rule. Exit status: sign-off's.
set -uo pipefail
cd "$(dirname "$0")/.."

level=${1:-}
jobs=${2:-${SIGNOFF_JOBS:-8}}
case $level in
  lane|chip) ;;
  *) echo "usage: $0 lane|chip [JOBS]"; exit 2 ;;
esac
PATCH=tests/locked_rules/release_1_4.patch
OUT=build/rules_function/$level

# BENCH COPY
rm -rf $OUT
mkdir -p $OUT
cp -r tb $OUT/
if ! patch -d $OUT -p1 --no-backup-if-mismatch -i "$(realpath $PATCH)" > $OUT/patch.log 2>&1; then
  cat $OUT/patch.log
  echo "RULES FUNCTION FAIL: $PATCH does not apply to tb/"
  exit 2
fi

# CONFIGURATION
# The design file's bench reads the copy; "tb/dpp_ref.svh" then resolves below $OUT first.
python3 - $level $OUT <<'EOF' || exit 2
import json
import re
import sys

level, out = sys.argv[1], sys.argv[2]
design = json.load(open(f'designs/{level}.json'))
bench = design['bench']
bench['files'] = [f'{out}/{name}' if name.startswith('tb/') else name for name in bench['files']]
bench['inc'] = [out if name == 'tb' else name for name in bench.get('inc', [])]
json.dump(design, open(f'{out}/{level}.json', 'w'), indent=2)

config = open(f'signoff/{level}.toml').read()
config, count = re.subn(r'^design = "designs/[a-z_]+\.json"$', f'design = "{out}/{level}.json"', config, flags=re.M)
if count != 1:
    sys.exit(f'signoff/{level}.toml: no single design line')
open(f'{out}/{level}_rules.toml', 'w').write(config)
EOF

signoff run $OUT/${level}_rules.toml -j $jobs --only lock,design,bench,coverage,mutants --out build/signoff/${level}_rules
