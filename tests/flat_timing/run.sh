#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

# netlists, parasitic folders (SS.spef and FF.spef, or none) and the clock state come from make
out=${OUT:-build/checks/flat_timing}
modes=${MODES:-func shift}
corners=${CORNERS:-slow fast}
sdc_dir=${SDC_DIR:-constraints}
fail() {
  echo "FAIL flat_timing: $*"
  exit 1
}

for file in "$TOP_NETLIST" "$SLICE_NETLIST" "$QUEUE_NETLIST"; do
  [ -f "$file" ] || fail "no netlist $file"
done
for folder in "$TOP_PARASITICS" "$SLICE_PARASITICS" "$QUEUE_PARASITICS"; do
  [ "$folder" = none ] || [ -d "$folder" ] || fail "no parasitics folder $folder"
done
rm -rf "$out"
mkdir -p "$out"

spef() {
  if [ "$1" = none ]; then
    echo none
  else
    echo "$1/$([ "$2" = slow ] && echo SS || echo FF).spef"
  fi
}

# one session for each mode, corner and view: the flat design, then the top with its partitions'
# timing models
failures=0
printf "%-6s %-5s %-6s %10s %14s %8s\n" mode corner check "flat ps" "top alone ps" "gap ps"
for mode in $modes; do
  for corner in $corners; do
    declare -A slack=()
    for view in flat top; do
      run=$out/$mode.$corner.$view
      mkdir -p "$run"
      MODE=$mode CORNER=$corner VIEW=$view OUT=$run SDC=$sdc_dir/adu_top.$mode.sdc \
        TOP_NETLIST=$TOP_NETLIST SLICE_NETLIST=$SLICE_NETLIST QUEUE_NETLIST=$QUEUE_NETLIST \
        TOP_SPEF=$(spef "$TOP_PARASITICS" $corner) SLICE_SPEF=$(spef "$SLICE_PARASITICS" $corner) \
        QUEUE_SPEF=$(spef "$QUEUE_PARASITICS" $corner) CLOCK_TREE_BUILT=$CLOCK_TREE_BUILT \
        timeout 1800 sta -no_init -no_splash -threads 4 -exit tests/flat_timing/flat_timing.tcl > "$run/sta.log" 2>&1
      status=$?
      grep '^FAIL' "$run/sta.log"
      [ $status = 0 ] || fail "$view $mode $corner stopped (exit $status), see $run/sta.log"

      # a cell or module without a model would be timed as a black box
      if grep -q 'not found. Creating black box' "$run/sta.log"; then
        grep -m 3 'not found. Creating black box' "$run/sta.log"
        fail "$view $mode $corner has black boxes"
      fi
      result=$(grep '^RESULT' "$run/sta.log") || fail "$view $mode $corner printed no slack, see $run/sta.log"
      read -r _ _ _ _ check value <<< "$result"
      slack[$view]=$value
    done
    gap=$(awk -v flat="${slack[flat]}" -v top="${slack[top]}" 'BEGIN { printf "%.1f", flat - top }')
    printf "%-6s %-5s %-6s %10s %14s %8s\n" $mode $corner $check "${slack[flat]}" "${slack[top]}" "$gap"
    if awk -v flat="${slack[flat]}" 'BEGIN { exit !(flat < 0) }'; then
      failures=$((failures + 1))
    fi
  done
done

if [ "$TOP_PARASITICS$SLICE_PARASITICS$QUEUE_PARASITICS" = nonenonenone ]; then
  basis="netlists without parasitics"
else
  basis="netlists with extracted parasitics"
fi
[ "$CLOCK_TREE_BUILT" = 1 ] && basis="$basis, propagated clocks" || basis="$basis, ideal clocks"
[ $failures = 0 ] || fail "negative slack in $failures of the runs ($basis)"
echo "PASS flat_timing: no negative slack flat across the hierarchy ($basis)"
