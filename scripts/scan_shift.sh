#!/usr/bin/env bash
# SCAN_NETLIST selects another netlist, SCAN_WORK another work folder.
set -u
cd "$(dirname "$0")/.."

netlist=${SCAN_NETLIST:-build/flow/results/asap7/turmeric/eco/6_final.v}
work=${SCAN_WORK:-build/scan_sim/shift}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
time_limit=${SCAN_TIME_LIMIT:-1800}

fail() {
  echo "SCAN_SHIFT FAIL $*"
  exit 1
}

for tool in python3 verilator; do
  command -v "$tool" >/dev/null || fail "missing tool $tool"
done
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$kit/empty.v" ] || fail "no cell models in $kit"
rm -rf "$work"
mkdir -p "$work/cells"

# cell models for each threshold voltage
# The kit models are RVT only, so the LVT and SLVT copies differ in their
# names alone. Flop and latch outputs get 100 ps, because every gate is
# otherwise zero delay and a flop behind a deeper clock tree would take the
# scan input that its neighbour has just launched.
for flavour in R L SL; do
  for source in "$kit"/asap7sc7p5t_*.v "$kit/empty.v"; do
    target=$work/cells/$(basename "$source" .v)_$flavour.v
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
        -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #(0.1) (\2, \3);/' \
        "$source" >"$target" || fail "cannot copy $source"
  done
done

# the project's own clock-gate model stands in for the kit's
seq_model=$(ls "$work"/cells/asap7sc7p5t_SEQ_*_R.v)
awk '/^module ICGx1_ASAP7_75t_R /{skip = 1} !skip {print} skip && /^endmodule/ {skip = 0}' \
  "$seq_model" >"$seq_model.tmp" && mv "$seq_model.tmp" "$seq_model"
grep -q 'buf #(0.1) (QN, int_fwire_IQN)' "$seq_model" || fail "flop output delay not applied to $seq_model"

# chains from the netlist
if ! python3 scripts/scan_chains.py "$netlist" --models "$work"/cells/*.v models/*.v --out "$work/chains.txt" \
    >"$work/chains.log" 2>&1; then
  grep -v ' traced: ' "$work/chains.log"
  fail "chains not traced in $netlist"
fi

# build and shift
# The C++ is compiled at -O0, because the flat netlist turns into a few huge
# functions that keep the compiler busy for minutes at -Os. The shift then runs
# about twice as long, which costs far less.
timeout "$time_limit" verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --output-split 20000 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module scan_shift_tb -Mdir "$work/obj" -o scan_shift \
  tb/scan_shift_tb.sv models/*.v "$work"/cells/*.v "$netlist" >"$work/build.log" 2>&1
status=$?
if [ $status -eq 124 ]; then
  fail "build time-out after $time_limit s"
elif [ $status -ne 0 ] || [ ! -x "$work/obj/scan_shift" ]; then
  grep -E '%Error|error' "$work/build.log" | head -20
  fail "compile"
fi

timeout "$time_limit" "$work/obj/scan_shift" +chains="$work/chains.txt" >"$work/shift.log" 2>&1
status=$?
grep '^chain ' "$work/shift.log"
if [ $status -eq 124 ]; then
  fail "time-out after $time_limit s"
fi
passed=$(grep -c '^chain .*, pass$' "$work/shift.log")
if [ $status -ne 0 ] || [ "$passed" -ne 16 ] || ! grep -q '^SCAN_SHIFT PASS' "$work/shift.log"; then
  grep '^SCAN_SHIFT FAIL .' "$work/shift.log"
  fail "$passed of 16 chains shift correctly"
fi
echo "SCAN_SHIFT PASS"
