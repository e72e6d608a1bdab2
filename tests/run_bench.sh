#!/usr/bin/env bash
# ============================================================================
# run_bench.sh    Build and run the testbenches
# ============================================================================
#
# Usage: tests/run_bench.sh [RUN ...]   (a RUN is a plusargs entry, such as "+test=idle")
#        tests/run_bench.sh --faults    (the planted faults of BENCH_FAULTS)
# Without arguments the runs are the bench plusargs of BENCH_DESIGN, or those
# of tests/cases/bench_runs.txt while it has none, followed by those of each
# [[extra_bench]] in BENCH_CONFIG. Verilator builds each bench once. Where
# BENCH_SIMULATOR is set, each run is that command instead, with {files} and
# {top} in place of the file list and the bench's top. The defaults are the
# release 1.1 design, its sign-off configuration and its faults.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
if [ -n "${BENCH_SIMULATOR:-}" ]; then
  pass=simulator
  tool_lines=${BENCH_SIMULATOR_LINES:-'^- '}
else
  pass=verilator
  tool_lines='^- '
fi
out=${BENCH_OUT:-$root/build/bench}/$pass
design=${BENCH_DESIGN:-design.json}
config=${BENCH_CONFIG:-signoff/chirchiq_ltl.toml}
faults=${BENCH_FAULTS:-tests/cases/bench_faults.txt}
threads=${BENCH_THREADS:-3}
mkdir -p "$out/logs" "$out/kit"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

read_design() {
  python3 -c "import json,sys; d=json.load(open('$design')); print($1)"
}

