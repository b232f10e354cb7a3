#!/bin/bash
# Four-state reset check of brc_top in Icarus: exit 1 unless the bench prints XCHECK PASS.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/xcheck}
mkdir -p "$out"

# Cell models
# The kit ships regular-threshold models only; the low-threshold cells behave alike.
kit=$FLOW_HOME/platforms/asap7/verilog
sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' -e '/^ *specify/,/^ *endspecify/d' "$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$out/cells_lvt.v"
# Writes replace the word, as in sign-off, and the timing placeholders go, since Icarus can't parse them.
sed -E -e 's/(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;/\1;/' -e '/^ *specify/,/^ *endspecify/d' \
    "$kit/fakeram7_256x32.v" > "$out/fakeram7_256x32.v"

cd "$root"
files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/brc_top.json"))["files"]))')
iverilog -g2012 -o "$out/xcheck.vvp" -s brc_xcheck_tb "$out/cells_lvt.v" "$out/fakeram7_256x32.v" $files tests/xcheck/brc_xcheck_tb.sv \
    > "$out/build.log" 2>&1 || { cat "$out/build.log"; echo "XCHECK FAIL: build"; exit 1; }
vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1 || true
cat "$out/run.log"
grep -qx "XCHECK PASS" "$out/run.log"
