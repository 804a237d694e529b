#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

LEVEL=${1:?lane or chip}
BUILD=${2:-build}
OUT=build/power/$LEVEL
INSTANCES=${INSTANCES:-$BUILD/signoff/$LEVEL/power/instances.tsv}
REPORT=${REPORT:-$BUILD/signoff/$LEVEL/report.json}
ODB=${ODB:-$BUILD/$LEVEL/final.odb}
RUN=${RUN:-the sign-off instances in $INSTANCES}
fail() { echo "BREAKDOWN FAIL: $*"; exit 1; }

[ -f $OUT/duty.json ] || fail "no $OUT/duty.json: run scripts/power/load_duty.sh $LEVEL first"
[ -f "$INSTANCES" ] || fail "no file $INSTANCES"
[ -f "$ODB" ] || fail "no file $ODB"
[ -f "$REPORT" ] || REPORT=-

# FINAL NETLIST
echo "read_db $ODB" > $OUT/write_final.tcl
echo "write_verilog $OUT/final.v" >> $OUT/write_final.tcl
openroad -exit -no_init -threads 2 $OUT/write_final.tcl > $OUT/write_final.log 2>&1 \
  || { tail -5 $OUT/write_final.log; fail "no netlist from $ODB"; }

python3 scripts/power/breakdown.py $LEVEL "$INSTANCES" $OUT/final.v $OUT "$REPORT" $OUT/breakdown.json "$RUN" \
  || fail "no breakdown of $INSTANCES"
