#!/bin/bash
# Exit status: 0 when every run passes on both builds with equal port traces, 1 otherwise. A bench run that
# signoff/pending lists (LEVEL:bench:run/PLUSARGS) may fail, if it fails alike on both builds with equal traces.
set -uo pipefail
cd "$(dirname "$0")/.."

OUT=${GATES_OPEN_OUT:-build/gates_open}
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
SRAM=$KIT/sg13g2_sram/verilog
RUN_TIMEOUT=${GATES_OPEN_TIMEOUT:-900}
PENDING=${GATES_OPEN_PENDING:-signoff/pending}
rm -rf "$OUT"
mkdir -p "$OUT"

# SOURCES
# Both builds compile one copy of the sources, taken here, so that an edit during the run cannot split them.
SRC=$OUT/src
mkdir -p $SRC
cp -r designs rtl tb tests $SRC/

# KIT MODELS
# The kit's clock gate is cut out of its cell file, since the gated build takes the behavioural model in
# tests/gates_open, whose latch Verilator schedules as the cell behaves.
awk '/^module sg13g2_slgcp_1[ (]/ { skip = 1 } !skip { print } skip && /^endmodule/ { skip = 0 }' \
  $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v > $OUT/cells.v
KIT_FILES="$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v $SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $SRAM/RM_IHPSG13_1P_256x16_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v $SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v
  $KIT/sg13g2_stdcell/verilog/sg13g2_udp.v $OUT/cells.v $KIT/sg13g2_io/verilog/sg13g2_io.v"

gates=$(grep -rhE '^\s*clock_gate\b' $SRC/rtl | wc -l)
echo "clock_gate instantiations in rtl/: $gates"

equal=0
differ=0
failed=0
listed=0

# BENCH RUNS
# The sign-off benches of each level: design.json's bench and the configuration's [[extra_bench]] entries, each run
# once for every plusargs entry with +period_ns of the first clock added last, as sign-off runs them. Variables start
# from the same seeded values as in sign-off's bench check (--x-initial unique, +verilator+seed+1), so that a register
# that only an edge can reset shows the same outcome here.
for level in lane chip; do
  plan=$OUT/$level/plan
  mkdir -p $plan
  python3 - $level $plan $SRC <<'EOF' || { echo "$level: designs/$level.json or signoff/$level.toml not read"; failed=$((failed + 1)); continue; }
import json
import sys
import tomllib

level, plan, source = sys.argv[1], sys.argv[2], sys.argv[3]
design = json.load(open(f'{source}/designs/{level}.json'))
with open(f'signoff/{level}.toml', 'rb') as file:
    config = tomllib.load(file)
period = design['clocks'][0]['period_ns']
files = design['files']
if 'rtl/common/clock_gate.sv' not in files:
    print(f'note: designs/{level}.json names no rtl/common/clock_gate.sv, so both builds compile the same RTL')
with open(f'{plan}/gated.files', 'w') as out:
    out.write('\n'.join(f'{source}/{name}' for name in ['tests/models/sg13g2_slgcp_1.v'] + files) + '\n')
with open(f'{plan}/open.files', 'w') as out:
    out.write('\n'.join(f'{source}/tests/gates_open/clock_gate.sv' if name == 'rtl/common/clock_gate.sv'
                        else f'{source}/{name}' for name in files) + '\n')
for number, bench in enumerate([design['bench']] + config.get('extra_bench', [])):
    with open(f'{plan}/bench{number}', 'w') as out:
        out.write(bench['top'] + '\n')
        out.write(' '.join(f'{source}/{name}' for name in bench['files']) + '\n')
        out.write(' '.join(f'-I{source}/{name}' for name in bench.get('inc', []) or []) + ' '
                  + ' '.join(f'-D{name}' for name in bench.get('defines', []) or []) + '\n')
        for entry in bench['plusargs']:
            out.write(f'{entry} +period_ns={period}\n')
