#!/bin/sh
# ============================================================================
# run_xlat.sh -- build and run the translation unit benches
# ============================================================================
# Usage: tests/unit/run_xlat.sh [seeds]   (default 4 seeds per profile and size)
# The directed race bench runs once per size.

set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/xlat_ut
seeds=${1:-4}
mkdir -p "$work"

# build both benches at the smallest, default and largest table
for streams in 8 16 20; do
  for bench in xlat_tb xlat_race_tb; do
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
      --x-initial unique --x-assign unique -GSTREAMS=$streams \
      --Mdir "$work/${bench}_$streams" --top-module $bench -o $bench \
      "$root/rtl/iwb_pkg.sv" "$root/rtl/iwb_clock_gate.sv" "$root/tests/unit/icg_cell_model.sv" \
      "$root/rtl/iwb_xlat_link.sv" "$root/rtl/iwb_stream_table.sv" \
      "$root/tests/unit/$bench.sv" > "$work/build_${bench}_$streams.log" 2>&1 \
      || { tail -30 "$work/build_${bench}_$streams.log"; exit 1; }
  done
done

# traffic profiles
cat > "$work/profiles.txt" <<PROFILES
+kill_rate=5
+streams=40 +latency=200
+kill_rate=100 +change_rate=150
+kill_rate=0 +change_rate=0 +unmapped=0 +latency=40 +streams=6 +idle=0 +same=97 +next=2 +resolve=100 +min_rate=990
+latency=6 +kill_rate=300 +change_rate=100 +unmapped=30 +treq_ready=100 +streams=10
+same=90 +next=8 +latency=150 +streams=12 +kill_rate=20 +unmapped=20 +resolve=100
+latency=3 +unmapped=60 +streams=6 +same=40 +next=55 +resolve=100 +treq_ready=100 +kill_rate=50
+streams=24 +latency=100 +prefetch_toggle=1 +kill_rate=30 +change_rate=30
+reset_at=7000 +kill_rate=30 +change_rate=30 +latency=80
+large=1 +latency=200 +change_rate=200 +kill_rate=0 +streams=20
+large=1 +latency=60 +change_rate=300 +kill_rate=0 +streams=8 +same=70 +next=25 +resolve=100
PROFILES

# directed races of responses against kills and replacement, faults with waiting writes
rm -f "$work"/run_*.log
for streams in 8 16 20; do
  "$work/xlat_race_tb_$streams/xlat_race_tb" +verilator+rand+reset+2 +verilator+seed+$streams \
    > "$work/run_race_$streams.log" 2>&1 || true
done

# runs from a random start state, four at a time
for streams in 8 16 20; do
  for seed in $(seq 1 "$seeds"); do
    number=0
    while read -r profile; do
      number=$((number + 1))
      echo "$streams $seed $number $profile"
    done < "$work/profiles.txt"
  done
done | xargs -P 4 -L 1 sh -c \
  'streams=$0; seed=$1; number=$2; shift 3; "'"$work"'/xlat_tb_$streams/xlat_tb" +seed=$seed "$@" +verilator+rand+reset+2 +verilator+seed+$seed > "'"$work"'/run_${streams}_${seed}_${number}.log" 2>&1 || true'

# summary
total=$(ls "$work"/run_*.log | wc -l)
passed=$(grep -l "^UNIT PASS" "$work"/run_*.log | wc -l)
echo "translation unit bench: $passed of $total runs passed"
grep -L "^UNIT PASS" "$work"/run_*.log | head -5
[ "$passed" -eq "$total" ]
