#!/usr/bin/env bash
# Unbounded proofs that the surviving mutants of the sign-off draws change no output
#
# Usage: scripts/mutant_proofs.sh [--bad] [WORK]   (WORK default build/mutant_proofs)
# With --bad, each proof runs on its non-equivalent change from tests/cases and must fail.
set -euo pipefail

bad=0
if [ "${1:-}" = "--bad" ]; then
  bad=1
  shift
fi
root=$(cd "$(dirname "$0")/.." && pwd)
work=$(realpath -m "${1:-$root/build/mutant_proofs}")
limit=${PROOF_TIMEOUT:-1800}
rtl=$root/rtl
harness=$root/tests/proofs
cases=$root/tests/cases

fail() {
  echo "FAIL mutant-proofs: $*"
  exit 1
}

for tool in yosys sby yosys-smtbmc yosys-abc yices-smt2 python3; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
rm -rf "$work"
mkdir -p "$work"

# Yosys lines that load one side of a pair. Unnamed nets are renamed per
# side and nets of procedural temporaries hidden, so that equiv_make pairs
# only nets that the source names.
load_side() {
  local side=$1 top=$2 options=$3
  shift 3
  cat <<EOF
read_slang --top $top $options $*
hierarchy -top $top
proc
flatten
opt_clean
setundef -undriven -zero
rename -enumerate -pattern ${side}_auto_% w:\\\$*
rename -hide w:*\\\$*
rename $top $side
design -stash $side
EOF
}

# Reset state as the initial state, by simulating with the reset held
reset_init() {
  echo "chformal -lower"
  echo "sim -clock clk -resetn rst_n -rstlen 3 -n 2 -w $1"
}

# One sby run. Every input file is copied into the run folder.
results=()
run_sby() {
  local name=$1 depth=$2 engine=$3 script=$4
  shift 4
  local folder=$work/$name
  mkdir -p "$folder"
  {
    printf '[options]\nmode prove\ndepth %s\n\n[engines]\n%s\n\n[script]\n%s\n\n[files]\n' "$depth" "$engine" "$script"
    printf '%s\n' "$@"
  } >"$folder/proof.sby"
  local status=0
  (cd "$folder" && timeout "$limit" sby -f -d run proof.sby >sby.log 2>&1) || status=$?
  local verdict
  verdict=$(grep -o 'DONE ([A-Z]*' "$folder/sby.log" | tail -1 | sed 's/DONE (//')
  [ $status -eq 124 ] && verdict=TIMEOUT
  [ -n "$verdict" ] || verdict=ERROR
  results+=("$name $verdict")
  echo "$name: $verdict ($(grep -o 'Elapsed clock time.*' "$folder/sby.log" | tail -1))"
}

# A copy of a source, changed by a sed script from tests/cases when one is given
variant() {
  local source=$1 output=$2 script=${3:-}
  if [ -n "$script" ]; then
    sed -f "$script" "$source" >"$output"
    ! cmp -s "$source" "$output" || fail "$(basename "$script") changed nothing in $(basename "$source")"
  else
    cp "$source" "$output"
  fi
}

# Sources as proven, or the non-equivalent changes
stats_case=$cases/proof_stats_position9.sed
checker_case=
parser_case=
scheduler_case=
accept_case=$cases/proof_accept_noreset.sed
sequence_case=$cases/proof_checker_next_start.sed
if [ $bad = 1 ]; then
  accept_case=$cases/proof_accept_noreset_bad.sed
  stats_case=$cases/proof_stats_position_bad.sed
  checker_case=$cases/proof_checker_enable_bad.sed
  parser_case=$cases/proof_parser_close_bad.sed
  scheduler_case=$cases/proof_scheduler_ack_bad.sed
  sequence_case=$cases/proof_checker_next_start_bad.sed
fi

inputs=$work/inputs
mkdir -p "$inputs"
cp "$rtl/batara_pkg.sv" "$inputs/"

# Mutant 0: u_rx_stats position select
# The global counters sit in group VC_COUNT, which has only positions 0 and
# 1, so the extra position 9 selects an accumulator only in the VC groups.
# Nets that follow position1 in the cycle after a global address may differ,
# and every other named net of the module must stay equal.
variant "$rtl/stats_counter.sv" "$inputs/stats_counter_gold.sv"
variant "$rtl/stats_counter.sv" "$inputs/stats_counter_gate.sv" "$stats_case"
printf '%s\n' position1 position_value group_value >"$inputs/stats_unmatched.txt"
run_sby stats_position 4 "smtbmc yices" "$(
  load_side gold stats_counter "-G USED_PER_VC=12" batara_pkg.sv stats_counter_gold.sv
  load_side gate stats_counter "-G USED_PER_VC=12" batara_pkg.sv stats_counter_gate.sv
  echo "design -copy-from gold -as gold gold"
  echo "design -copy-from gate -as gate gate"
  echo "equiv_make -make_assert -blacklist stats_unmatched.txt gold gate equiv"
  echo "hierarchy -top equiv"
  reset_init equiv
)" "$inputs/batara_pkg.sv" "$inputs/stats_counter_gold.sv" "$inputs/stats_counter_gate.sv" "$inputs/stats_unmatched.txt"