EOF

  for bench in $plan/bench*; do
    top=$(sed -n 1p $bench)
    bench_files=$(sed -n 2p $bench)
    bench_flags=$(sed -n 3p $bench)

    # BUILDS
    built=1
    for build in gated open; do
      obj=$OUT/$level/$top.$build
      verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -I$SRC $bench_flags \
        --x-initial unique --x-assign unique -j 2 --Mdir $obj --top-module $top -o sim $KIT_FILES $(cat $plan/$build.files) \
        $SRC/tests/gates_open/${level}_port_trace.sv $bench_files > $obj.build.log 2>&1
      if [ ! -x $obj/sim ]; then
        echo "$level $top: the $build build failed ($obj.build.log)"
        grep -m 5 '%Error' $obj.build.log
        built=0
      fi
    done
    if [ $built -eq 0 ]; then
      failed=$((failed + $(tail -n +4 $bench | wc -l)))
      continue
    fi

    # RUNS
    # Both builds of a run go side by side, one thread each.
    while read -r plusargs; do
      name=$(echo "$plusargs" | sed 's/ +period_ns=.*//; s/^+//; s/ +/,/g')
      run=$OUT/$level/$top.$(echo "$name" | tr -c 'A-Za-z0-9_=,\n' '_')
      for build in gated open; do
        timeout $RUN_TIMEOUT $OUT/$level/$top.$build/sim +verilator+seed+1 $plusargs +trace=$run.$build.trace < /dev/null > $run.$build.log 2>&1 &
      done
      wait
      verdict=""
      first_fail=()
      for build in gated open; do
        log=$run.$build.log
        if ! grep -q '^BENCH PASS' $log || grep -qE 'BENCH FAIL|%Error|Assertion failed' $log; then
          verdict="$verdict bench failed on the $build build: $(grep -m 1 -E 'BENCH FAIL|%Error|Assertion' $log || tail -n 1 $log);"
        fi
        first_fail+=("$(grep -m 1 '^BENCH FAIL' $log)")
      done
      comparison=$(python3 $SRC/tests/gates_open/compare_traces.py $run.gated.trace $run.open.trace)
      status=$?
      key="$level:bench:run/$name"
      if [ -n "$verdict" ] && [ $status -eq 0 ] && [ -n "${first_fail[0]}" ] && [ "${first_fail[0]}" = "${first_fail[1]}" ] \
        && ! grep -qE '%Error|Assertion failed' $run.gated.log $run.open.log \
        && awk -v key="$key" '$1 == key { found = 1 } END { exit !found }' "$PENDING"; then
        printf '%-5s %-36s listed: fails alike on both builds, as %s lists under %s: %s %s\n' $level "$top $name" \
          "$PENDING" "$key" "${first_fail[0]}" "$comparison"
        listed=$((listed + 1))
        rm -f $run.gated.trace $run.open.trace
      elif [ -n "$verdict" ] || [ $status -gt 1 ]; then
        printf '%-5s %-36s FAIL:%s %s\n' $level "$top $name" "$verdict" "$comparison"
        failed=$((failed + 1))
      elif [ $status -eq 1 ]; then
        printf '%-5s %-36s DIFFER: %s\n' $level "$top $name" "$comparison"
        differ=$((differ + 1))
      else
        printf '%-5s %-36s equal: %s\n' $level "$top $name" "$comparison"
        equal=$((equal + 1))
        rm -f $run.gated.trace $run.open.trace
      fi
    done < <(tail -n +4 $bench)
  done
done

# DIRECTED TESTS
# The runner builds the copied RTL once with each stand-in for rtl/common/clock_gate.sv and leaves one port trace
# per test in build/directed/NAME. Its race test traces lie in a folder below and differ by design.
if [ -f scripts/directed_tests.sh ]; then
  for build in gated open; do
    if [ $build = gated ]; then
      gate_files="$SRC/rtl/common/clock_gate.sv $SRC/tests/models/sg13g2_slgcp_1.v"
    else
      gate_files="$SRC/tests/gates_open/clock_gate.sv"
    fi
    bash scripts/directed_tests.sh --rtl $SRC/rtl --name gates_open.$build $build $gate_files > $OUT/directed.$build.log 2>&1
    status=$?
    grep -E '^(PASS|FAIL) ' $OUT/directed.$build.log | sed "s/^/directed $build: /"
    if [ $status -ne 0 ]; then
      echo "directed tests: the runner failed on the $build build (status $status, $OUT/directed.$build.log)"
      failed=$((failed + 1))
    fi
  done
  traces=$( (ls build/directed/gates_open.gated build/directed/gates_open.open 2>/dev/null) | grep '\.trace$' | sort -u)
  if [ -z "$traces" ]; then
    echo "directed tests: no trace in build/directed/gates_open.gated or build/directed/gates_open.open"
    failed=$((failed + 1))
  fi
  for trace in $traces; do
    comparison=$(python3 $SRC/tests/gates_open/compare_traces.py build/directed/gates_open.gated/$trace build/directed/gates_open.open/$trace)
    status=$?
    if [ $status -eq 0 ]; then
      printf '%-5s %-36s equal: %s\n' directed "${trace%.trace}" "$comparison"
      equal=$((equal + 1))
    elif [ $status -eq 1 ]; then
      printf '%-5s %-36s DIFFER: %s\n' directed "${trace%.trace}" "$comparison"
      differ=$((differ + 1))
    else
      printf '%-5s %-36s FAIL: %s\n' directed "${trace%.trace}" "$comparison"
      failed=$((failed + 1))
    fi
  done
else
  echo "directed tests: scripts/directed_tests.sh is not there, so none were run"
fi

# SUMMARY
echo "gates-open comparison: $equal equal, $listed listed misses, $differ differ, $failed failed, with $gates clock_gate instantiations in rtl/"
if [ $differ -ne 0 ] || [ $failed -ne 0 ] || [ $equal -eq 0 ]; then
  echo "GATES-OPEN FAIL"
  exit 1
fi
echo "GATES-OPEN PASS"
