#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

OUT=build/latency
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
SRAM=$KIT/sg13g2_sram/verilog
CELLS=$KIT/sg13g2_stdcell/verilog
mkdir -p $OUT

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -DFUNCTIONAL -I. -j 4 --threads 1 -O1 --Mdir $OUT/obj --top-module latency_tb -o latency \
  $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v $SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $SRAM/RM_IHPSG13_1P_256x16_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v $SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $CELLS/sg13g2_udp.v $CELLS/sg13g2_stdcell.v $KIT/sg13g2_io/verilog/sg13g2_io.v \
  rtl/common/*.sv rtl/mem/*.sv rtl/lane/*.sv rtl/top/*.sv tb/latency_tb.sv > $OUT/build.log 2>&1 \
  || { grep -m 10 '%Error' $OUT/build.log; echo "LATENCY FAIL: the bench did not build"; exit 1; }

$OUT/obj/latency "$@" > $OUT/run.log 2>&1
status=$?
cat $OUT/run.log

# Exit 2 marks the known miss of one count for every lane phase with every other check passed.
# A crash or a time-out leaves no verdict line and fails.
if [ $status -ne 0 ] || grep -q '^LATENCY FAIL' $OUT/run.log; then
  exit 1
fi
if grep -q '^LATENCY PASS' $OUT/run.log; then
  exit 0
fi
if grep -q '^LATENCY MISS' $OUT/run.log; then
  exit 2
fi
echo "LATENCY FAIL: no verdict in $OUT/run.log"
exit 1
