#!/bin/bash
# ---------------------------------------------------------------
# eco1_extra.sh  ECO 1 bench runs at integration hold settings
# ---------------------------------------------------------------
# Usage: eco1_extra.sh SRC WORK
# Runs the bench binaries WORK/llr_port/obj/llr_port_tb and
# WORK/llr_tile/obj/llr_tile_tb, built from SRC, BENCH_JOBS at a time.
# Every run must end in BENCH PASS with no ERROR line.
set -u
src=${1:-build/eco1/src}
work=${2:-build/eco1/extra}
jobs=${BENCH_JOBS:-4}
extra=${BENCH_EXTRA_PLUSARGS:-}

# Integration setting of REPLAY_HOLD, 2A + 2L + 18, with the acceptance
# offset A = 40 + I and the codeword interval I = max(17, ceil(272 / P))
positions=$(sed -n 's/^ *localparam *CHIEN_POSITIONS *= *\([0-9][0-9]*\) *;.*/\1/p' "$src/rtl/llr_params.vh")
[ -n "$positions" ] || { echo "eco1_extra: FAIL, no CHIEN_POSITIONS in $src/rtl/llr_params.vh"; exit 1; }
interval=$(( (272 + positions - 1) / positions ))
[ "$interval" -ge 17 ] || interval=17
accept=$((40 + interval))
echo "eco1_extra: CHIEN_POSITIONS $positions, interval $interval, A = $accept"
hold_for() {
  echo $((2 * accept + 2 * $1 + 18))
}

# Link latency of a run: its own plusarg, the link_latency test's 109
# cycles, or the bench's default of 0
latency_of() {
  case "$1" in
    *+link_latency=*) echo "$1" | sed 's/.*+link_latency=\([0-9]*\).*/\1/' ;;
    *+test=link_latency*) echo 109 ;;
    *) echo 0 ;;
  esac
}

# Run list, one level and plusargs a line
list=$work/runs.txt
rm -f "$list"
for level in llr_port llr_tile; do
  python3 -c 'import json, sys; [print(p) for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' \
      "$src/designs/$level.json" > "$work/$level.plusargs" || { echo "eco1_extra: FAIL, no run list for $level"; exit 1; }
  while read -r plusargs; do
    [ "$plusargs" = "+test=hold" ] && continue
    echo "$level $plusargs +replay_hold=$(hold_for "$(latency_of "$plusargs")")" >> "$list"
  done < "$work/$level.plusargs"

  # A 1.1 port with a 1.0 peer, and a port at the 1.0 rule with a 1.1 peer
  echo "$level +test=failures +peer_sender_rule=1.0" >> "$list"
  echo "$level +test=failures +replay_hold=0 +peer_sender_rule=1.1" >> "$list"
done
[ "$(grep -c . "$list")" -ge 4 ] || { echo "eco1_extra: FAIL, run list too short"; exit 1; }

# One run: its log, then one line with the result
one_run() {
  local work=$1 extra=$2 index=$3 level=$4
  shift 4
  local log=$work/run_$index.log
  local start=$SECONDS
  # shellcheck disable=SC2086
  "$work/$level/obj/${level}_tb" $extra "$@" +period_ns=1 > "$log" 2>&1
  local status=$?
  local result=PASS
  if [ $status -ne 0 ] || [ "$(grep '^BENCH' "$log" | tail -n 1)" != "BENCH PASS" ] || grep -q '^ERROR' "$log"; then
    result=FAIL
  fi
  echo "$result $level $* ($((SECONDS - start)) s, $log)"
}
export -f one_run

index=0
while read -r level plusargs; do
  index=$((index + 1))
  echo "$work $index $level $plusargs"
done < "$list" | xargs -P "$jobs" -L 1 bash -c 'one_run "$0" "'"$extra"'" "$1" "$2" "${@:3}"' | tee "$work/results.txt"

runs=$(grep -c . "$list")
passed=$(grep -c '^PASS ' "$work/results.txt")
if [ "$passed" -ne "$runs" ]; then
  echo "eco1_extra: FAIL, $passed of $runs runs passed"
  exit 1
fi
echo "eco1_extra: PASS, $runs runs"
