#!/bin/bash
set -u

fail() {
  echo "FLAT FAIL: $*"
  exit 1
}

[ $# -eq 4 ] || [ $# -eq 8 ] || fail "usage: $0 OUT_DIR CHIP_DB LANE_DB LANE_VIEWS [CHIP_SPEF_SLOW LANE_SPEF_SLOW CHIP_SPEF_FAST LANE_SPEF_FAST]"
out_dir=$1
chip_db=$2
lane_db=$3
lane_views=$4
for file in "$chip_db" "$lane_db" "$lane_views/dpp_lane_slow.lib" "${@:5}"; do
  [ -r "$file" ] || fail "$file cannot be read"
done
mkdir -p "$out_dir"
estimate=$([ $# -eq 4 ] && echo 1 || echo 0)

# NETLISTS AND ESTIMATED WIRING
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
for level in chip lane; do
  if [ $level = chip ]; then database=$chip_db; else database=$lane_db; fi
  rm -f "$out_dir/dpp_$level.v" "$out_dir/dpp_${level}_estimated.spef"
  openroad -exit -no_init -threads 2 -log "$out_dir/netlist_$level.log" /dev/stdin > /dev/null <<EOF || fail "no netlist from $database, see $out_dir/netlist_$level.log"
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $sram/\${macro}_slow_1p08V_125C.lib
}
read_liberty $lane_views/dpp_lane_slow.lib
read_db $database
write_verilog $out_dir/dpp_$level.v
if { $estimate } {
  source $platform/setRC.tcl
  estimate_parasitics -placement -spef_file $out_dir/dpp_${level}_estimated.spef
}
EOF
done

# TIMING
# One mode and one corner a session
if [ $estimate = 1 ]; then
  spef_slow=("$out_dir/dpp_chip_estimated.spef" "$out_dir/dpp_lane_estimated.spef")
  spef_fast=("${spef_slow[@]}")
else
  spef_slow=("$5" "$6")
  spef_fast=("$7" "$8")
fi
status=0
for mode in func shift; do
  for corner in slow fast; do
    if [ $corner = slow ]; then spefs=("${spef_slow[@]}"); else spefs=("${spef_fast[@]}"); fi
    report=$out_dir/${mode}_$corner.rpt
    CHIP_NETLIST=$out_dir/dpp_chip.v LANE_NETLIST=$out_dir/dpp_lane.v CHIP_SPEF=${spefs[0]} LANE_SPEF=${spefs[1]} \
      CORNER=$corner MODE=$mode sta -no_init -exit -threads 2 scripts/flat_timing.tcl > "$report" 2>&1 || status=$?
    grep -E '^FLAT |^Error' "$report" || { echo "FLAT FAIL: $mode $corner ended without a summary, see $report"; status=1; }
  done
done
exit $status
