#!/usr/bin/env bash
# Hand-off views of dardanelle_gbt and their own check, for scripts/views.mk:
#   scripts/views/run.sh views|handoff|check|check-bad
# The make variables arrive in the environment (VIEWS_*).
set -euo pipefail

action=$1
out=$VIEWS_OUT
work=$out/work
spef_dir=$out/spef
name=dardanelle_gbt
views_source="variant $VIEWS_VARIANT"
[ -n "$VIEWS_RELEASE" ] && views_source="release $VIEWS_RELEASE (variant $VIEWS_VARIANT)"
export VIEWS_WORK=$work VIEWS_LIBERTY=$work/liberty VIEWS_SPEF_DIR=$spef_dir VIEWS_SOURCE=$views_source

# committed to handoff/RELEASE, and the rest
small=("$name.lef" "${name}_func_SS.lib" "${name}_func_FF.lib" "${name}_shift_SS.lib" "${name}_shift_FF.lib"
       "${name}_func.sdc" "${name}_shift.sdc")
large=("$name.gds" "$name.v" "$name.pg.v" spef/SS.spef spef/TT.spef spef/FF.spef)

# Sessions run in the background, each on one thread, at most three at a time.
pids=()
labels=()
start() {
  local label=$1 log=$2
  shift 2
  "$@" > "$log" 2>&1 &
  pids+=($!)
  labels+=("$label:$log")
}
finish() {
  local failed=0 index
  for index in "${!pids[@]}"; do
    if ! wait "${pids[$index]}"; then
      echo "$action: ${labels[$index]%%:*} failed, see ${labels[$index]#*:}"
      tail -n 5 "${labels[$index]#*:}" | sed 's/^/  /'
      failed=1
    fi
  done
  pids=()
  labels=()
  return $failed
}
openroad_session() {
  openroad -no_splash -no_init -threads 1 -exit "$1"
}
need() {
  local file
  for file in "$@"; do
    if [ ! -f "$file" ]; then
      echo "$action: FAIL, missing $file"
      exit 1
    fi
  done
}

model() {
  env VIEWS_MODE=$1 VIEWS_CORNER=$2 VIEWS_SPEF=$spef_dir/$2.spef VIEWS_LIB=$out/${name}_$1_$2.lib \
    openroad -no_splash -no_init -threads 1 -exit scripts/views/timing_model.tcl
}

block_figures() {
  local inputs=$VIEWS_CHECK_INPUTS
  [ "$1" = shift ] && inputs="$inputs $VIEWS_CHECK_SHIFT_INPUTS"
  local outputs=$VIEWS_CHECK_OUTPUTS
  [ "$1" = shift ] && outputs="$outputs $VIEWS_CHECK_SHIFT_OUTPUTS"
  env VIEWS_MODE=$1 VIEWS_CORNER=$2 VIEWS_SPEF=$spef_dir/$2.spef VIEWS_CHECK_INPUTS="$inputs" \
    VIEWS_CHECK_OUTPUTS="$outputs" VIEWS_CHECK_FIGURES=$work/check/$1_$2.figures \
    openroad -no_splash -no_init -threads 1 -exit scripts/views/check_block.tcl
}

# model_check MODE CORNER LIBRARY LABEL: prints the arcs; fails without its last line
model_check() {
  local log=$work/check/$4.log status=0
  env VIEWS_CORNER=$2 VIEWS_CHECK_LIB=$3 VIEWS_CHECK_LABEL=$4 VIEWS_CHECK_WORK=$work/check \
    VIEWS_CHECK_FIGURES=$work/check/$1_$2.figures VIEWS_CHECK_SDC=$out/${name}_$1.sdc \
    sta -no_splash -exit scripts/views/check_model.tcl > "$log" 2>&1 || status=$?
  grep '^views-check:' "$log" || true
  if ! grep -q "^views-check: $4 done" "$log"; then
    echo "views-check: $4 did not run to its end, see $log"
    return 2
  fi
  return $status
}

