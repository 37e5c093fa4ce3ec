#!/usr/bin/env bash
# Four-state simulation in Icarus: no control output unknown after reset.
# Usage: scripts/xcheck.sh rtl|NETLIST.v [OUT_DIR]
set -euo pipefail

source_kind="$1"
out="${2:-build/xcheck}"
mkdir -p "$out"

platform="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7"
models=(rtl/models/fakeregfile_128x64.sv rtl/models/fakeram7_256x256.sv)

# The kit's cell models carry RVT names only, so each flavour gets a renamed copy.
cells=()
for flavour in L SL; do
  for model in "$platform"/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v; do
    copy="$out/$(basename "$model" .v)_$flavour.v"
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$model" > "$copy"
    cells+=("$copy")
  done
done
cells+=("$platform"/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)

if [ "$source_kind" = rtl ]; then
  design=(rtl/*.sv)
else
  design=("$source_kind" tests/xcheck/physical_cells.v)
fi

iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb \
  "${design[@]}" "${models[@]}" "${cells[@]}" tests/xcheck/xcheck_tb.sv 2> "$out/compile.log" || {
  echo "xcheck: FAIL, the simulation does not build; see $out/compile.log"
  tail -5 "$out/compile.log"
  exit 1
}
vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1 || true
cat "$out/run.log" | grep -E "^XCHECK" | head -20
if grep -q "^XCHECK PASS" "$out/run.log" && ! grep -q "^XCHECK FAIL" "$out/run.log"; then
  echo "xcheck: pass"
else
  echo "xcheck: FAIL; see $out/run.log"
  exit 1
fi
