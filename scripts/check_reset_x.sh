#!/bin/sh
# RTL_DIR selects another copy of the RTL.
set -u
cd "$(dirname "$0")/.."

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