# Mutant 16: clock gate of the VC 2 checker always open
# The gold checker gets a clock enable in every always_ff block, placed
# right after its reset branch. The enable must match rx_path's gate.
grep -Fq "assign checker_enable[v] = busy[v] || vc_next_start[v] || vc_next_close[v] || vc_close[v] || record_load[v]" "$rtl/rx_path.sv" \
  && grep -Fq "|| vc_start[v] || vc_payload[2*v +: 2] != 2'b00;" "$rtl/rx_path.sv" \
  || fail "the checker enable in rtl/rx_path.sv is not the one in tests/proofs/checker_gate.sv"
grep -Fq ".GATE(enable)" "$rtl/clock_gate.sv" && grep -Fq ".SCE(scan_en)" "$rtl/clock_gate.sv" \
  || fail "rtl/clock_gate.sv no longer drives GATE and SCE as the proof models them"
gate_checker() {
  python3 - "$1" "$2" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
lines = text.split("\n")
out = []
armed = False
blocks = 0
for line in lines:
    if re.match(r"^\s*if \(!rst_n\) begin\s*$", line):
        armed = True
    match = re.match(r"^(\s*)end else (.*)$", line)
    if armed and match:
        out.append(f"{match.group(1)}end else if (!gate_open) begin")
        out.append(f"{match.group(1)}end else {match.group(2)}")
        armed = False
        blocks += 1
        continue
    out.append(line)
flops = len(re.findall(r"always_ff @\(posedge clk or negedge rst_n\)", text))
if blocks != flops or text.count("always_ff") != flops:
    sys.exit(f"FAIL mutant-proofs: clock enable put into {blocks} of {text.count('always_ff')} always_ff blocks of vc_checker")
gated = "\n".join(out)
gated = gated.replace("module vc_checker\n", "module vc_checker_gated\n", 1)
gated = gated.replace("  input  logic        clk,\n", "  input  logic        clk,\n  input  logic        gate_open,\n", 1)
open(sys.argv[2], "w").write(gated)
EOF
}
gate_checker "$rtl/vc_checker.sv" "$inputs/vc_checker_gated.sv"
cp "$rtl/vc_checker.sv" "$inputs/"
variant "$harness/checker_gate.sv" "$inputs/checker_gate.sv" "$checker_case"
printf 'u_checker.%s\n' quiet_q left_q moved_q shift_q shifted in_order_q reorder_q loss_q retry_q \
  position_q set_plain set_position set_shifted >"$inputs/checker_unmatched.txt"
run_sby checker_gate 4 "abc pdr" "$(
  load_side gold checker_gold "" batara_pkg.sv vc_checker_gated.sv checker_gate.sv
  load_side gate checker_gate "" batara_pkg.sv vc_checker.sv checker_gate.sv
  echo "design -copy-from gold -as gold gold"
  echo "design -copy-from gate -as gate gate"
  echo "equiv_make -make_assert -blacklist checker_unmatched.txt gold gate equiv"
  echo "hierarchy -top equiv"
  reset_init equiv
)" "$inputs/batara_pkg.sv" "$inputs/vc_checker_gated.sv" "$inputs/vc_checker.sv" "$inputs/checker_gate.sv" \
  "$inputs/checker_unmatched.txt"

# The checker proof assumes the order of rx_parser's end-word controls
variant "$rtl/rx_parser.sv" "$inputs/rx_parser.sv" "$parser_case"
cp "$harness/parser_controls.sv" "$inputs/"
run_sby parser_controls 10 "smtbmc yices" "$(
  echo "read_slang --top parser_controls batara_pkg.sv rx_parser.sv parser_controls.sv"
  echo "hierarchy -top parser_controls"
  echo "proc"
  echo "flatten"
  echo "opt_clean"
  reset_init parser_controls
)" "$inputs/batara_pkg.sv" "$inputs/rx_parser.sv" "$inputs/parser_controls.sv"

# Mutant 100 of the control draw: seq_q of the VC 0 checker loaded in every
# cycle that its gate is open. rx_path reads the number only with accept,
# which comes with a good end word, and the gate is open in the cycle before
# it. The mutant's copy is then the parser's number of the end word's beat,
# which is that of the frame. Both checkers sit behind their gates and take
# their controls from one parser with free inputs. Every other named net
# must stay equal, and so must the number as rx_path reads it.
grep -Fq "any_accept_seq = any_accept_seq | (accept[v] ? accept_seq[v] : 8'd0);" "$rtl/rx_path.sv" \
  && [ "$(grep -c 'accept_seq\[v\]' "$rtl/rx_path.sv")" = 2 ] \
  || fail "rtl/rx_path.sv reads accept_seq other than as tests/proofs/checker_sequence.sv does"
