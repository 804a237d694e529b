#!/bin/bash
set -u

label=FLAT
fail() {
  echo "$label FAIL: $*"
  exit 1
}

usage="usage: $0 timing|clocks|gray OUT_DIR CHIP LANE [CHIP_SPEF_SLOW LANE_SPEF_SLOW CHIP_SPEF_FAST LANE_SPEF_FAST]"
[ $# -eq 4 ] || [ $# -eq 8 ] || fail "$usage"
report=$1
out_dir=$2
chip=$3
lane=$4
case $report in
  timing) script=scripts/flat_timing.tcl ;;
  clocks) script=scripts/report_clocks.tcl; label=CLOCKS ;;
  gray) script=scripts/report_gray.tcl; label=GRAY ;;
  *) fail "$usage" ;;
esac
for file in "$chip" "$lane" "${@:5}"; do
  [ -r "$file" ] && [ -s "$file" ] || fail "$file cannot be read"
done

# MODES
# The modes, their SDC files and their variables come from the chip's sign-off configuration, so that each session
# holds scan_mode and scan_en as the sign-off timing of that mode holds them. The clock and Gray reports take func.
config=signoff/chip.toml
mode_table=$(python3 - "$config" 2>&1 <<'END'
import os
import sys
import tomllib

def load(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"{path}: {error}")

def word(text, what):
    if not isinstance(text, (str, int, float)) or isinstance(text, bool):
        sys.exit(f"{what} {text!r} is not a string or a number")
    text = str(text)
    if text == "" or any(character in text for character in '{}[]$*"\\\t\n '):
        sys.exit(f"{what} {text!r} is not read by the flat run")
    return "{" + text + "}"

config = load(sys.argv[1])
includes = config.get("include", [])
modes = list(config.get("mode", []))
for path in [includes] if isinstance(includes, str) else includes:
    included = load(path)
    if "include" in included:
        sys.exit(f"{path} includes further files, which the flat run does not read")
    modes += included.get("mode", [])
if not modes:
    sys.exit("no [[mode]] entry")

names = set()
table = []
for mode in modes:
    name = mode.get("name")
    unread = sorted(set(mode) - {"name", "sdc", "vars"})
    if unread:
        sys.exit(f"mode {name}: {', '.join(unread)} is not read by the flat run")
    if not isinstance(name, str) or name in names:
        sys.exit(f"mode name {name!r} is missing or given twice")
    word(name, "mode name")
    names.add(name)
    files = mode.get("sdc")
    if not isinstance(files, list) or not files:
        sys.exit(f"mode {name}: sdc is not a list of files")
    for file in files:
        word(file, f"mode {name}: SDC file")
        if not os.path.isfile(file) or not os.access(file, os.R_OK):
            sys.exit(f"mode {name}: {file} cannot be read")
    variables = mode.get("vars", {})
    if not isinstance(variables, dict):
        sys.exit(f"mode {name}: vars is not a table")
    table.append("\t".join([
        name,
        " ".join(word(file, "SDC file") for file in files),
        " ".join(word(key, "variable") + " " + word(value, "value") for key, value in variables.items())]))
print("\n".join(table))
END
) || fail "$config: $mode_table"
declare -A mode_sdc mode_vars
configured=""
while IFS=$'\t' read -r name files variables; do
  mode_sdc[$name]=$files
  mode_vars[$name]=$variables
  configured="$configured $name"
done <<< "$mode_table"
if [ $report = timing ]; then
  modes=$configured
else
  modes=func
  [ -n "${mode_sdc[func]+set}" ] || fail "$config has no func mode"
fi
mkdir -p "$out_dir"
rm -f "$out_dir/summary.txt"
estimate=$([ $# -eq 4 ] && echo 1 || echo 0)
threads=${FLAT_THREADS:-2}

# NETLISTS AND ESTIMATED WIRING
# A level given as a database has its netlist written from it, since the flow's own netlists leave out the antenna
# diodes that the SPEF still names. A level given as a netlist needs its SPEF files.
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
for level in chip lane; do
  if [ $level = chip ]; then source_file=$chip; else source_file=$lane; fi
  netlist=$out_dir/dpp_$level.v
  rm -f "$netlist" "$out_dir/dpp_${level}_estimated.spef"
  case $source_file in
    *.v)
      [ $estimate = 0 ] || fail "$source_file is a netlist, so its wiring cannot be estimated: give the SPEF files"
      cp "$source_file" "$netlist"
      continue
      ;;
    *.odb) ;;
    *) fail "$source_file is neither a database (.odb) nor a netlist (.v)" ;;
  esac
  openroad -exit -no_init -threads "$threads" -log "$out_dir/netlist_$level.log" /dev/stdin > /dev/null <<EOF \
    || fail "no netlist from $source_file, see $out_dir/netlist_$level.log"
read_db $source_file
write_verilog $netlist
if { $estimate } {
  read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
  foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_liberty $sram/\${macro}_slow_1p08V_125C.lib
  }
  source $platform/setRC.tcl
  estimate_parasitics -placement -spef_file $out_dir/dpp_${level}_estimated.spef
}
EOF
  [ -s "$netlist" ] || fail "no netlist from $source_file, see $out_dir/netlist_$level.log"
done

# SESSIONS
# One mode and one corner a session. A session that ends without its summary line failed to run, and that outranks
# a measured miss (status 2).
if [ $estimate = 1 ]; then
  spef_slow=("$out_dir/dpp_chip_estimated.spef" "$out_dir/dpp_lane_estimated.spef")
  spef_fast=("${spef_slow[@]}")
  wiring=estimated
else
  spef_slow=("$5" "$6")
  spef_fast=("$7" "$8")
  wiring=extracted
fi
status=0
for mode in $modes; do
  for corner in slow fast; do
    if [ $corner = slow ]; then spefs=("${spef_slow[@]}"); else spefs=("${spef_fast[@]}"); fi
    rpt=$out_dir/${mode}_$corner.rpt
    start=$SECONDS
    CHIP_NETLIST=$out_dir/dpp_chip.v LANE_NETLIST=$out_dir/dpp_lane.v CHIP_SPEF=${spefs[0]} LANE_SPEF=${spefs[1]} \
      CORNER=$corner MODE=$mode MODE_SDC=${mode_sdc[$mode]} MODE_VARS=${mode_vars[$mode]} WIRING=$wiring \
      sta -no_init -exit -threads "$threads" "$script" > "$rpt" 2>&1
    session=$?
    summary=$(grep -E "^$label " "$rpt" | tail -n 1)
    if [ -z "$summary" ]; then
      summary="$label FAIL: $mode $corner ended without a summary, see $rpt"
      session=1
    elif [ $session -ne 0 ] && [ $session -ne 2 ]; then
      session=1
    fi
    echo "$summary [$((SECONDS - start)) s]" | tee -a "$out_dir/summary.txt"
    if [ $session -eq 1 ] || { [ $session -eq 2 ] && [ $status -eq 0 ]; }; then
      status=$session
    fi
  done
done
exit $status