case $action in
views)
  need "$VIEWS_DB" "$VIEWS_GDS"
  began=$(date +%s)

  # An earlier build's views go first, so that a failed step leaves none of them to be
  # compared with the committed ones.
  for view in "${small[@]}" "${large[@]}" SHA256SUMS; do
    rm -f "$out/$view"
  done
  rm -rf "$work"
  mkdir -p "$work/liberty" "$spef_dir"

  # The clock gates' SE 'when' stops OpenSTA's clock in shift mode (scripts/views/block.tcl).
  platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
  for library in "$platform"/lib/NLDM/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_{SS,TT,FF}_nldm_220123.lib; do
    sed '/when : "(ENA) + (!ENA \* SE)";/d' "$library" > "$work/liberty/$(basename "$library")"
  done

  # parasitics, abstract and netlists
  export VIEWS_LEF=$out/$name.lef VIEWS_NETLIST=$out/$name.v VIEWS_PG_NETLIST=$out/$name.pg.v
  start extraction "$work/extract.log" openroad_session scripts/views/extract.tcl
  start abstract "$work/abstract.log" openroad_session scripts/views/abstract.tcl
  start netlist "$work/netlist.log" openroad_session scripts/views/netlist.tcl
  finish
  grep -h '^extract:\|^abstract:\|^netlist:' "$work/extract.log" "$work/abstract.log" "$work/netlist.log"
  cp "$VIEWS_GDS" "$out/$name.gds"

  # timing, one corner a session
  for mode in func shift; do
    start "$mode SS" "$work/${mode}_SS.log" model "$mode" SS
    start "$mode FF" "$work/${mode}_FF.log" model "$mode" FF
    finish
    grep -h '^views:' "$work/${mode}_SS.log" "$work/${mode}_FF.log"
    tclsh scripts/views/top_sdc.tcl "$mode" "$work/${name}_${mode}_SS.notes" "$work/${name}_${mode}_FF.notes" \
      "$out/${name}_$mode.sdc" "$views_source"
  done

  (cd "$out" && sha256sum "${small[@]}" "${large[@]}" > SHA256SUMS)
  echo "views: GDS $(grep " $name.gds\$" "$out/SHA256SUMS" | cut -c1-64) from $VIEWS_GDS"
  echo "views: $(( ${#small[@]} + ${#large[@]} )) views of $views_source in $out, sums in $out/SHA256SUMS ($(( $(date +%s) - began )) s)"
  ;;

handoff)
  if [ -z "$VIEWS_RELEASE" ]; then
    echo "$action: FAIL, variant $VIEWS_VARIANT belongs to no release"
    exit 1
  fi
  need "${small[@]/#/$out/}"
  mkdir -p "$VIEWS_HANDOFF"
  for view in "${small[@]}"; do
    cp "$out/$view" "$VIEWS_HANDOFF/$view"
  done
  echo "handoff: ${#small[@]} views of $views_source copied from $out to $VIEWS_HANDOFF/"
  ;;

check)
  need "$out/${name}_func_SS.lib" "$out/${name}_func_FF.lib" "$out/${name}_shift_SS.lib" "$out/${name}_shift_FF.lib" \
    "$out/${name}_func.sdc" "$out/${name}_shift.sdc" "$out/$name.v" "$VIEWS_DB" "$spef_dir/SS.spef" "$spef_dir/FF.spef"
  began=$(date +%s)
  mkdir -p "$work/check"
  start "block func SS" "$work/check/block_func_SS.log" block_figures func SS
  start "netlist with SPEF" "$work/check/netlist.log" env VIEWS_CHECK_NETLIST="$out/$name.v" \
    VIEWS_CHECK_SPEF="$spef_dir/SS.spef" VIEWS_CHECK_UNANNOTATED="$work/check/netlist.unannotated" \
    sta -no_splash -exit scripts/views/check_netlist.tcl
  finish
  start "block func FF" "$work/check/block_func_FF.log" block_figures func FF
  start "block shift SS" "$work/check/block_shift_SS.log" block_figures shift SS
  finish
  start "block shift FF" "$work/check/block_shift_FF.log" block_figures shift FF
  finish

  failed=0
  for mode in func shift; do
    for corner in SS FF; do
      model_check $mode $corner "$out/${name}_${mode}_$corner.lib" "${mode}_$corner" || failed=1
    done
  done

  # The netlist and SPEF views must leave exactly the database's drivers unannotated.
  database=$work/check/func_SS.figures.unannotated
  view=$work/check/netlist.unannotated
  if grep -q '^Found [0-9]* unannotated' "$view" && diff -q <(sort "$database") <(sort "$view") > /dev/null; then
    echo "views-check: netlist and SPEF views leave the database's $(sed -n 's/^Found \([0-9]*\) unannotated.*/\1/p' "$view") drivers unannotated, pass"
  else
    echo "views-check: netlist and SPEF views leave other drivers unannotated than the database, FAIL"
    failed=1
  fi

  echo "views-check: $(( $(date +%s) - began )) s"
  if [ $failed -ne 0 ]; then
    echo "views-check: FAIL"
    exit 1
  fi
  echo "views-check: pass"
  ;;

check-bad)
  need "$out/${name}_func_SS.lib" "$out/${name}_func.sdc" "$VIEWS_DB" "$spef_dir/SS.spef"
  mkdir -p "$work/check"
  start "block func SS" "$work/check/block_func_SS.log" block_figures func SS
  finish
  bad=$work/check/${name}_func_SS.bad.lib
  tclsh scripts/views/shift_arc.tcl "$out/${name}_func_SS.lib" "$bad" "$VIEWS_BAD_PIN" cell_rise 50
  echo "views-check-bad: $VIEWS_BAD_PIN late clock-to-output (cell_rise) moved by 50 ps in $bad"
  status=0
  model_check func SS "$bad" bad_func_SS || status=$?
  if [ $status -eq 1 ] && grep -q "^views-check: bad_func_SS *$VIEWS_BAD_PIN late rise .*FAIL\$" "$work/check/bad_func_SS.log"; then
    echo "views-check-bad: pass, the check failed on the wrong model"
  else
    echo "views-check-bad: FAIL, the check did not fail on the moved arc (status $status)"
    exit 1
  fi
  ;;

*)
  echo "run.sh: unknown action $action"
  exit 2
  ;;
esac
