#!/usr/bin/env bash
# Each of the project's own checks on a bad input from tests/cases, which it must fail
#
# Usage: tests/own_checks_fail.sh ODB HANDOFF_DIR FLOORPLAN_DIR WORK [SPEF]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases
[ $# -ge 4 ] || { echo "usage: $0 ODB HANDOFF_DIR FLOORPLAN_DIR WORK [SPEF]"; exit 2; }
odb=$(realpath "$1")
handoff=$(realpath "$2")
netlist=$handoff/batara_lct.v
floorplan=$(realpath "$3")
work=$(realpath -m "$4")
spef=${5:+$(realpath "$5")}
limit=${CASE_TIMEOUT:-3600}

[ -n "${RULES_LIBS:-}" ] || { echo "FAIL checks-fail: RULES_LIBS names no Liberty files"; exit 1; }
[ -n "${CELL_LEFS:-}" ] || { echo "FAIL checks-fail: CELL_LEFS names no LEF files"; exit 1; }
for input in "$odb" "$netlist" "$handoff/batara_lct.lef" "$handoff"/batara_lct_{slow,fast,typ}{.lib,_early.lib,.spef} "$handoff/batara_lct.spef" \
    "$handoff/batara_lct.func.sdc" "$floorplan/floorplan.json" "$floorplan/pin_order.csv" ${spef:+"$spef"}; do
  [ -f "$input" ] || { echo "FAIL checks-fail: no $input"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work"
cd "$root"

expected=()
missed=()

# A case passes when its check exits non-zero and prints the expected reason
run_case() {
  local name=$1 reason=$2
  shift 2
  local log=$work/$name.log
  timeout "$limit" "$@" >"$log" 2>&1
  local status=$?
  if [ $status -eq 0 ]; then
    missed+=("$name: the check passed")
  elif [ $status -eq 124 ]; then
    missed+=("$name: timed out after $limit s")
  elif ! grep -Eq -- "$reason" "$log"; then
    missed+=("$name: failed without /$reason/, see $log")
  else
    expected+=("$name: $(grep -Em1 -- "$reason" "$log" | sed 's/^ *//')")
  fi
}

# A bad input made from a good one must differ from it
derived() {
  local name=$1 good=$2 bad=$3
  if cmp -s "$good" "$bad"; then
    missed+=("$name: the case changed nothing in $(basename "$good")")
    return 1
  fi
}

targets="python3 scripts/targets.py"
spef_option=${spef:+--spef ${spef%.spef}_%s.spef}

# Utilization
run_case utilization_low "starting utilization 0\.4700" \
  $targets utilization --odb "$odb" --floorplan "$cases/targets_utilization_low.json"

# Clock trees
run_case clocks_axi_late "mean s_axi_aclk arrival \+0\.[0-9]+ ns from the mean clk arrival" \
  $targets clocks --odb "$odb" --sdc "$cases/clocks_axi_late.sdc" $spef_option
run_case clocks_missing "no register is clocked by clk" \
  $targets clocks --odb "$odb" --sdc "$cases/clocks_missing.sdc" $spef_option
run_case clocks_no_table "Clock trees section of .* holds 0 tables" \
  $targets clocks --odb "$odb" --doc "$cases/clocks_no_table.rst" $spef_option

# Workload figures
run_case bench_slow "bench_tx_words_per_cycle is 1\.800" \
  $targets bench --report "$cases/targets_bench_slow.json"
run_case bench_no_figures "no figure bench_rx_words_per_cycle" \
  $targets bench --report "$cases/targets_bench_no_figures.json"
run_case bench_stale "run on another version of design\.json" \
  $targets bench --report "$cases/targets_bench_stale.json"

# Pin order
run_case pins_swapped "south edge out of order" \
  $targets pins --odb "$odb" --floorplan "$cases/targets_pins_swapped.json"
sed -f "$cases/targets_pin_order_swapped.sed" "$floorplan/pin_order.csv" >"$work/pin_order.csv"
derived pin_order_swapped "$floorplan/pin_order.csv" "$work/pin_order.csv" &&
  run_case pin_order_swapped "pin_order\.csv differs from the floorplan" \
    $targets pins --odb "$odb" --floorplan "$floorplan/floorplan.json" --pin-order "$work/pin_order.csv"

# Hand-off pin order
if $targets pin-order --odb "$odb" --floorplan "$floorplan/floorplan.json" --write "$work/pins.csv" >"$work/pins.log" 2>&1; then
  sed -f "$cases/targets_handoff_pins_swapped.sed" "$work/pins.csv" >"$work/handoff_pins_swapped.csv"
  derived handoff_pins_swapped "$work/pins.csv" "$work/handoff_pins_swapped.csv" &&
    run_case handoff_pins_swapped "handoff_pins_swapped\.csv differs from the database at 'south,1,tx_ready" \
      $targets pin-order --odb "$odb" --floorplan "$floorplan/floorplan.json" --pin-order "$work/handoff_pins_swapped.csv"
else
  missed+=("handoff_pins: the pin order of the database did not pass, see $work/pins.log")
fi
for name in reversed no_layout; do
  sed -f "$cases/targets_pin_order_doc_$name.sed" doc/interface.rst >"$work/interface_$name.rst"
  derived pin_order_doc_$name doc/interface.rst "$work/interface_$name.rst" || continue
  reason="south edge out of the lane block's order at index 2: tx_data\[0\], .* expects tx_data\[36\]"
  [ $name = no_layout ] && reason="does not give the word, beat and byte layout"
  run_case pin_order_doc_$name "$reason" \
    $targets pin-order --odb "$odb" --floorplan "$floorplan/floorplan.json" --doc "$work/interface_$name.rst"
done

# Abstract
run_case abstract_closed "Metal5 shapes close a reserved track: .* lies within .* of the reserved track" \
  $targets abstract --lef "$cases/targets_abstract_closed.lef" --odb "$odb" --cell-lefs $CELL_LEFS
run_case abstract_open "Metal5 openings are not reserved tracks, .* which is not reserved" \
  $targets abstract --lef "$cases/targets_abstract_open.lef" --odb "$odb" --cell-lefs $CELL_LEFS
while read -r name reason; do
  sed -f "$cases/targets_abstract_$name.sed" "$handoff/batara_lct.lef" >"$work/abstract_$name.lef"
  derived abstract_$name "$handoff/batara_lct.lef" "$work/abstract_$name.lef" &&
    run_case abstract_$name "$reason" $targets abstract --lef "$work/abstract_$name.lef" --odb "$odb" --cell-lefs $CELL_LEFS
done <<'END'
pin_layer signal pins are not on their own layer and place, such as clk on Metal3
supply_layer VDD has shapes on Metal5, not on TopMetal1 alone
topmetal2 shapes on TopMetal2, which belongs to the chip
metal2_gap Metal2: 1 openings away from every pin
pins_covered Metal4: 263 pins lie under an obstruction
supply_covered TopMetal1: 61 supply pin shapes lie under an obstruction
track_covered 1 Metal5 shapes close a reserved track: 1000\.000 600\.000
metal5_gap Metal5 openings are not reserved tracks, the first 1000\.000 .* which is not reserved
antenna_gate antenna areas of signal pins disagree with the cells on their nets, such as clk ANTENNAGATEAREA 0\.0000
antenna_layer antenna areas of signal pins disagree with the cells on their nets, such as mismatch_trig ANTENNADIFFAREA .* on Metal3
END

# Hand-off views
mkdir -p "$work/views"
cp "$handoff"/batara_lct.{lef,v,func.sdc,shift.sdc} "$handoff"/batara_lct_{slow,fast,typ}{,_early}.lib "$work/views/"
sed -f "$cases/targets_views_pin_renamed.sed" "$handoff/batara_lct_slow.lib" >"$work/views/batara_lct_slow.lib"
derived views_pin_renamed "$handoff/batara_lct_slow.lib" "$work/views/batara_lct_slow.lib" &&
  run_case views_pin_renamed "batara_lct_slow\.lib lacks 1 ports, such as tx_valid" \
    $targets views --dir "$work/views" --floorplan "$floorplan/floorplan.json"
cp "$handoff/batara_lct_slow.lib" "$work/views/batara_lct_slow.lib"
sed -f "$cases/targets_views_pin_renamed.sed" "$handoff/batara_lct_fast_early.lib" >"$work/views/batara_lct_fast_early.lib"
derived views_early_pin_renamed "$handoff/batara_lct_fast_early.lib" "$work/views/batara_lct_fast_early.lib" &&
  run_case views_early_pin_renamed "batara_lct_fast_early\.lib lacks 1 ports, such as tx_valid" \
    $targets views --dir "$work/views" --floorplan "$floorplan/floorplan.json"

# Timing models
# Each case replaces one model in a copy of the good ones.
mkdir -p "$work/models_spef"
models_case() {
  local name=$1 from=$2 to=$3
  rm -rf "$work/models_$name"
  mkdir -p "$work/models_$name"
  cp "$handoff"/batara_lct_{slow,fast,typ}{,_early}.lib "$work/models_$name/"
  sed -f "$cases/targets_models_$name.sed" "$handoff/$from" >"$work/models_$name/$to"
  derived models_$name "$handoff/$from" "$work/models_$name/$to"
}
models_case fast_from_slow batara_lct_slow.lib batara_lct_fast.lib &&
  run_case models_fast_from_slow "^  fast: .* ns in the model, .* ns in the block$" \
    $targets models --odb "$odb" --dir "$handoff" --models "$work/models_fast_from_slow" --corners fast
models_case cut_short batara_lct_slow.lib batara_lct_slow.lib &&
  run_case models_cut_short "batara_lct_slow\.lib is cut short" \
    $targets models --odb "$odb" --dir "$handoff" --models "$work/models_cut_short" --corners slow
models_case early_from_late batara_lct_slow.lib batara_lct_slow_early.lib &&
  run_case models_early_from_late "^  slow early: clk to tx_data\[[0-9]+\] \((rise|fall)\) is .* ns in the model, .* ns in the block$" \
    $targets models --odb "$odb" --dir "$handoff" --models "$work/models_early_from_late" --corners slow
ln -s "$handoff/batara_lct.spef" "$handoff/batara_lct.func.sdc" "$work/models_spef/"
ln -s "$handoff/batara_lct_typ.spef" "$work/models_spef/batara_lct_slow.spef"
run_case models_spef_unscaled "batara_lct_slow\.spef has '\*C_UNIT 1 PF', sign-off's slow corner reads '\*C_UNIT 1\.12 PF'" \
  $targets models --odb "$odb" --dir "$work/models_spef" --models "$handoff" --corners slow

# Rules report
if CASE_ODB=$odb CASE_OUT=$work/rules_track_open.odb timeout "$limit" \
    openroad -no_init -no_splash -threads 3 -exit "$cases/rules_track_open.tcl" >"$work/rules_track_open.make.log" 2>&1 &&
    grep -q "removing the reserved-track obstruction" "$work/rules_track_open.make.log"; then
  run_case rules_track_open "reserved tracks without an obstruction: 1$" \
    env RULES_ODB="$work/rules_track_open.odb" RULES_LIBS="$RULES_LIBS" RULES_SDC=flow/constraints/func.sdc \
    RULES_REPORT="$work/rules_track_open.rpt" openroad -no_init -no_splash -threads 3 -exit flow/scripts/rules_check.tcl
else
  missed+=("rules_track_open: the bad database was not written, see $work/rules_track_open.make.log")
fi

# Scan shift
sed -f "$cases/scan_chain_broken.sed" "$netlist" >"$work/scan_chain_broken.v"
derived scan_chain_broken "$netlist" "$work/scan_chain_broken.v" &&
  run_case scan_chain_broken "^FAIL chain [0-9]+: after [0-9]+ flip-flops" \
    python3 scripts/scan_shift_sim.py --netlist "$work/scan_chain_broken.v" --work "$work/scan_chain_broken"

# SRAM net detours on a database without routes
run_case sram_nets_unrouted "has no routes" \
  env ODB="$floorplan/../2_floorplan.odb" LIMIT=1.5 openroad -no_init -no_splash -threads 1 -exit scripts/sram_nets.tcl

# Four-state simulation of the netlist and of the RTL
sed -f "$cases/xprop_tx_valid_open.sed" "$netlist" >"$work/xprop_tx_valid_open.v"
derived xprop_tx_valid_open "$netlist" "$work/xprop_tx_valid_open.v" &&
  run_case xprop_tx_valid_open "unknown tx_valid" \
    scripts/xprop_sim.sh --netlist "$work/xprop_tx_valid_open.v"
mkdir -p "$work/xprop_rtl"
cp -r design.json rtl "$work/xprop_rtl/"
sed -f "$cases/xprop_rtl_valid_reset.sed" rtl/error_injector.sv >"$work/xprop_rtl/rtl/error_injector.sv"
derived xprop_rtl_valid_reset rtl/error_injector.sv "$work/xprop_rtl/rtl/error_injector.sv" &&
  run_case xprop_rtl_valid_reset "unknown tx_valid" \
    scripts/xprop_sim.sh "$work/xprop_rtl"

# Summary
for line in "${expected[@]}"; do
  echo "failed as expected  $line"
done
for line in "${missed[@]}"; do
  echo "MISSED              $line"
done
total=$((${#expected[@]} + ${#missed[@]}))
if [ ${#missed[@]} -gt 0 ]; then
  echo "FAIL checks-fail: ${#missed[@]} of $total cases not failed as expected"
  exit 1
fi
echo "PASS checks-fail: $total of $total cases failed as expected"
