#!/bin/bash
# ---------------------------------------------------------------
# egress_pop_seeds.sh  Egress pop mutant through starve and replay
# ---------------------------------------------------------------
# Mutant 3 of the sign-off draw inverts the VL compare of the egress
# queue's count after a pop. The port bench's starve and replay runs must
# fail on it at seeds 1 to 8 and pass on the unchanged sources.
set -u
src=${1:-build/eco1/src}
work=${2:-build/egress_pop_seeds}
jobs=${BENCH_JOBS:-2}

rm -rf "$work"
mkdir -p "$work"
cp -r "$src" "$work/mutant"
sed -i 's/pop & (entry_vl\[0\] == v)/pop \& (entry_vl[0] != v)/' "$work/mutant/rtl/llr_egress_queue.v"
grep -q 'pop & (entry_vl\[0\] != v)' "$work/mutant/rtl/llr_egress_queue.v" || { echo "egress_pop_seeds: FAIL, mutation not applied"; exit 1; }

status=0
for variant in clean mutant; do
  root=$src
  [ $variant = mutant ] && root=$work/mutant
  files=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(p.replace(sys.argv[2], sys.argv[3], 1) for p in d["files"]))' \
          "$src/designs/llr_port.json" "$src" "$root")
  verilator --binary --timing --timescale 1ns/1ps --threads 1 -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
      --top-module llr_port_tb --Mdir "$work/obj_$variant" -o tb +incdir+$root/rtl +incdir+$root/tb \
      models/fakeram_256x64.v models/fakeregfile_64x64.v models/ICGx1_ASAP7_75t_R.v \
      $files "$root/tb/llr_port_tb.sv" > "$work/build_$variant.log" 2>&1 || { echo "egress_pop_seeds: FAIL, $variant does not build"; exit 1; }
  for seed in 1 2 3 4 5 6 7 8; do
    for test in starve replay; do
      log=$work/${variant}_${test}_$seed.log
      "$work/obj_$variant/tb" +test=$test +seed=$seed +period_ns=1 > "$log" 2>&1
      rc=$?
      echo "$variant $test seed $seed rc=$rc $(grep -m1 '^BENCH' "$log")"
      if [ $variant = clean ] && { [ $rc -ne 0 ] || ! grep -q '^BENCH PASS' "$log"; }; then status=1; fi
      if [ $variant = mutant ] && [ $rc -eq 0 ]; then status=1; fi
    done
  done
done
[ $status -eq 0 ] && echo "egress_pop_seeds: PASS" || echo "egress_pop_seeds: FAIL"
exit $status
