#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

LEVEL=${1:?lane or chip}
COMMIT=${2:-0d5893b}
ROOT=$PWD
OUT=$ROOT/build/power/$LEVEL
SOURCE=$OUT/source
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
fail() { echo "DUTY FAIL: $*"; exit 1; }

# SOURCES OF THE COMMIT
git rev-parse --verify --quiet "$COMMIT^{commit}" > /dev/null || fail "no commit $COMMIT in this repository"
[ -f designs/$LEVEL.json ] && [ -f signoff/$LEVEL.toml ] || fail "unknown level $LEVEL"
rm -rf $OUT
mkdir -p $SOURCE
git archive "$COMMIT" rtl designs tb tests | tar -x -C $SOURCE || fail "no sources of $COMMIT"
[ -f $SOURCE/designs/$LEVEL.json ] || fail "commit $COMMIT has no designs/$LEVEL.json"
python3 scripts/power/settings.py $SOURCE/designs/$LEVEL.json signoff/$LEVEL.toml > $OUT/settings.sh \
  || fail "no settings for $LEVEL"
source $OUT/settings.sh
echo "DUTY: $LEVEL of $(git rev-parse --short "$COMMIT"), run '$PLUSARGS', $WINDOW_TEXT"

# REGISTERS WITH THEIR ENABLES
# Kit cells and macros are black boxes from their Liberty. After opt_dff every register is a $dff or $adff,
# loaded in every cycle, or a $dffe, $adffe or $sdffe, loaded when its EN is true.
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

{
  for file in $LIBERTY; do echo "read_liberty -lib $file"; done
  echo "read_slang $INCLUDES $DEFINES $FILES --top $TOP"
  echo "hierarchy -top $TOP"
  echo "proc"
  echo "opt_clean"
  echo "opt_dff"
  echo "opt_clean"
  echo "tee -o $OUT/registers.stat stat"
  echo "bmuxmap"
  echo "bwmuxmap"
  echo "demuxmap"
  echo "write_json $OUT/design.json"
  echo "write_verilog -norename -noattr $OUT/design.v"
} > $OUT/registers.ys
(cd $SOURCE && yosys -s $OUT/registers.ys > $OUT/yosys.log 2>&1) \
  || { grep -m 5 ERROR $OUT/yosys.log; fail "yosys did not read $TOP, see $OUT/yosys.log"; }

# LOAD COUNTERS
python3 scripts/power/groups.py enables $LEVEL > $OUT/groups.tsv || fail "no gate groups for $LEVEL"
python3 scripts/power/netlist_monitor.py $OUT/design.json $OUT/design.v $OUT/groups.tsv \
  $OUT/netlist.v $OUT/registers.json || fail "no load counters for $TOP"

# BENCH ON THE NETLIST
# The locked bench runs unchanged, from the root of the extracted sources, with the netlist as its dut. The pad
# models' pins are inout, which the netlist's input ports drive, so ASSIGNIN is only a warning here.
(cd $SOURCE && verilator --binary --timing --timescale $TIMESCALE -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-ASSIGNIN -DFUNCTIONAL $BENCH_INCLUDES $BENCH_DEFINES -I. -j 2 --threads 1 -O1 \
  --Mdir $OUT/obj --top-module $BENCH_TOP -o bench $MODELS $OUT/netlist.v $BENCH_FILES > $OUT/verilator.log 2>&1) \
  || { grep -m 10 '%Error' $OUT/verilator.log; fail "the bench did not build on the netlist, see $OUT/verilator.log"; }

WINDOW=
[ -n "$FROM_NS" ] && WINDOW="$WINDOW +duty_from_ns=$FROM_NS"
[ -n "$TO_NS" ] && WINDOW="$WINDOW +duty_to_ns=$TO_NS"
if [[ "$FROM_NS$TO_NS" =~ [a-zA-Z] ]]; then
  # A window bound given as a figure's name takes the value that the run prints, so the run goes twice.
  (cd $SOURCE && timeout 600 $OUT/obj/bench $PLUSARGS +period_ns=$PERIOD_NS > $OUT/figures.log 2>&1) \
    || fail "the run for the window figures failed, see $OUT/figures.log"
  WINDOW=
  for bound in from_ns:$FROM_NS to_ns:$TO_NS; do
    key=${bound%%:*} value=${bound#*:}
    [ -z "$value" ] && continue
    if [[ "$value" =~ [a-zA-Z] ]]; then
      value=$(awk -v name="$value" '$1 == "FIGURE" && $2 == name { figure = $3 } END { print figure }' $OUT/figures.log)
      [ -n "$value" ] || fail "the run prints no FIGURE ${bound#*:} for the window"
    fi
    WINDOW="$WINDOW +duty_$key=$value"
  done
fi

# +period_ns comes last, as in sign-off's bench runs.
(cd $SOURCE && timeout 600 $OUT/obj/bench $PLUSARGS $WINDOW +period_ns=$PERIOD_NS > $OUT/run.log 2>&1) \
  || { tail -5 $OUT/run.log; fail "the bench run on the netlist failed, see $OUT/run.log"; }

# TABLES
python3 scripts/power/duty_table.py $LEVEL $OUT/registers.json $OUT/run.log $OUT \
  "$(git rev-parse --short "$COMMIT")" "$PLUSARGS" "$WINDOW_TEXT" || fail "no duty tables for $LEVEL"
