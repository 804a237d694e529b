#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

ROOT=$PWD
OUT=${GATE_TABLE_OUT:-$ROOT/build/power}
WORK=$OUT/gate_table
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
COUNTER=${GATE_COUNTER:-scripts/power/clock_gate_count.sv}
fail() { echo "GATE TABLE FAIL: $*"; exit 1; }

# A failed run leaves no table behind.
rm -f $OUT/gate_table.rst $OUT/gate_table.json

# INPUTS
[ -f $COUNTER ] || fail "no counting model $COUNTER"
for level in lane chip; do
  [ -f $OUT/$level/breakdown.json ] || fail "no $OUT/$level/breakdown.json: run scripts/power/breakdown.sh $level first"
done
for level in LANE CHIP; do
  named=SYNTH_$level
  [ -z "${!named:-}" ] || [ -f "${!named}" ] || fail "no netlist ${!named}, which $named names"
done
TREE="commit $(git rev-parse --short HEAD)"
CHANGED=$(git status --porcelain -- rtl designs tb signoff | awk '{ print $2 }' | tr '\n' ' ')
[ -n "$CHANGED" ] && TREE="$TREE with uncommitted changes in ${CHANGED% }"

for LEVEL in lane chip; do
  LEVEL_WORK=$WORK/$LEVEL
  SOURCE=$LEVEL_WORK/source
  rm -rf $LEVEL_WORK
  mkdir -p $SOURCE
  [ -f designs/$LEVEL.json ] && [ -f signoff/$LEVEL.toml ] || fail "no designs/$LEVEL.json or signoff/$LEVEL.toml"

  # SOURCES
  # The Yosys session and both runs read one copy of the tree, taken here.
  cp -r designs rtl tb tests signoff $SOURCE/
  cp $COUNTER $SOURCE/clock_gate_count.sv
  python3 scripts/power/settings.py designs/$LEVEL.json signoff/$LEVEL.toml > $LEVEL_WORK/settings.sh \
    || fail "no settings for $LEVEL"
  source $LEVEL_WORK/settings.sh
  for file in $FILES $BENCH_FILES; do
    [ -f $SOURCE/$file ] || fail "$LEVEL: no source file $file"
  done
  [[ " $FILES " == *" rtl/common/clock_gate.sv "* ]] || fail "designs/$LEVEL.json names no rtl/common/clock_gate.sv"
  echo "GATE TABLE $LEVEL: $TREE, run '$PLUSARGS', $WINDOW_TEXT"

  # KIT
  LIBERTY="$KIT/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib $KIT/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"
  MODELS="$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  MODELS="$MODELS $KIT/sg13g2_io/verilog/sg13g2_io.v"
  MODELS="$MODELS $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  MODELS="$MODELS $KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  for macro in $MACROS; do
    LIBERTY="$LIBERTY $KIT/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib"
    MODELS="$MODELS $KIT/sg13g2_sram/verilog/$macro.v"
  done
  for file in $LIBERTY $MODELS; do
    [ -f $file ] || fail "no kit file $file"
  done

  # REGISTERS AND GATES OF THE RTL
  # Kit cells and macros are black boxes from their Liberty. The first session keeps the hierarchy, which names
  # each gate's parent, and the second flattens it without optimization, so every register of the RTL is counted.
  {
    for file in $LIBERTY; do echo "read_liberty -lib $file"; done
    echo "read_slang --keep-hierarchy $INCLUDES $DEFINES $FILES --top $TOP"
    echo "hierarchy -top $TOP"
    echo "write_json $LEVEL_WORK/hier.json"
    echo "design -reset"
    for file in $LIBERTY; do echo "read_liberty -lib $file"; done
    echo "read_slang $INCLUDES $DEFINES $FILES --top $TOP"
    echo "hierarchy -top $TOP"
    echo "proc"
    echo "flatten"
    echo "tee -o $LEVEL_WORK/registers.stat stat"
    echo "write_json $LEVEL_WORK/flat.json"
  } > $LEVEL_WORK/registers.ys
  (cd $SOURCE && yosys -s $LEVEL_WORK/registers.ys > $LEVEL_WORK/yosys.log 2>&1) \
    || { grep -m 5 ERROR $LEVEL_WORK/yosys.log; fail "yosys did not read $TOP, see $LEVEL_WORK/yosys.log"; }

  # COUNTING BUILD
  # The locked bench runs unchanged on the RTL, with the counting model in place of the wrapper. Variables start
  # from the seeded values of sign-off's bench runs (--x-initial unique, +verilator+seed+1).
  COUNT_FILES=$(echo " $FILES " | sed 's# rtl/common/clock_gate.sv # clock_gate_count.sv #')
  (cd $SOURCE && verilator --binary --timing --timescale $TIMESCALE -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    $INCLUDES $DEFINES $BENCH_INCLUDES $BENCH_DEFINES -I. --x-initial unique --x-assign unique -j 2 --threads 1 \
    --Mdir $LEVEL_WORK/obj --top-module $BENCH_TOP -o bench $MODELS $COUNT_FILES $BENCH_FILES \
    > $LEVEL_WORK/verilator.log 2>&1) \
    || { grep -m 10 '%Error' $LEVEL_WORK/verilator.log; fail "$LEVEL: the bench did not build, see $LEVEL_WORK/verilator.log"; }

  # WINDOW
  WINDOW=
  [ -n "$FROM_NS" ] && WINDOW="$WINDOW +gate_from_ns=$FROM_NS"
  [ -n "$TO_NS" ] && WINDOW="$WINDOW +gate_to_ns=$TO_NS"
  if [[ "$FROM_NS$TO_NS" =~ [a-zA-Z] ]]; then
    # A window bound given as a figure's name takes the value that the run prints, so the run goes twice.
    (cd $SOURCE && timeout 900 $LEVEL_WORK/obj/bench +verilator+seed+1 $PLUSARGS +period_ns=$PERIOD_NS \
      > $LEVEL_WORK/figures.log 2>&1) || fail "$LEVEL: the run for the window figures failed, see $LEVEL_WORK/figures.log"
    WINDOW=
    for bound in from_ns:$FROM_NS to_ns:$TO_NS; do
      key=${bound%%:*} value=${bound#*:}
      [ -z "$value" ] && continue
      if [[ "$value" =~ [a-zA-Z] ]]; then
        value=$(awk -v name="$value" '$1 == "FIGURE" && $2 == name { figure = $3 } END { print figure }' \
          $LEVEL_WORK/figures.log)
        [ -n "$value" ] || fail "$LEVEL: the run prints no FIGURE ${bound#*:} for the window"
      fi
      WINDOW="$WINDOW +gate_$key=$value"
    done
  fi

  # WORKLOAD RUN
  # +period_ns comes last, as in sign-off's bench runs.
  (cd $SOURCE && timeout 900 $LEVEL_WORK/obj/bench +verilator+seed+1 $PLUSARGS $WINDOW +period_ns=$PERIOD_NS \
    > $LEVEL_WORK/run.log 2>&1) \
    || { grep -m 3 -E 'BENCH FAIL|%Error' $LEVEL_WORK/run.log; fail "$LEVEL: the workload run failed, see $LEVEL_WORK/run.log"; }
  grep -q '^BENCH PASS' $LEVEL_WORK/run.log && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $LEVEL_WORK/run.log \
    || { grep -m 3 -E 'BENCH FAIL|%Error|Assertion' $LEVEL_WORK/run.log; fail "$LEVEL: the workload run did not pass, see $LEVEL_WORK/run.log"; }

  # SYNTHESIZED NETLIST
  # Read where the flow leaves it, or from the file that SYNTH_LANE or SYNTH_CHIP names.
  NAMED=SYNTH_${LEVEL^^}
  NETLIST=${!NAMED:-}
  if [ -n "$NETLIST" ]; then
    NETLIST=$(realpath "$NETLIST")
  elif [ -f build/$LEVEL/synth.v ]; then
    NETLIST=$ROOT/build/$LEVEL/synth.v
  else
    NETLIST=-
    echo "GATE TABLE $LEVEL: no build/$LEVEL/synth.v, so flops are counted from the RTL only"
  fi

  RUN_TOP=$TOP RUN_BENCH=$BENCH_FILES RUN_PLUSARGS=$PLUSARGS RUN_WINDOW=$WINDOW_TEXT RUN_TREE=$TREE \
    RUN_ARGUMENTS="+verilator+seed+1 $PLUSARGS$WINDOW +period_ns=$PERIOD_NS" python3 -c '
import json, os, sys
keys = ("top", "bench", "plusargs", "window", "tree", "arguments")
json.dump({key: os.environ["RUN_" + key.upper()] for key in keys}, open(sys.argv[1], "w"), indent=1)
' $LEVEL_WORK/run.json
  python3 scripts/power/gate_table.py measure $LEVEL $LEVEL_WORK "$NETLIST" $LEVEL_WORK/run.json \
    || fail "$LEVEL: no gate counts"
done

# TABLES
python3 scripts/power/gate_table.py write $OUT $WORK/lane $WORK/chip || fail "no gate table"
