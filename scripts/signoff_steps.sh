#!/usr/bin/env bash
set -uo pipefail

# Each step logs to build/signoff/steps/STEP.log. Both levels are built to GDS first, then each is
# signed off, and the project's own checks run on what the sign-off runs wrote.
OUT=build/signoff
STEPS=$OUT/steps
THREADS=${THREADS:-8}
PART_RESULTS=build/partition/results/asap7/bmod_partition/base
TOP_RESULTS=build/top/results/asap7/tandil_bmod/base
TOP_A0=build/eco/top/results/asap7/tandil_bmod/a0
rm -rf "$STEPS"
mkdir -p "$STEPS"

source scripts/steps.sh

# BUILD
step partition_build make abstract-partition NUM_CORES="$THREADS"
step top_build make final-top NUM_CORES="$THREADS"

# SIGN-OFF
# The top's run reads the partition's (its levels check), so the partition goes first. The
# partition's own checks then go alongside the top's run.
step partition_signoff signoff run signoff/bmod_partition.toml -j "$THREADS" --out "$OUT/partition"
partition_lane() {
  step partition_scan python3 scripts/check_scan.py "$PART_RESULTS/6_final.v" build/check_scan/partition
  step partition_targets openroad -python -exit -no_splash scripts/check_targets.py --level partition
  step partition_b0_delta openroad -python -exit -no_splash scripts/check_b0_delta.py --level partition --threads 2
  step b0_sdc python3 scripts/check_b0_sdc.py
  step xprop python3 scripts/check_xprop.py
}
partition_lane &
partition_pid=$!
# The top's closure ECO reads the parasitics of a run on the routed database, then the whole run
# judges the ECO's result.
step top_routed_parasitics signoff run signoff/tandil_bmod.toml --only parasitics -j "$THREADS" \
  -D layout="$TOP_RESULTS/6_final" --out "$OUT/top_routed"
step top_eco make eco-top NUM_CORES="$THREADS"
step top_signoff signoff run signoff/tandil_bmod.toml -j "$THREADS" --out "$OUT/top"
wait $partition_pid

# FLAT TIMING
# Both netlists and every SPEF as the sign-off runs wrote them, two sessions at a time.
flat() {
  step "flat_$1_$2" python3 scripts/flat_timing.py --corner "$1" --mode "$2" --threads 4 \
    --top-netlist "$OUT/top/layout/final.v" --top-spef "$OUT/top/parasitics/$1.spef" \
    --partition-netlist "$OUT/partition/layout/final.v" --partition-spef "$OUT/partition/parasitics/$1.spef"
}
for mode in func shift; do
  flat SS "$mode" &
  flat FF "$mode"
  wait
done

# TOP CHECKS
step top_scan python3 scripts/check_scan.py --level top "$TOP_A0/7_eco.v" "$PART_RESULTS/6_final.v" \
  build/check_scan/top
step top_targets openroad -python -exit -no_splash scripts/check_targets.py --level top
step top_b0_delta openroad -python -exit -no_splash scripts/check_b0_delta.py --level top --threads 4

# B0
# Each level's B0 ECO on its A0 layout, the partition's B0 views, and a sign-off run of each on the
# B0 configurations. The top's B0 run reads the partition's from its default folder.
step partition_b0 make b0-partition b0-abstract-partition NUM_CORES="$THREADS"
step partition_b0_signoff signoff run signoff/bmod_partition_b0.toml -j "$THREADS"
step top_b0 make b0-top NUM_CORES="$THREADS"
step top_b0_signoff signoff run signoff/tandil_bmod_b0.toml -j "$THREADS"

summary signoff
