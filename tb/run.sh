#!/usr/bin/env bash
# Neuron engine testbench runner
#
# Usage: tb/run.sh [--cases DIR] [--seed N] [--optimize] [--no-build] [--build DIR] [--rtl DIR] [RUN ...]
#   RUN is a test name (stalls), plusargs ("+test=stalls +seed=2") or all.
#   With no RUN, every run of the bench is made. The bench is compiled at -O0,
#   which builds in under a minute; --optimize keeps Verilator's own settings,
#   which take minutes to build and give the run times of the sign-off.
#   --build sets the build folder (build/tb), and --rtl takes the RTL files
#   of design.json from another folder, for example a copy with one change.

set -euo pipefail
cd "$(dirname "$0")/.."

build=build/tb
rtl_dir=""
threads=3
cases=""
seed=""
compile=1
optimize=0
runs=()

# the bench's runs
all_runs=(
  "+test=workload"
  "+test=rf"
  "+test=sigma_delta"
  "+test=adaptive"
  "+test=arith"
  "+test=config"
  "+test=ready +seed=2"
  "+test=stalls +seed=3"
  "+test=start +seed=4"
  "+test=beats"
  "+test=reset +seed=5"
  "+test=gaps +seed=6"
)

while [ $# -gt 0 ]; do
  case "$1" in
    --cases) cases="$2"; shift 2 ;;
    --seed) seed="$2"; shift 2 ;;
    --no-build) compile=0; shift ;;
    --build) build="$2"; shift 2 ;;
    --rtl) rtl_dir="$2"; shift 2 ;;
    --optimize) optimize=1; shift ;;
    -h|--help) sed -n '4,11s/^# \{0,1\}//p' "$0"; exit 0 ;;
    all) runs+=("${all_runs[@]}"); shift ;;
    +*) runs+=("$1"); shift ;;
    *) runs+=("+test=$1"); shift ;;
  esac
done
[ ${#runs[@]} -eq 0 ] && runs=("${all_runs[@]}")

# RTL files from design.json; modules it does not list yet are found by name
# in rtl/, and the kit cell and macros in tb/models/
read -r period rtl_files < <(python3 - <<'EOF'
import json
design = json.load(open("design.json"))
print(design["clocks"][0]["period_ns"], " ".join(design["files"]))
EOF
)

if [ -n "$rtl_dir" ]; then
  rtl_files=$(for file in $rtl_files; do printf '%s/%s ' "$rtl_dir" "$(basename "$file")"; done)
fi

mkdir -p "$build/logs"
objects="$build/obj_o0"
flags=(-MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0")
if [ "$optimize" = 1 ]; then
  objects="$build/obj"
  flags=()
fi

if [ "$compile" = 1 ]; then
  echo "building the bench: $rtl_files tb/neuron_engine_tb.sv"
  start=$(date +%s.%N)
  # Randomize unknown values, so that a read of an unwritten register or of an
  # SRAM output after a disabled cycle shows up as wrong data.
  verilator --binary --timing -Wno-fatal --timescale 1ns/1ps \
    --x-assign unique --x-initial unique \
    -j "$threads" --build-jobs "$threads" \
    --top-module neuron_engine_tb -Mdir "$objects" -o neuron_engine_tb \
    +libext+.sv+.v -y "${rtl_dir:-rtl}" -y tb/models "${flags[@]}" \
    $rtl_files tb/neuron_engine_tb.sv > "$build/logs/build.log" 2>&1 || {
      grep -E '%Error' "$build/logs/build.log" | head -20
      echo "build failed, see $build/logs/build.log"
      exit 1
    }
  warnings=$(grep -c '%Warning' "$build/logs/build.log" || true)
  printf 'built in %.0f s, %d warnings (%s)\n' "$(echo "$(date +%s.%N) - $start" | bc)" "$warnings" \
    "$build/logs/build.log"
fi

failed=0
total=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/logs/$name.log"
  extra=()
  [ -n "$cases" ] && extra+=("+cases=$cases")
  [ -n "$seed" ] && extra+=("+seed=$seed")
  echo "run $name"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$objects/neuron_engine_tb" $run "${extra[@]}" +verilator+seed+1 +verilator+rand+reset+2 \
    "+period_ns=$period" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|BENCH ERROR|%Error|Assertion failed' "$log"; then
    printf '  PASS  %6.2f s  %s\n' "$seconds" "$(grep -E '^FIGURE' "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    printf '  FAIL  %6.2f s  %s\n' "$seconds" "$log"
    grep -E 'BENCH ERROR|%Error|Assertion failed' "$log" | head -5 | sed 's/^/        /'
  fi
done

printf '%d runs, %d failed, %.2f s of simulation\n' "${#runs[@]}" "$failed" "$total"
[ "$failed" = 0 ]
