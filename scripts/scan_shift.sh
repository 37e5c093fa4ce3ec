#!/usr/bin/env bash
# Scan shift through every chain of a database or netlist, at gate level in Verilator
# Usage: scripts/scan_shift.sh DB.odb|NETLIST.v [OUT_DIR]
set -uo pipefail

input="${1:?usage: scripts/scan_shift.sh DB.odb|NETLIST.v [OUT_DIR]}"
out="${2:-build/scan}"
platform="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7"
mkdir -p "$out"
rm -f "$out/chains.txt" "$out/dardanelle_gbt.v" "$out/cells.v" "$out/shift.log"

fail() {
  echo "scan_shift: FAIL, $1"
  exit 1
}

[ -f "$input" ] || fail "no $input"

# chains and netlist
SCAN_INPUT="$input" SCAN_DIR="$out" openroad -threads 4 -exit -no_splash -no_init \
  scripts/scan_chains.tcl > "$out/trace.log" 2>&1
traced=$?
grep '^trace:' "$out/trace.log"
[ -s "$out/chains.txt" ] && [ -s "$out/dardanelle_gbt.v" ] || fail "the trace stopped; see $out/trace.log"

# Cell models from the slow corner's Liberty of each flavour. read_liberty leaves out
# the clock gate, whose model is in tests/scan.
liberty=()
for flavour in LVT RVT SLVT; do
  liberty+=("$platform"/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${flavour}_SS_nldm_2[0-9]*.lib.gz)
  liberty+=("$platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib")
done
commands=""
for file in "${liberty[@]}"; do
  [ -f "$file" ] || fail "no $file"
  commands+="read_liberty -ignore_miss_func $file; "
done
yosys -q -p "${commands}write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1 \
  || fail "yosys could not write the cell models; see $out/cells.log"

# The model is compiled without optimization: the run takes a tenth of a second, and
# optimizing the generated C++ would add a minute to the build.
verilator --binary --timing -j 4 --top-module scan_shift_tb -Mdir "$out/obj" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --timescale 1ns/1ps \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  "$out/dardanelle_gbt.v" "$out/cells.v" tests/scan/ICGx1_ASAP7_75t_R.sv \
  rtl/models/fakeregfile_128x64.sv rtl/models/fakeram7_256x256.sv tests/scan/scan_shift_tb.sv \
  > "$out/build.log" 2>&1 || fail "the simulation does not build; see $out/build.log"
timeout 600 "$out/obj/Vscan_shift_tb" +chains="$out/chains.txt" > "$out/shift.log" 2>&1
grep -E '^chain [0-9]+:' "$out/shift.log"

if [ $traced -ne 0 ] || ! grep -q '^SHIFT PASS' "$out/shift.log"; then
  echo "scan_shift: FAIL"
  exit 1
fi
echo "scan_shift: pass"
