#!/bin/bash
# ---------------------------------------------------------------
# pool_survivors.sh  Pool mutant that the tile bench leaves alive
# ---------------------------------------------------------------
# Mutant 31 of the tile's sign-off draw sets bit 12 of one lane's shared
# entries held, which only the recount after a POOL_RESERVE change reads.
# The tile bench never writes POOL_RESERVE under traffic. The pool's unit
# bench must fail on the mutant and pass on the unchanged pool.
set -u
work=${1:-build/pool_survivors}
jobs=${BENCH_JOBS:-2}

rm -rf "$work"
mkdir -p "$work/mutant"
cp rtl/llr_credit_pool.v "$work/mutant/"
sed -i 's/? ~reserve_left\[port\] : 13'"'"'d0;/? ~(reserve_left[port] ^ ((lane == 2) ? 13'"'"'h1000 : 13'"'"'d0)) : 13'"'"'d0;/' \
    "$work/mutant/llr_credit_pool.v"
grep -q "~(reserve_left\[port\] ^ ((lane == 2)" "$work/mutant/llr_credit_pool.v" || { echo "pool_survivors: FAIL, mutation not applied"; exit 1; }

status=0
for variant in clean mutant; do
  pool=rtl/llr_credit_pool.v
  [ $variant = mutant ] && pool=$work/mutant/llr_credit_pool.v
  verilator --binary --timing --timescale 1ns/1ps --threads 1 -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
      --top-module llr_credit_pool_rules_tb --Mdir "$work/obj_$variant" -o tb \
      "$pool" tests/unit/llr_credit_pool_rules_tb.sv > "$work/build_$variant.log" 2>&1 || { echo "pool_survivors: FAIL, $variant does not build"; exit 1; }
  log=$work/$variant.log
  "$work/obj_$variant/tb" +seed=1 > "$log" 2>&1
  rc=$?
  echo "$variant rc=$rc $(grep -c '^CASE .*FAIL' "$log") cases failed, $(grep -m1 '^BENCH' "$log")"
  if [ $variant = clean ] && { [ $rc -ne 0 ] || ! grep -q '^BENCH PASS' "$log"; }; then status=1; fi
  if [ $variant = mutant ] && { [ $rc -eq 0 ] || grep -q '^BENCH PASS' "$log"; }; then status=1; fi
done
[ $status -eq 0 ] && echo "pool_survivors: PASS" || echo "pool_survivors: FAIL"
exit $status
