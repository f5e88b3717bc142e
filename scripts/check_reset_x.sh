#!/bin/sh
# RTL_DIR selects another copy of the RTL. A netlist given as the argument is
# checked in its place, in the work folder RESET_WORK, with RESET_TIME_LIMIT
# seconds for each step.
set -u
cd "$(dirname "$0")/.."

if [ $# -eq 0 ]; then
  rtl_dir=${RTL_DIR:-rtl}
  out=build/reset_x
  mkdir -p "$out"

  if ! iverilog -g2012 -s reset_x_tb -o "$out/reset_x.vvp" tb/reset_x_tb.v models/*.v "$rtl_dir"/*.v; then
    echo "RESET_X FAIL compile"
    exit 1
  fi

  vvp -n "$out/reset_x.vvp" > "$out/reset_x.log" 2>&1
  status=$?
  cat "$out/reset_x.log"
  if [ $status -ne 0 ] || ! grep -q '^RESET_X PASS' "$out/reset_x.log" || grep -q 'RESET_X FAIL' "$out/reset_x.log"; then
    exit 1
  fi
  exit 0
fi

netlist=$1
work=${RESET_WORK:-build/reset_x_netlist}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
time_limit=${RESET_TIME_LIMIT:-600}

fail() {
  echo "RESET_X FAIL $*"
  exit 1
}

for tool in iverilog vvp timeout; do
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
# value that its neighbour has just launched.
for flavour in R L SL; do
  for source in "$kit"/asap7sc7p5t_*.v "$kit/empty.v"; do
    target=$work/cells/$(basename "$source" .v)_$flavour.v
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
        -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #(0.1) (\2, \3);/' \
        "$source" >"$target" || fail "cannot copy $source"
  done
done

# The kit's ICGx1 (RVT) is dropped because models/ already holds that cell for
# the RTL's clock-gate wrapper. Both models pass an unknown enable on to the
# gated clock.
seq_model=$(ls "$work"/cells/asap7sc7p5t_SEQ_*_R.v)
awk '/^module ICGx1_ASAP7_75t_R /{skip = 1} !skip {print} skip && /^endmodule/ {skip = 0}' \
  "$seq_model" >"$seq_model.tmp" && mv "$seq_model.tmp" "$seq_model"
grep -q 'buf #(0.1) (QN, int_fwire_IQN)' "$seq_model" || fail "flop output delay not applied to $seq_model"

# flops must start unknown
# Two-state cell models would let the bench pass without ever testing the
# reset, so some control output has to be unknown before the first clock edge.
cat >"$work/reset_x_start.v" <<'EOF'
`timescale 1ns/1ps

module reset_x_start;

  initial begin
    #0.25;
    if (^{reset_x_tb.in_ready, reset_x_tb.out_valid, reset_x_tb.out_sof, reset_x_tb.hreadyout, reset_x_tb.hresp} !== 1'bx) begin
      $display("RESET_X FAIL every control output is known before the first clock edge");
    end
  end

endmodule
EOF

# build
timeout "$time_limit" iverilog -g2012 -s reset_x_tb -s reset_x_start -o "$work/reset_x.vvp" \
  tb/reset_x_tb.v "$work/reset_x_start.v" models/*.v "$work"/cells/*.v "$netlist" >"$work/compile.log" 2>&1
status=$?

# Icarus declines three timing paths of the kit's DFFASRHQNx1, which it would
# not simulate anyway. Every other message fails the check.
messages=$(grep -v 'sorry: ifnone with an edge-sensitive path is not supported' "$work/compile.log")
if [ $status -eq 124 ]; then
  fail "compile time-out after $time_limit s"
elif [ $status -ne 0 ] || [ -n "$messages" ] || [ ! -f "$work/reset_x.vvp" ]; then
  echo "$messages" | head -20
  fail "compile"
fi

# simulate
timeout "$time_limit" vvp -n "$work/reset_x.vvp" >"$work/reset_x.log" 2>&1
status=$?
cat "$work/reset_x.log"
if [ $status -eq 124 ]; then
  fail "time-out after $time_limit s"
fi
if [ $status -ne 0 ] || ! grep -q '^RESET_X PASS' "$work/reset_x.log" || grep -q 'RESET_X FAIL' "$work/reset_x.log"; then
  exit 1
fi
