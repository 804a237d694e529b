#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

LEVEL=${1:?lane or chip}
shift
case $LEVEL in
  lane) LANE=1 ;;
  chip) LANE=0 ;;
  *) echo "XCHECK FAIL: unknown level $LEVEL"; exit 1 ;;
esac

OUT=${CHECK_DIR:-build/checks}/xcheck_$LEVEL
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
SRAM=$KIT/sg13g2_sram/verilog
CELLS=$KIT/sg13g2_stdcell/verilog
mkdir -p $OUT

# FILE LIST
# A file given after the level takes the place of the RTL file of the same name.
FILES=$(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" designs/$LEVEL.json)
for replacement in "$@"; do
  [ -f "$replacement" ] || { echo "XCHECK FAIL: no file $replacement"; exit 1; }
  name=$(basename "$replacement")
  grep -q "/$name\$" <<< "$FILES" || { echo "XCHECK FAIL: $name is not in designs/$LEVEL.json"; exit 1; }
  FILES=$(sed "s|^.*/$name\$|$replacement|" <<< "$FILES")
  echo "XCHECK: $name taken from $replacement"
done

# BUILD
# Icarus prints "sorry" notes for the cell models' ifnone paths and for selects in always_comb, which do not stop
# the build, so they are left out of the summary. Each lane's errors come once for every instance.
rm -f $OUT/xcheck.vvp
if ! iverilog -g2012 -DFUNCTIONAL -s xcheck_tb -P xcheck_tb.LANE=$LANE -o $OUT/xcheck.vvp \
  $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v $SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $SRAM/RM_IHPSG13_1P_256x16_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v $SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $CELLS/sg13g2_udp.v $CELLS/sg13g2_stdcell.v $KIT/sg13g2_io/verilog/sg13g2_io.v \
  $FILES tb/xcheck_tb.sv > $OUT/build.log 2>&1; then
  grep -v 'sorry:' $OUT/build.log | awk '!seen[$0]++' | head -40
  echo "XCHECK FAIL: $LEVEL does not build in Icarus, see $OUT/build.log"
  exit 1
fi

# RUN
timeout 300 vvp -n $OUT/xcheck.vvp > $OUT/run.log 2>&1 || true
grep '^XCHECK' $OUT/run.log || { tail -5 $OUT/run.log; echo "XCHECK FAIL: $LEVEL run ended without a verdict"; exit 1; }
grep -q '^XCHECK PASS' $OUT/run.log