# Each [[extra_bench]] as one line: top, files and plusargs, split by tabs
read_extra() {
  python3 - "$config" <<'EOF'
import sys, tomllib
with open(sys.argv[1], "rb") as handle:
    for bench in tomllib.load(handle).get("extra_bench", []):
        print("\t".join([bench["top"], " ".join(bench["files"]), "|".join(bench.get("plusargs", []))]))
EOF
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

# Bench files by top
declare -A top_files=([$bench_top]=$bench_files)
extra_runs=()
while IFS=$'\t' read -r top files plusargs; do
  top_files[$top]=$files
  IFS='|' read -r -a runs <<< "$plusargs"
  [ ${#runs[@]} -eq 0 ] && runs=("")
  for run in "${runs[@]}"; do
    extra_runs+=("$top"$'\t'"$run")
  done
done < <(read_extra)

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

# write_list TOP FOLDER RTL...: FOLDER/TOP.f, the files of one bench on the given RTL
write_list() {
  local top=$1 folder=$2
  shift 2
  # shellcheck disable=SC2086
  printf '%s\n' $kit_files $macro_files "$@" ${top_files[$top]} > "$folder/$top.f"
}

trim() {
  sed -e 's/^ *//' -e 's/ *$//' <<< "$1"
}

# build TOP FOLDER: in Verilator, the bench's binary in FOLDER/obj_TOP
build() {
  local top=$1 folder=$2 start
  [ $pass = simulator ] && return 0
  echo "building $top"
  start=$(date +%s)
  if ! verilator --binary --timing -j "$threads" -Wno-fatal --top-module "$top" --Mdir "$folder/obj_$top" \
       -f "$folder/$top.f" > "$folder/build_$top.log" 2>&1; then
    grep -E '%Error' "$folder/build_$top.log" | head -20
    echo "BUILD FAIL ($folder/build_$top.log)"
    return 1
  fi
  echo "built in $(( $(date +%s) - start )) s"
}

# run TOP FOLDER RUN LOG: sets result (PASS or FAIL), first and seconds
run() {
  local top=$1 folder=$2 plusargs=$3 log=$4 command status t0 last
  if [ $pass = simulator ]; then
    command=${BENCH_SIMULATOR//\{files\}/$folder/$top.f}
    command=${command//\{top\}/$top}
  else
    command=$folder/obj_$top/V$top
  fi
  t0=$(date +%s%N)
  # shellcheck disable=SC2086
  timeout 120 $command $plusargs +period_ns=$period > "$log" 2>&1
  status=$?
  seconds=$(echo "($(date +%s%N) - $t0) / 1000000000" | bc -l)

  # The last line of the bench's own, before the tool's closing lines
  last=$(grep -vE "$tool_lines" "$log" | grep -v '^$' | tail -1)
  first=$(grep -m1 -E 'BENCH FAIL|%Error|Assertion failed|\$error' "$log")
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && [ -z "$first" ]; then
    result=PASS
  else
    result=FAIL
    [ -z "$first" ] && first="exit $status, last line: $last"
  fi
}

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------

# Each fault runs on a patched copy of the RTL and must fail with its report
if [ "${1:-}" = "--faults" ]; then
  failed=0
  while IFS='|' read -r patch top plusargs report; do
    patch=$(trim "$patch")
    top=$(trim "$top")
    plusargs=$(trim "$plusargs")
    report=$(trim "$report")
    folder=$out/faults/${patch%.patch}
    rm -rf "$folder" && mkdir -p "$folder/rtl"
    cp $rtl_files "$folder/rtl/"
    if ! patch -s -d "$folder/rtl" -p1 < "tests/cases/$patch"; then
      echo "FAIL  $patch does not apply"
      failed=$((failed + 1))
      continue
    fi
    # shellcheck disable=SC2046
    write_list "$top" "$folder" $(for file in $rtl_files; do echo "$folder/rtl/$(basename "$file")"; done)
    build "$top" "$folder" || { failed=$((failed + 1)); continue; }
    run "$top" "$folder" "$plusargs" "$folder/run.log"
    if [ $result = FAIL ] && grep -qF -- "$report" "$folder/run.log"; then
      echo "ok    $top $plusargs fails with ${patch%.patch}: ${first:0:90}"
    else
      echo "FAIL  $top $plusargs on ${patch%.patch}: $result, without \"$report\" (see $folder/run.log)"
      failed=$((failed + 1))
    fi
  done < <(grep -vE '^ *(#|$)' "$faults")
  [ $failed -eq 0 ]
  exit
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# One entry a run: top, a tab and the plusargs
entries=()
if [ $# -gt 0 ]; then
  for plusargs in "$@"; do
    entries+=("$bench_top"$'\t'"$plusargs")
  done
else
  runs=()
  while IFS= read -r line; do
    [ -n "$line" ] && runs+=("$line")
  done < <(read_design "'\n'.join(d['bench']['plusargs'])")
  if [ ${#runs[@]} -eq 0 ]; then
    while IFS= read -r line; do
      [ -n "$line" ] && runs+=("$line")
    done < tests/cases/bench_runs.txt
  fi
  for plusargs in "${runs[@]}"; do
    entries+=("$bench_top"$'\t'"$plusargs")
  done
  entries+=("${extra_runs[@]}")
fi
if [ ${#entries[@]} -eq 0 ]; then
  echo "no runs given and none in $design"
  exit 1
fi

# shellcheck disable=SC2086
for top in $(printf '%s\n' "${entries[@]}" | cut -f1 | sort -u); do
  write_list "$top" "$out" $rtl_files
  build "$top" "$out" || exit 1
done

failed=0
total=0
echo "$pass"
printf '%-28s %-6s %8s  %s\n' "run" "result" "seconds" "first failure"
for entry in "${entries[@]}"; do
  top=${entry%%$'\t'*}
  plusargs=${entry#*$'\t'}
  name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')
  [ "$top" != "$bench_top" ] && name=$top${name:+,$name}
  run "$top" "$out" "$plusargs" "$out/logs/$name.log"
  total=$(echo "$total + $seconds" | bc -l)
  [ $result = FAIL ] && failed=$((failed + 1))
  printf '%-28s %-6s %8.2f  %s\n' "$name" "$result" "$seconds" "${first:0:110}"
  grep -h '^FIGURE' "$out/logs/$name.log" | sed 's/^/    /'
done
printf 'total %.1f s over %d runs, %d failed\n' "$total" "${#entries[@]}" "$failed"
[ $failed -eq 0 ]
