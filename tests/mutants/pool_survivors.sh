#!/bin/bash
# ---------------------------------------------------------------
# pool_survivors.sh  Pool mutants that the tile bench leaves alive
# ---------------------------------------------------------------
# The tile bench never writes POOL_RESERVE or POOL_CAP under traffic, so
# it leaves alive two mutants of the pool's logic for such writes:
#   shared_bit12  sets bit 12 of lane 2's shared entries held, which only
#                 the recount after a POOL_RESERVE change reads (mutant 31
#                 of release 1.1.1's draw)
#   single_not    inverts lane 0's choice of the one port that a limited
#                 round grants to (mutant 5 of the draw at commit 79f3a85)
# The pool's unit bench must fail on each mutant and pass on the pool.
set -u
work=${1:-build/pool_survivors}
jobs=${BENCH_JOBS:-2}

rm -rf "$work"
mkdir -p "$work"

# mutants
declare -A edits
edits[shared_bit12]='s/? ~reserve_left\[port\] : 13'"'"'d0;/? ~(reserve_left[port] ^ ((lane == 2) ? 13'"'"'h1000 : 13'"'"'d0)) : 13'"'"'d0;/'
edits[single_not]='s/round_single\[port\] <= first_found & (first_port == port\[2:0\]);/round_single[port] <= (first_found \& (first_port == port[2:0])) ^ (lane == 0);/'
declare -A marks
marks[shared_bit12]='~(reserve_left[port] ^ ((lane == 2)'
marks[single_not]='^ (lane == 0);'

for mutant in shared_bit12 single_not; do
  mkdir -p "$work/$mutant"
  cp rtl/llr_credit_pool.v "$work/$mutant/"
  sed -i "${edits[$mutant]}" "$work/$mutant/llr_credit_pool.v"
  grep -qF "${marks[$mutant]}" "$work/$mutant/llr_credit_pool.v" || { echo "pool_survivors: FAIL, $mutant not applied"; exit 1; }
done

# bench on the pool and on each mutant
status=0
for variant in clean shared_bit12 single_not; do
  pool=rtl/llr_credit_pool.v
  [ $variant != clean ] && pool=$work/$variant/llr_credit_pool.v
  verilator --binary --timing --timescale 1ns/1ps --threads 1 -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
      --top-module llr_credit_pool_rules_tb --Mdir "$work/obj_$variant" -o tb \
      "$pool" tests/unit/llr_credit_pool_rules_tb.sv > "$work/build_$variant.log" 2>&1 || { echo "pool_survivors: FAIL, $variant does not build"; exit 1; }
  log=$work/$variant.log
  "$work/obj_$variant/tb" +seed=1 > "$log" 2>&1
  rc=$?
  echo "$variant rc=$rc $(grep -c '^CASE .*FAIL' "$log") cases failed, $(grep -m1 '^BENCH' "$log")"
  if [ $variant = clean ] && { [ $rc -ne 0 ] || ! grep -q '^BENCH PASS' "$log"; }; then status=1; fi
  if [ $variant != clean ] && { [ $rc -eq 0 ] || grep -q '^BENCH PASS' "$log"; }; then status=1; fi
done
[ $status -eq 0 ] && echo "pool_survivors: PASS" || echo "pool_survivors: FAIL"
exit $status
