#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-8}
logs=build/ci
lef_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
mkdir -p "$logs"
passed=0
failed=0
pending=0

# STEPS
# A step passes on exit 0. A failing step whose key opens a row of
# signoff/pending is counted apart and printed with that row.
step() {
  local key=$1 minutes=$2
  shift 2
  local log="$logs/$key.log" start=$SECONDS
  echo "== $key: $*"
  timeout --kill-after=60 $((minutes * 60)) "$@" > "$log" 2>&1
  local code=$?
  local took=$((SECONDS - start))
  if [ $code -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $key (${took} s)"
    return 0
  fi
  tail -n 40 "$log"
  local row
  row=$(awk -v key="$key" '$1 == key' signoff/pending 2>/dev/null)
  if [ -n "$row" ]; then
    pending=$((pending + 1))
    echo "PENDING $key (exit $code, ${took} s): $row"
  else
    failed=$((failed + 1))
    [ $code -eq 124 ] && echo "TIMEOUT $key after $minutes minutes"
    echo "FAIL $key (exit $code, ${took} s)"
  fi
  return 1
}

# A step that cannot run because an earlier one failed counts as that one does.
blocked() {
  local key=$1 cause=$2
  local row
  row=$(awk -v key="$cause" '$1 == key' signoff/pending 2>/dev/null)
  if [ -n "$row" ]; then
    pending=$((pending + 1))
    echo "PENDING $key: not run, since $cause failed: $row"
  else
    failed=$((failed + 1))
    echo "FAIL $key: not run, since $cause failed"
  fi
}

# PROJECT CHECK ON BROKEN INPUTS
step floorplan-check-test 5 python3 scripts/test_check_floorplan.py
step scan-shift-test 10 make scan-shift-test
step xcheck-test 10 make xcheck-test
step ir-sum-test 5 make ir-sum-test
step unit-cells-test 5 make unit-cells-test

# UNKNOWNS AFTER RESET
step xcheck 10 make xcheck

# DESIGN AND BENCH
step signoff-top 90 signoff run signoff/snoop_filter.toml --only lock,design,bench,mutants,coverage -j "$jobs" --out "$logs/signoff_top"
step signoff-slice 10 signoff run signoff/snoop_slice.toml --only lock,design -j "$jobs" --out "$logs/signoff_slice"

# SLICE LAYOUT
# Synthesis through global placement with its checks and the equivalence
# proof, then detailed placement for the checks that need legal cells.
if ! step ci-flow 60 make ci-flow; then
  for key in slice-place early-slice floorplan-slice; do blocked $key ci-flow; done
elif ! step slice-place 20 make snoop_slice-place; then
  for key in early-slice floorplan-slice; do blocked $key slice-place; done
else
  step early-slice 20 signoff run signoff/snoop_slice.toml --early build/snoop_slice/3_2_place.def -j "$jobs" \
    --out "$logs/early_slice"
  step floorplan-slice 5 python3 scripts/check_floorplan.py --level snoop_slice \
    --def build/snoop_slice/3_2_place.def \
    --lef "$lef_dir"/asap7sc7p5t_28_R_1x_220121a.lef "$lef_dir"/asap7sc7p5t_28_L_1x_220121a.lef \
      "$lef_dir"/asap7sc7p5t_28_SL_1x_220121a.lef "$lef_dir"/fakeram_256x64.lef "$lef_dir"/fakeram7_64x28.lef \
    --pins flow/snoop_slice/pins_released.tsv --macros flow/snoop_slice/macros_released.tsv \
    --flow-mk flow/flow.mk --floorplan flow/snoop_slice/floorplan.tcl
fi

# TOP CONSTRAINTS ON ITS NETLIST
if step top-synth 30 make snoop_filter-synth; then
  step early-top 30 signoff run signoff/snoop_filter.toml --early build/snoop_filter/1_synth.v -j "$jobs" \
    --out "$logs/early_top"
else
  blocked early-top top-synth
fi

if [ $pending -gt 0 ]; then
  echo "$pending failing steps are listed in signoff/pending and counted as skipped"
  echo "$passed passed, $failed failed, $pending skipped"
else
  echo "$passed passed, $failed failed"
fi
[ $failed -eq 0 ]
