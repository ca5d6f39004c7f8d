#!/bin/bash
# Runs one mutant of a level's mutated bench, as `signoff run --release` built it, over nine of the bench's
# tests and seeds 1 to SEEDS, and prints one line a run: mutant, test, seed and 'pass' or 'caught'. A run
# counts as a pass only when it prints BENCH PASS; a failure, a crash or a time-out (60 s) counts as caught.
# It ends with a count of each verdict and exits 1 if any run caught the mutant.
#
#   scripts/mutant_seeds.sh build/signoff/release-pds_slice/mutants/bench0/obj/bench 11 60
set -u
[ $# -eq 3 ] || { echo "usage: mutant_seeds.sh BENCH MUTANT SEEDS" >&2; exit 2; }
bench=$(realpath "$1") mutant=$2 seeds=$3
[ -x "$bench" ] || { echo "mutant_seeds.sh: no bench at $1" >&2; exit 2; }
tests="workload random conflicts constants config misaligned backpressure launch_order reset_core"
results=$(for test in $tests; do for seed in $(seq 1 "$seeds"); do echo "$test $seed"; done; done |
  xargs -P 6 -n 2 sh -c 'if timeout 60 "$0" +verilator+seed+$2 +verilator+rand+reset+1 +test=$1 +seed=$2 \
      +period_ns=1.111 +signoff_mutant='"$mutant"' 2>&1 | grep -q "^BENCH PASS"; then v=pass; else v=caught; fi
    echo "'"$mutant"' $1 $2 $v"' "$bench" | sort -k2,2 -k3,3n)
echo "$results"
echo "$results" | awk '{n[$4]++} END {printf "MUTANT SEEDS %s: %d runs, %d pass, %d caught\n", $1, NR, n["pass"], n["caught"]}'
! echo "$results" | grep -q " caught$"
