#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

# databases, reports and the measures to run come from make; every measure runs, and any FAIL or
# crash fails the whole
out=${OUT:-build/checks/measure}
measures=${MEASURES:-utilization channels slvt_share cell_count clock_skew ir_drop top_ir_drop pins}
rm -rf "$out"
mkdir -p "$out"
openroad="timeout 1800 openroad -no_init -no_splash -threads 2 -exit"

failures=0
verdict() {
  local name=$1
  local log=$2
  local status=$3
  local line
  line=$(grep -E "^(PASS|FAIL|REPORT) measure/" "$log" | tail -n 1)
  if [ -z "$line" ]; then
    tail -n 5 "$log"
    line="FAIL measure/$name: stopped without a result (exit $status), see $log"
  elif [ $status != 0 ] && [ "${line%% *}" != FAIL ]; then
    line="FAIL measure/$name: exit $status after '$line'"
  fi
  echo "$line"
  [ "${line%% *}" != FAIL ] || failures=$((failures + 1))
}

for name in $measures; do
  case $name in
    clock_skew)
      for corner in slow fast; do
        for level in adu_slice adu_queue adu_top; do
          database_variable=CLOCK_DATABASE_$level
          MEASURE=$name LEVEL=$level CORNER=$corner DATABASE=${!database_variable} OUT=$out \
            $openroad tests/measure/clock_skew.tcl > "$out/$name.$level.$corner.log" 2>&1
          verdict $name "$out/$name.$level.$corner.log" $?
        done
      done
      ;;
    ir_drop)
      timeout 60 python3 tests/measure/ir_drop.py > "$out/$name.log" 2>&1
      verdict $name "$out/$name.log" $?
      ;;
    *)
      MEASURE=$name OUT=$out $openroad tests/measure/$name.tcl > "$out/$name.log" 2>&1
      verdict $name "$out/$name.log" $?
      ;;
  esac
done

[ $failures = 0 ] || { echo "FAIL measure: $failures failed"; exit 1; }
echo "PASS measure: every target measured"
