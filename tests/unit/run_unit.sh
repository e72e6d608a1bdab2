#!/usr/bin/env bash
# ============================================================================
# run_unit.sh    Unit tests and the top-level smoke test
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${UNIT_WORK:-$root/build/rtl_lane/unit}
seed=${UNIT_SEED:-1}
benches=${*:-match_lane compare_tree chirchiq_ltl_smoke}

# Clock gate: the wrapper once a model of its kit cell is in models/,
# a behavioural model until then
clock_gate=${CLOCK_GATE:-}
if [ -z "$clock_gate" ]; then
  cell=$(grep -oE 'ICG[A-Za-z0-9_]+' "$root/rtl/clock_gate.sv" 2>/dev/null | head -1 || true)
  cell_model=""
  if [ -n "$cell" ]; then
    cell_model=$(grep -lE "module +$cell\b" "$root"/models/*.sv 2>/dev/null | head -1 || true)
  fi
  if [ -n "$cell_model" ]; then
    clock_gate="$root/rtl/clock_gate.sv $cell_model"
  else
    clock_gate=$root/build/rtl_lane/clock_gate.sv
  fi
fi
for file in $clock_gate; do
  if [ ! -f "$file" ]; then
    echo "FAIL: clock gate model $file is missing"
    exit 1
  fi
done
echo "clock gate: $clock_gate"

# The smoke test takes the whole design with its SRAM models, less the
# clock gate files named above
design_files() {
  for file in $(cd "$root" && python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"); do
    case " $clock_gate " in
      *" $root/$file "*) ;;
      *) echo "$root/$file" ;;
    esac
  done
}
macro_models="$root/models/fakeram_256x128.sv $root/models/fakeregfile_128x64.sv"

status=0
for unit in $benches; do
  folder=$work/$unit
  rm -rf "$folder"
  mkdir -p "$folder"

  case $unit in
    chirchiq_ltl_smoke) sources="$macro_models $(design_files)" ;;
    *)                  sources=$root/rtl/$unit.sv ;;
  esac

  if ! verilator --binary --timing --assert -j 4 -Wno-fatal \
      --x-assign unique --x-initial unique \
      --timescale 1ns/1ps --top-module "tb_$unit" --Mdir "$folder" -o "tb_$unit" \
      $clock_gate $sources "$root/tests/unit/tb_$unit.sv" \
      > "$folder/build.log" 2>&1; then
    tail -20 "$folder/build.log"
    echo "FAIL $unit: build"
    status=1
    continue
  fi

  if ! "$folder/tb_$unit" +seed="$seed" +verilator+rand+reset+2 +verilator+seed+"$seed" \
      > "$folder/run.log" 2>&1; then
    tail -20 "$folder/run.log"
    echo "FAIL $unit: simulation"
    status=1
    continue
  fi
  grep -E "^(PASS|SMOKE PASS|FIGURE|records|corner|seeds)" "$folder/run.log"
done

exit $status
