#!/bin/bash
# Frame-to-window latency across lane phases (R7): builds tb/latency_tb.sv with Verilator and runs it.
set -euo pipefail
cd "$(dirname "$0")/.."

OUT=build/latency
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
SRAM=$KIT/sg13g2_sram/verilog
CELLS=$KIT/sg13g2_stdcell/verilog
mkdir -p $OUT

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -DFUNCTIONAL -I. -j 2 --threads 1 -O1 --Mdir $OUT/obj --top-module latency_tb -o latency \
  $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v $SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $SRAM/RM_IHPSG13_1P_256x16_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v $SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $CELLS/sg13g2_udp.v $CELLS/sg13g2_stdcell.v $KIT/sg13g2_io/verilog/sg13g2_io.v \
  rtl/common/*.sv rtl/mem/*.sv rtl/lane/*.sv rtl/top/*.sv tb/latency_tb.sv > $OUT/build.log 2>&1 \
  || { grep -m 10 '%Error' $OUT/build.log; exit 1; }

$OUT/obj/latency "$@" | tee $OUT/run.log
grep -q '^LATENCY PASS' $OUT/run.log
