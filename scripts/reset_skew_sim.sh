#!/usr/bin/env bash
# Register port reset with the two synchronizers of s_axi_aresetn cleared
# 2.5 ns apart, in both orders, across a memory and a register write in the
# core (bench test port_reset_exec, built with RESET_SKEW)
#
# Usage: scripts/reset_skew_sim.sh [ROOT]   (ROOT holds design.json, default: this checkout)
set -euo pipefail

root=$(cd "${1:-$(dirname "$0")/..}" && pwd)
work=$(mktemp -d /tmp/reset_skew.XXXXXX)
trap 'rm -rf "$work"' EXIT

fail() {
  echo "FAIL reset_skew: $*"
  exit 1
}

for tool in verilator make python3 prlimit; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
[ -f "$root/design.json" ] || fail "no design.json in $root"

# Sources: the kit's SRAM models, the clock gate model, the RTL and the bench
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=()
for macro in $(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' "$root/design.json"); do
  models+=("$srams/$macro.v")
done
models+=("$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
models+=("$root/tests/cases/clock_gate_model.sv")
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "missing model $model"
done
mapfile -t rtl < <(python3 -c 'import json, sys; [print(sys.argv[2] + "/" + f) for f in json.load(open(sys.argv[1]))["files"]]' "$root/design.json" "$root")
mapfile -t bench < <(python3 -c 'import json, sys; [print(sys.argv[2] + "/" + f) for f in json.load(open(sys.argv[1]))["bench"]["files"]]' "$root/design.json" "$root")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$root/design.json")

# Build
if ! timeout 1800 verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DRESET_SKEW --Mdir "$work/obj" --cc --main --exe --prefix Vbench \
    --top-module batara_lct_tb -o bench --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
    -I"$root/tb" -I"$root/rtl" \
    "${models[@]}" "${rtl[@]}" "${bench[@]}" >"$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  fail "verilator could not build the bench"
fi
if ! timeout 1800 make -s -C "$work/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >"$work/compile.log" 2>&1; then
  tail -20 "$work/compile.log"
  fail "the bench did not compile"
fi

# Run
cd "$root"
status=0
timeout 600 prlimit --fsize=50000000 --core=0 "$work/obj/bench" +verilator+seed+1 +test=port_reset_exec \
  +period_ns="$period" >"$work/run.log" 2>&1 || status=$?
grep -E "BENCH|port_reset_exec" "$work/run.log" | head -40
[ "$status" -eq 0 ] || fail "the run ended with status $status"
grep -q "BENCH FAIL" "$work/run.log" && fail "the bench reported failures"
[ "$(grep -c "BENCH PASS" "$work/run.log")" -eq 1 ] || fail "no BENCH PASS line"
[ "$(tail -n 20 "$work/run.log" | grep -c "BENCH PASS")" -eq 1 ] || fail "BENCH PASS is not at the end of the run"
echo "PASS reset_skew: port_reset_exec passed"
