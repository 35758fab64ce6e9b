#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

# optional bad case: a source file and a sed script that is applied to a copy of it
changed=${1:-}
edit=${2:-}
out=build/checks/xcheck${changed:+_case}
fail() {
  echo "FAIL xcheck: $*"
  exit 1
}

rm -rf "$out"
mkdir -p "$out"

# the design's files, with the sensor model and its drive package in place of the stub
files=$(python3 -c "import json; print('\n'.join(json.load(open('designs/adu_top.json'))['files']))") || fail "cannot read designs/adu_top.json"
list=(tb/adu_sensor_drive_pkg.sv)
for file in $files; do
  if [ "$file" = rtl/droop_thermal_sensor.sv ]; then
    file=macros/droop_thermal_sensor_model.sv
  elif [ "$file" = "$changed" ]; then
    sed -f "$edit" "$file" > "$out/$(basename "$file")" || fail "cannot apply $edit"
    cmp -s "$file" "$out/$(basename "$file")" && fail "$edit changes nothing in $file"
    file=$out/$(basename "$file")
    echo "case: $changed edited by $edit"
  fi
  list+=("$file")
done
list+=(macros/fakeregfile_32x46.v macros/fakeregfile_128x64.v tests/xcheck/adu_xcheck_tb.sv)
for file in "${list[@]}"; do
  [ -f "$file" ] || fail "no file $file"
done

timeout 600 iverilog -g2012 -o "$out/xcheck.vvp" -s adu_xcheck_tb "${list[@]}" > "$out/compile.log" 2>&1
status=$?
[ $status = 0 ] || { grep -v '^.*sorry: constant selects' "$out/compile.log" | tail -n 20; fail "compilation stopped (exit $status)"; }

timeout 1200 vvp -n "$out/xcheck.vvp" > "$out/xcheck.log" 2>&1
status=$?
grep -v '\$finish called' "$out/xcheck.log"
[ $status = 0 ] || fail "simulation stopped (exit $status), see $out/xcheck.log"
grep -q '^XCHECK PASS$' "$out/xcheck.log" && ! grep -q 'XCHECK FAIL' "$out/xcheck.log" || fail "see $out/xcheck.log"
echo "PASS xcheck: no control output of adu_top is unknown after reset has acted"