variant "$rtl/vc_checker.sv" "$inputs/vc_checker_next_start.sv" "$sequence_case"
gate_checker "$inputs/vc_checker_next_start.sv" "$inputs/vc_checker_next_start_gated.sv"
cp "$harness/checker_sequence.sv" "$inputs/"
printf '%s\n' u_checker.seq_q u_checker.accept_seq accept_seq >"$inputs/sequence_unmatched.txt"
# The parser comes straight from rtl/, because inputs/ holds the lemma's
# parser, which --bad changes
run_sby checker_sequence 4 "abc pdr" "$(
  load_side gold checker_sequence "" batara_pkg.sv rx_parser.sv vc_checker_gated.sv checker_sequence.sv
  load_side gate checker_sequence "" batara_pkg.sv rx_parser.sv vc_checker_next_start_gated.sv checker_sequence.sv
  echo "design -copy-from gold -as gold gold"
  echo "design -copy-from gate -as gate gate"
  echo "equiv_make -make_assert -blacklist sequence_unmatched.txt gold gate equiv"
  echo "hierarchy -top equiv"
  reset_init equiv
)" "$inputs/batara_pkg.sv" "rx_parser.sv $rtl/rx_parser.sv" "$inputs/vc_checker_gated.sv" \
  "$inputs/vc_checker_next_start_gated.sv" "$inputs/checker_sequence.sv" "$inputs/sequence_unmatched.txt"

# Mutant 3: rx_accept_valid without reset
# The two schedulers start from a core reset and may see different
# requests in its first cycle only. Every named net but those inputs must
# stay equal.
variant "$rtl/qos_scheduler.sv" "$inputs/qos_scheduler.sv" "$scheduler_case"
cp "$harness/scheduler_first_cycle.sv" "$inputs/"
printf 'u_scheduler.%s\n' rx_accept_valid rx_accept_vc rx_accept_seq >"$inputs/scheduler_unmatched.txt"
run_sby scheduler_first_cycle 4 "smtbmc yices" "$(
  load_side gold scheduler_gold "" batara_pkg.sv qos_scheduler.sv scheduler_first_cycle.sv
  load_side gate scheduler_gate "" batara_pkg.sv qos_scheduler.sv scheduler_first_cycle.sv
  echo "design -copy-from gold -as gold gold"
  echo "design -copy-from gate -as gate gate"
  echo "equiv_make -make_assert -blacklist scheduler_unmatched.txt gold gate equiv"
  echo "hierarchy -top equiv"
)" "$inputs/batara_pkg.sv" "$inputs/qos_scheduler.sv" "$inputs/scheduler_first_cycle.sv" "$inputs/scheduler_unmatched.txt"

# The mutant's rx_accept_valid is 0 after every clock edge taken in core
# reset, so it differs only up to the first edge after a reset in which no
# edge came. The RTL's own assertions are left out here.
variant "$rtl/rx_path.sv" "$inputs/rx_path.sv" "$accept_case"
for source in rx_parser vc_checker record_store mismatch_log clock_gate; do
  cp "$rtl/$source.sv" "$inputs/$source.sv"
done
cp "$harness/clock_gate_cell.sv" "$inputs/"
python3 "$harness/accept_in_reset.py" "$inputs/rx_path.sv" "$inputs/accept_in_reset.sv"
accept_sources="batara_pkg.sv clock_gate_cell.sv clock_gate.sv rx_parser.sv vc_checker.sv record_store.sv mismatch_log.sv rx_path.sv accept_in_reset.sv"
run_sby accept_in_reset 2 "smtbmc yices" "$(
  echo "read_slang --top accept_in_reset $accept_sources"
  echo "hierarchy -top accept_in_reset"
  echo "chformal -remove t:\$check a:src=accept_in_reset.sv* %d"
  echo "proc"
  echo "flatten"
  echo "opt_clean"
)" $(for source in $accept_sources; do echo "$inputs/$source"; done)

# Verdict
expected=PASS
[ $bad = 1 ] && expected=FAIL
missed=0
for result in "${results[@]}"; do
  [ "${result#* }" = "$expected" ] || missed=$((missed + 1))
done
if [ $missed -gt 0 ]; then
  fail "$missed of ${#results[@]} proofs did not end in $expected (${results[*]})"
fi
echo "PASS mutant-proofs: ${#results[@]} proofs ended in $expected"
