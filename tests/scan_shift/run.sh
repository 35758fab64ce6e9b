#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

level=$1
database=$2
out=${3:-build/checks/scan_shift/$level}
models=build/checks/cell_models
fail() {
  echo "FAIL scan_shift/$level: $*"
  exit 1
}

[ -f "$database" ] || fail "no database $database"
rm -rf "$out"
mkdir -p "$out"

# chains from the database, netlist and stubs
LEVEL=$level DATABASE=$database OUT=$out timeout 900 \
  openroad -no_init -no_splash -threads 1 -exit tests/scan_shift/scan_chains.tcl > "$out/chains.log" 2>&1
status=$?
grep -E '^(chain|case|PASS|FAIL|  |[0-9]+ (partition|scan))' "$out/chains.log"
[ $status = 0 ] || fail "chain tracing stopped (exit $status), see $out/chains.log"

# run-time copies of the kit's cell models, one for each threshold flavour. The models are the RVT
# ones, whose function the other flavours share. Every flop output gets 100 ps, since the clock
# gates add delta delays to the gated clocks and a zero-delay flop would race its neighbour.
stdcell=${FLOW_HOME:?is not set}/platforms/asap7/verilog/stdcell
mkdir -p $models
(
  flock 9
  if [ ! -f $models/done ]; then
    for flavour in R L SL; do
      cat $stdcell/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v $stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $stdcell/empty.v |
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
            -e 's/buf (QN, int_fwire_IQN);/buf #0.1 (QN, int_fwire_IQN);/' \
            -e 's/buf (Q, int_fwire_IQ);/buf #0.1 (Q, int_fwire_IQ);/' > $models/asap7_$flavour.v || exit 1
    done
    touch $models/done
  fi
) 9> $models/lock || fail "cannot copy the cell models"

# shift simulation
timeout 600 iverilog -g2012 -o "$out/shift.vvp" -f "$out/files.f" tests/scan_shift/scan_shift_tb.sv \
  $models/asap7_R.v $models/asap7_L.v $models/asap7_SL.v > "$out/compile.log" 2>&1
status=$?
[ $status = 0 ] || { tail -n 20 "$out/compile.log"; fail "compilation stopped (exit $status)"; }
timeout 3600 vvp -n "$out/shift.vvp" +chains="$out/chains.txt" > "$out/shift.log" 2>&1
status=$?
grep -E '^(chain|SCAN)' "$out/shift.log"
[ $status = 0 ] || fail "simulation stopped (exit $status), see $out/shift.log"
grep -q '^SCAN SHIFT PASS$' "$out/shift.log" && ! grep -q 'SCAN SHIFT FAIL' "$out/shift.log" || fail "see $out/shift.log"
echo "PASS scan_shift/$level: every chain delivers its pattern after exactly its length, from $database"
