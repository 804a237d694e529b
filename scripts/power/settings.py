#!/usr/bin/env python3
# Usage: settings.py DESIGN.json SIGNOFF.toml (prints shell assignments for load_duty.sh)
import json
import shlex
import sys
import tomllib


def fail(message):
    sys.exit(f"settings: {message}")


design_path, signoff_path = sys.argv[1:3]
try:
    design = json.load(open(design_path))
    signoff = tomllib.load(open(signoff_path, "rb"))
except (OSError, ValueError) as error:
    fail(error)

# POWER WORKLOAD AND WINDOW
# The sign-off configuration and the file that it includes may each hold [power].
power = dict(signoff.get("power", {}))
include = signoff.get("include")
if include:
    try:
        power.update(tomllib.load(open(include, "rb")).get("power", {}))
    except (OSError, ValueError) as error:
        fail(error)

bench = design["bench"]
runs = bench["plusargs"]
names = {run.replace("+", "").replace(" ", ",").strip(","): run for run in runs}
workload = power.get("workload")
if workload is None:
    chosen = [run for name, run in names.items() if "workload" in name]
    plusargs = chosen[0] if chosen else runs[0]
elif workload in names:
    plusargs = names[workload]
elif workload in runs:
    plusargs = workload
else:
    plusargs = workload

window = []
for key in ("from_ns", "to_ns"):
    value = power.get(key)
    window.append("" if value is None else str(value))
if any(window):
    window_text = f"window from_ns={window[0] or 'start'} to_ns={window[1] or 'end'} of [power] in {signoff_path}"
else:
    window_text = f"whole run ({signoff_path} sets no [power] window)"

# SOURCES
clocks = design.get("clocks") or []
if not clocks or not clocks[0].get("period_ns"):
    fail(f"{design_path} gives no period for its first clock")
macros = [name for name in design.get("macros", []) if name.startswith("RM_IHPSG13")]


def defines(entries):
    if isinstance(entries, dict):
        entries = [f"{name}={value}" for name, value in entries.items()]
    return " ".join(f"-D{entry}" for entry in entries or [])


values = {
    "TOP": design["top"],
    "FILES": " ".join(design["files"]),
    "INCLUDES": " ".join(f"-I{path}" for path in design.get("inc") or []),
    "DEFINES": defines(design.get("defines")),
    "BENCH_TOP": bench["top"],
    "BENCH_FILES": " ".join(bench["files"]),
    "BENCH_INCLUDES": " ".join(f"-I{path}" for path in bench.get("inc") or []),
    "BENCH_DEFINES": defines(bench.get("defines")),
    "TIMESCALE": bench.get("timescale") or "1ns/1ps",
    "PERIOD_NS": str(clocks[0]["period_ns"]),
    "MACROS": " ".join(macros),
    "PLUSARGS": plusargs,
    "FROM_NS": window[0],
    "TO_NS": window[1],
    "WINDOW_TEXT": window_text,
}
for key, value in values.items():
    print(f"{key}={shlex.quote(value)}")
