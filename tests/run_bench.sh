#!/usr/bin/env bash
# ============================================================================
# run_bench.sh    Build the top-level testbench once and run it
# ============================================================================
#
# Usage: tests/run_bench.sh [RUN ...]   (a RUN is a plusargs entry, such as "+test=idle")
# Without arguments the runs are the bench plusargs of design.json, or those of
# tests/cases/bench_runs.txt while design.json has none. Logs go to build/bench/logs.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/bench
cd "$root"
mkdir -p "$out/logs" "$out/kit"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

read_design() {
  python3 -c "import json,sys; d=json.load(open('design.json')); print($1)"
}

rtl_files=$(read_design "' '.join(d['files'])")
bench_files=$(read_design "' '.join(d['bench']['files'])")
bench_top=$(read_design "d['bench']['top']")
period=$(read_design "d['clocks'][0]['period_ns']")

# Macro models live beside the RTL in models/
macro_files=""
for macro in $(read_design "' '.join(d['macros'] or [])"); do
  model=$(grep -lE "^ *module +$macro\b" models/*.sv models/*.v 2>/dev/null | head -1)
  if [ -z "$model" ]; then
    echo "no simulation model of macro $macro in models/"
    exit 1
  fi
  macro_files="$macro_files $model"
done

# Kit clock-gate cells get a behavioural model unless models/ has one. The
# latch is open while the clock is low, as in the cell's Liberty function.
kit_files=""
for cell in $(grep -ohE '\bICG[A-Za-z0-9_]+' $rtl_files | sort -u); do
  model=$(grep -lE "^ *module +$cell\b" models/*.sv models/*.v 2>/dev/null | head -1)
  if [ -z "$model" ]; then
    model=$out/kit/$cell.sv
    cat > "$model" <<EOF
module $cell (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable;
  always_latch
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
EOF
  fi
  kit_files="$kit_files $model"
done

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

echo "building $bench_top"
start=$(date +%s)
if ! verilator --binary --timing -j 4 -Wno-fatal --top-module "$bench_top" --Mdir "$out/obj" \
     $kit_files $macro_files $rtl_files $bench_files > "$out/logs/build.log" 2>&1; then
  grep -E '%Error' "$out/logs/build.log" | head -20
  echo "BUILD FAIL (build/bench/logs/build.log)"
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# The runs come from the command line, else from design.json, else from the case list
runs=()
if [ $# -gt 0 ]; then
  runs=("$@")
else
  while IFS= read -r line; do
    [ -n "$line" ] && runs+=("$line")
  done < <(read_design "'\n'.join(d['bench']['plusargs'])")
  if [ ${#runs[@]} -eq 0 ]; then
    while IFS= read -r line; do
      [ -n "$line" ] && runs+=("$line")
    done < tests/cases/bench_runs.txt
  fi
fi
if [ ${#runs[@]} -eq 0 ]; then
  echo "no runs given and none in design.json"
  exit 1
fi

failed=0
total_ms=0
printf '%-28s %-6s %8s  %s\n' "run" "result" "seconds" "first failure"
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g')
  log=$out/logs/$name.log
  t0=$(date +%s%N)
  # shellcheck disable=SC2086
  timeout 120 "$out/obj/V$bench_top" $run +period_ns=$period > "$log" 2>&1
  status=$?
  ms=$(( ($(date +%s%N) - t0) / 1000000 ))
  total_ms=$((total_ms + ms))

  # The simulator's own closing lines start with "- "
  last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)
  first=$(grep -m1 -E 'BENCH FAIL|%Error|Assertion failed|\$error' "$log")
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && [ -z "$first" ]; then
    result=PASS
  else
    result=FAIL
    failed=$((failed + 1))
    [ -z "$first" ] && first="exit $status, last line: $last"
  fi
  printf '%-28s %-6s %8.2f  %s\n' "$name" "$result" "$(echo "$ms / 1000" | bc -l)" "${first:0:110}"
  grep -h '^FIGURE' "$log" | sed 's/^/    /'
done
printf 'total %.1f s over %d runs, %d failed\n' "$(echo "$total_ms / 1000" | bc -l)" "${#runs[@]}" "$failed"
[ $failed -eq 0 ]
