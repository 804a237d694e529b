#!/bin/bash
# Usage: scripts/directed_tests.sh [--rtl DIR] [--name NAME] gated|open [FILE...]
# FILE... stand in for rtl/common/clock_gate.sv (default: $CLOCK_GATE_FILES, else the RTL's wrapper with the
# cell model of tests/directed/models for gated, tests/gates_open/clock_gate.sv for open).
# Exit status: 0 when every test passes, 1 when one fails or cannot be built or run.
set -uo pipefail
cd "$(dirname "$0")/.."

RTL=rtl
NAME=""
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) RTL=${2%/}; shift 2 ;;
    --name) NAME=$2; shift 2 ;;
    *) break ;;
  esac
done
BUILD=${1:-}
shift || true
case $BUILD in
  gated|open) ;;
  *) echo "usage: $0 [--rtl DIR] [--name NAME] gated|open [FILE...]"; echo "DIRECTED FAIL: no build named"; exit 1 ;;
esac
NAME=${NAME:-$BUILD}

if [ $# -gt 0 ]; then
  GATE_FILES="$*"
elif [ -n "${CLOCK_GATE_FILES:-}" ]; then
  GATE_FILES=$CLOCK_GATE_FILES
elif [ $BUILD = gated ]; then
  GATE_FILES="$RTL/common/clock_gate.sv"
else
  GATE_FILES="tests/gates_open/clock_gate.sv"
fi

OUT=build/directed/$NAME
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
SRAM=$KIT/sg13g2_sram/verilog
CELLS=$KIT/sg13g2_stdcell/verilog
MODELS=tests/directed/models
TIMEOUT=${DIRECTED_TIMEOUT:-300}
rm -rf "$OUT"
mkdir -p $OUT/obj $OUT/logs $OUT/race

passed=0
failed=0

verdict() {
  if [ "$2" = PASS ]; then
    printf 'PASS  %-36s %s\n' "$1" "$3"
    passed=$((passed + 1))
  else
    printf 'FAIL  %-36s %s\n' "$1" "$3"
    failed=$((failed + 1))
  fi
}

# FILES
# The wrapper is the given file that holds module clock_gate, and the cell model the one that holds
# sg13g2_slgcp_1, else the model in tests/models.
WRAPPER=""
CELL_MODEL=""
for file in $GATE_FILES; do
  if [ ! -f "$file" ]; then
    echo "DIRECTED FAIL: no file $file"
    exit 1
  fi
  grep -qE '^\s*module\s+clock_gate\b' "$file" && WRAPPER=$file
  grep -qE '^\s*module\s+sg13g2_slgcp_1\b' "$file" && CELL_MODEL=$file
done
if [ -z "$WRAPPER" ]; then
  echo "DIRECTED FAIL: none of $GATE_FILES holds module clock_gate"
  exit 1
fi
if [ $BUILD = gated ] && [ -z "$CELL_MODEL" ]; then
  CELL_MODEL=tests/models/sg13g2_slgcp_1.v
  GATE_FILES="$GATE_FILES $CELL_MODEL"
fi
echo "build $NAME ($BUILD): RTL from $RTL, clock gate from $GATE_FILES"

# The kit's own model of the gate is cut out of its cell file, so that the model above is the only one.
awk '/^module sg13g2_slgcp_1[ (]/ { skip = 1 } !skip { print } skip && /^endmodule/ { skip = 0 }' \
  $CELLS/sg13g2_stdcell.v > $OUT/cells.v
KIT_FILES="$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v $SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $SRAM/RM_IHPSG13_1P_256x16_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v $SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v
  $CELLS/sg13g2_udp.v $OUT/cells.v $KIT/sg13g2_io/verilog/sg13g2_io.v"

# RTL files of a level from the design file beside the RTL tree, with the clock gate replaced
rtl_files() {
  local design=$(dirname $RTL)/designs/$1.json
  [ -f $design ] || design=designs/$1.json
  python3 - $design $RTL "$GATE_FILES" <<'EOF'
import json
import sys

design, rtl, gate_files = sys.argv[1], sys.argv[2], sys.argv[3].split()
files = []
for name in json.load(open(design))['files']:
    if name.endswith('/clock_gate.sv'):
        continue
    files.append(rtl + name[len('rtl'):] if name.startswith('rtl/') else name)
print(' '.join(files + gate_files))
EOF
}

# true when the module's port list names scan_en
has_scan_en() {
  awk -v name=$1 '$0 ~ "^module " name "[ (]" { inside = 1 } inside { print } inside && /\);/ { exit }' $2 | grep -q '\<scan_en\>'
}

# BUILDS
build() {
  local top=$1 level=$2 defines=$3
  local files
  files=$(rtl_files $level) || return 1
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL $defines -I. \
    -j 2 --threads 1 -O1 --Mdir $OUT/obj/$top --top-module $top -o sim $KIT_FILES $files tests/directed/$top.sv \
    > $OUT/logs/$top.build.log 2>&1
  [ -x $OUT/obj/$top/sim ]
}

# RUNS
# A run passes when it ends with BENCH PASS and shows no BENCH FAIL or error. With expect=fail it passes
# when the bench ran and failed, which is how the racy cell models must end.
run() {
  local test=$1 sim=$2 expect=$3
  shift 3
  local log=$OUT/logs/$test.log
  timeout $TIMEOUT $sim "$@" < /dev/null > $log 2>&1
  local status=$?
  local last
  last=$(grep -E '^BENCH (PASS|FAIL)' $log | tail -n 1)
  if [ $status -eq 124 ]; then
    verdict $test FAIL "timed out after $TIMEOUT s ($log)"
  elif [ $expect = pass ]; then
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $log; then
      verdict $test PASS "$(grep -vE '^BENCH|^- |^\s*$|finish' $log | tail -n 1)"
    else
      verdict $test FAIL "$(grep -m 1 -E 'BENCH FAIL|%Error|Assertion failed' $log || echo "no verdict, status $status ($log)")"
    fi
  else
    if grep -q '^BENCH FAIL clock_gate_race' $log && ! grep -q '^BENCH PASS' $log; then
      verdict $test PASS "caught: $(grep -m 1 '^BENCH FAIL' $log | sed 's/^BENCH FAIL clock_gate_race: //')"
    else
      verdict $test FAIL "the racy model was not caught ($log)"
    fi
  fi
}

UNIT_DEFINES=""
has_scan_en hist_bank $RTL/top/hist_bank.sv && UNIT_DEFINES="-DUNIT_SCAN_EN"
if build hist_bank_tb chip "$UNIT_DEFINES"; then
  run hist_bank $OUT/obj/hist_bank_tb/sim pass +trace=$OUT/hist_bank.trace
else
  verdict hist_bank FAIL "build failed: $(grep -m 1 '%Error' $OUT/logs/hist_bank_tb.build.log) ($OUT/logs/hist_bank_tb.build.log)"
fi

UNIT_DEFINES=""
has_scan_en lane_baseline $RTL/lane/lane_baseline.sv && UNIT_DEFINES="-DUNIT_SCAN_EN"
if build baseline_tb lane "$UNIT_DEFINES"; then
  run baseline $OUT/obj/baseline_tb/sim pass +trace=$OUT/baseline.trace
else
  verdict baseline FAIL "build failed: $(grep -m 1 '%Error' $OUT/logs/baseline_tb.build.log) ($OUT/logs/baseline_tb.build.log)"
fi

if build lane_directed_tb lane ""; then
  for test in baseline_step core_reset adc_reset level_step level_step_large level_step_lost status_wait status_meet; do
    run lane_$test $OUT/obj/lane_directed_tb/sim pass +test=$test +trace=$OUT/lane_$test.trace
  done
else
  for test in baseline_step core_reset adc_reset level_step level_step_large level_step_lost status_wait status_meet; do
    verdict lane_$test FAIL "build failed: $(grep -m 1 '%Error' $OUT/logs/lane_directed_tb.build.log) ($OUT/logs/lane_directed_tb.build.log)"
  done
fi

if build chip_directed_tb chip ""; then
  run chip_reset $OUT/obj/chip_directed_tb/sim pass +test=reset +trace=$OUT/chip_reset.trace
  run chip_reset_cut $OUT/obj/chip_directed_tb/sim pass +test=reset_cut +trace=$OUT/chip_reset_cut.trace
  run chip_t0_beam $OUT/obj/chip_directed_tb/sim pass +test=t0_beam +trace=$OUT/chip_t0_beam.trace
else
  verdict chip_reset FAIL "build failed: $(grep -m 1 '%Error' $OUT/logs/chip_directed_tb.build.log) ($OUT/logs/chip_directed_tb.build.log)"
  verdict chip_reset_cut FAIL "build failed: $(grep -m 1 '%Error' $OUT/logs/chip_directed_tb.build.log) ($OUT/logs/chip_directed_tb.build.log)"
  verdict chip_t0_beam FAIL "build failed: $(grep -m 1 '%Error' $OUT/logs/chip_directed_tb.build.log) ($OUT/logs/chip_directed_tb.build.log)"
fi

# RACE TEST
# The real wrapper with the build's cell model in Verilator, and in the gated build also with the kit's
# cell model in Verilator and in Icarus, with and without FUNCTIONAL. Its traces differ between the builds
# by design, since the gates-open wrapper loads on every edge, so they stay out of the comparison.
race_plus=""
[ $BUILD = open ] && race_plus="+gates_open"

race_verilator() {
  local test=$1 expect=$2
  shift 2
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 --threads 1 \
    --Mdir $OUT/obj/$test --top-module clock_gate_race_tb -o sim "$@" tests/directed/clock_gate_race_tb.sv \
    > $OUT/logs/$test.build.log 2>&1
  if [ -x $OUT/obj/$test/sim ]; then
    run $test $OUT/obj/$test/sim $expect $race_plus +trace=$OUT/race/$test.trace
  else
    verdict $test FAIL "build failed: $(grep -m 1 '%Error' $OUT/logs/$test.build.log) ($OUT/logs/$test.build.log)"
  fi
}

race_icarus() {
  local test=$1 expect=$2
  shift 2
  if iverilog -g2012 -s clock_gate_race_tb -o $OUT/obj/$test.vvp "$@" tests/directed/clock_gate_race_tb.sv \
    > $OUT/logs/$test.build.log 2>&1; then
    run $test "vvp -n $OUT/obj/$test.vvp" $expect $race_plus +trace=$OUT/race/$test.trace
  else
    verdict $test FAIL "build failed: $(grep -v 'sorry:' $OUT/logs/$test.build.log | head -n 1) ($OUT/logs/$test.build.log)"
  fi
}

if [ $BUILD = gated ]; then
  race_verilator race_verilator pass $CELL_MODEL $WRAPPER
  race_verilator race_verilator_kit pass $CELLS/sg13g2_udp.v $CELLS/sg13g2_stdcell.v $WRAPPER
  race_icarus race_icarus_kit pass $CELLS/sg13g2_udp.v $CELLS/sg13g2_stdcell.v $WRAPPER
  race_icarus race_icarus_kit_functional pass -DFUNCTIONAL $CELLS/sg13g2_udp.v $CELLS/sg13g2_stdcell.v $WRAPPER

  # the race test must fail on each deliberately racy cell model
  for racy in nba delay flop; do
    race_verilator race_catches_${racy}_verilator fail $MODELS/racy_$racy.v $WRAPPER
    race_icarus race_catches_${racy}_icarus fail $MODELS/racy_$racy.v $WRAPPER
  done
else
  race_verilator race_verilator pass $WRAPPER
  race_icarus race_icarus pass $WRAPPER
fi

# SUMMARY
echo "directed tests on $NAME: $passed passed, $failed failed; traces in $OUT"
if [ $failed -ne 0 ] || [ $passed -eq 0 ]; then
  echo "DIRECTED FAIL"
  exit 1
fi
echo "DIRECTED PASS"
