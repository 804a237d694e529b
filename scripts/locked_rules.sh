#!/bin/bash
# Usage: scripts/locked_rules.sh
# Every locked bench run that signoff/pending lists (LEVEL:bench:run/PLUSARGS) must fail on the locked bench and pass
# on a copy of tb/ with tests/locked_rules/release_1_4.patch, which gives the bench the specification's changed rules.
# Exit status: 0 when every listed run does both, 1 otherwise.
set -uo pipefail
cd "$(dirname "$0")/.."

OUT=${LOCKED_RULES_OUT:-build/locked_rules}
PATCH=${LOCKED_RULES_PATCH:-tests/locked_rules/release_1_4.patch}
PENDING=${LOCKED_RULES_PENDING:-signoff/pending}
RUN_TIMEOUT=${LOCKED_RULES_TIMEOUT:-900}
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
SRAM=$KIT/sg13g2_sram/verilog
rm -rf "$OUT"
mkdir -p "$OUT"

# SOURCES
for bench in locked patched; do
  mkdir -p $OUT/$bench
  cp -r designs rtl tb tests $OUT/$bench/
done
if ! [ -s "$PATCH" ] || ! patch -d $OUT/patched -p1 --no-backup-if-mismatch -i "$(realpath "$PATCH")" > $OUT/patch.log 2>&1; then
  cat $OUT/patch.log
  echo "LOCKED RULES FAIL: $PATCH is empty or does not apply to tb/"
  exit 1
fi

awk '/^module sg13g2_slgcp_1[ (]/ { skip = 1 } !skip { print } skip && /^endmodule/ { skip = 0 }' \
  $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v > $OUT/cells.v
KIT_FILES="$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v $SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $SRAM/RM_IHPSG13_1P_256x16_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v $SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v
  $KIT/sg13g2_stdcell/verilog/sg13g2_udp.v $OUT/cells.v $KIT/sg13g2_io/verilog/sg13g2_io.v"

# LISTED RUNS
runs=$(awk '$1 ~ /^[a-z]+:bench:run\// { print $1 }' "$PENDING")
if [ -z "$runs" ]; then
  echo "LOCKED RULES FAIL: $PENDING lists no bench run"
  exit 1
fi

passed=0
result=()
failed=0
for level in $(echo "$runs" | cut -d: -f1 | sort -u); do
  # The locked bench of the level, as sign-off runs it
  if ! read -r top files incs defines period < <(python3 - $level <<'EOF'
import json
import sys

design = json.load(open(f'designs/{sys.argv[1]}.json'))
bench = design['bench']
print(bench['top'], ','.join(bench['files']), ','.join(bench.get('inc', []) or []) or '-',
      ','.join(bench.get('defines', []) or []) or '-', design['clocks'][0]['period_ns'])
EOF
  ); then
    echo "$level: designs/$level.json not read"
    failed=$((failed + 1))
    continue
  fi

  for bench in locked patched; do
    source=$OUT/$bench
    flags="-I$source"
    [ "$incs" != - ] && flags="$flags $(echo $incs | tr ',' '\n' | sed "s#^#-I$source/#" | tr '\n' ' ')"
    [ "$defines" != - ] && flags="$flags $(echo $defines | tr ',' '\n' | sed 's#^#-D#' | tr '\n' ' ')"
    design_files=$(python3 -c "import json, sys; print(' '.join('$source/' + name for name in json.load(open('designs/$level.json'))['files']))")
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL $flags \
      --x-initial unique --x-assign unique -j 4 --Mdir $OUT/$level.$bench --top-module $top -o sim $KIT_FILES \
      tests/models/sg13g2_slgcp_1.v $design_files $(echo $files | tr ',' '\n' | sed "s#^#$source/#") \
      > $OUT/$level.$bench.build.log 2>&1
    if [ ! -x $OUT/$level.$bench/sim ]; then
      echo "$level: the $bench bench did not build ($OUT/$level.$bench.build.log)"
      failed=$((failed + 1))
    fi
  done
  [ -x $OUT/$level.locked/sim ] && [ -x $OUT/$level.patched/sim ] || continue

  # RUNS
  for key in $(echo "$runs" | grep "^$level:"); do
    plusargs=$(echo "${key#*:bench:run/}" | sed 's/^/+/; s/,/ +/g')
    for bench in locked patched; do
      log=$OUT/$level.$bench.$(echo "${key#*:bench:run/}" | tr -c 'A-Za-z0-9_=,\n' '_').log
      timeout $RUN_TIMEOUT $OUT/$level.$bench/sim +verilator+seed+1 $plusargs +period_ns=$period < /dev/null > $log 2>&1
      if grep -q '^BENCH PASS' $log && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $log; then
        result[${#result[@]}]=pass
      elif grep -q '^BENCH FAIL' $log; then
        result[${#result[@]}]="fail: $(grep -m 1 '^BENCH FAIL' $log)"
      else
        result[${#result[@]}]="no verdict ($log)"
      fi
    done
    locked=${result[-2]}
    patched=${result[-1]}
    if [ "${locked%%:*}" = fail ] && [ "$patched" = pass ]; then
      printf 'PASS  %-32s locked bench %s; with the new rules: pass\n' "$key" "$locked"
      passed=$((passed + 1))
    else
      printf 'FAIL  %-32s locked bench %s; with the new rules: %s\n' "$key" "$locked" "$patched"
      failed=$((failed + 1))
    fi
  done
done

echo "locked rules: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ] && { echo "LOCKED RULES PASS"; exit 0; }
echo "LOCKED RULES FAIL"
exit 1
