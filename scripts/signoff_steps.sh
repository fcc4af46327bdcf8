#!/usr/bin/env bash
set -uo pipefail

# Each step logs to build/signoff/STEP.log. Both levels are built to GDS first, then each is signed off,
# then the project's own checks run on what the sign-off runs wrote.
OUT=build/signoff
STEPS=$OUT/steps
THREADS=${THREADS:-8}
PART_RESULTS=build/partition/results/asap7/bmod_partition/base
TOP_RESULTS=build/top/results/asap7/tandil_bmod/base
rm -rf "$STEPS"
mkdir -p "$STEPS"

source scripts/steps.sh

# BUILD
step partition_build make abstract-partition NUM_CORES="$THREADS"
step top_build make final-top NUM_CORES="$THREADS"

# SIGN-OFF
step partition_signoff signoff run signoff/bmod_partition.toml -j "$THREADS" --out "$OUT/partition"
step top_signoff signoff run signoff/tandil_bmod.toml -j "$THREADS" --out "$OUT/top"

# FLAT TIMING
# Both netlists and every SPEF as the sign-off runs wrote them.
for corner in SS FF; do
  for mode in func shift; do
    step "flat_${corner}_${mode}" python3 scripts/flat_timing.py --corner "$corner" --mode "$mode" \
      --top-netlist "$OUT/top/layout/final.v" --top-spef "$OUT/top/parasitics/$corner.spef" \
      --partition-netlist "$OUT/partition/layout/final.v" --partition-spef "$OUT/partition/parasitics/$corner.spef"
  done
done

# SCAN AND FOUR-STATE SIMULATION
step partition_scan python3 scripts/check_scan.py "$PART_RESULTS/6_final.v" build/check_scan/partition
step top_scan python3 scripts/check_scan.py --level top "$TOP_RESULTS/6_final.v" "$PART_RESULTS/6_final.v" \
  build/check_scan/top
step xprop python3 scripts/check_xprop.py

# TARGETS
step partition_targets openroad -python -exit -no_splash scripts/check_targets.py --level partition
step top_targets openroad -python -exit -no_splash scripts/check_targets.py --level top
step partition_b0_delta openroad -python -exit -no_splash scripts/check_b0_delta.py --level partition
step top_b0_delta openroad -python -exit -no_splash scripts/check_b0_delta.py --level top
step b0_sdc python3 scripts/check_b0_sdc.py

summary signoff
