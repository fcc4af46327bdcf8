#!/usr/bin/env bash
set -uo pipefail

# Each step logs to build/ci/STEP.log. The function lane and the flow lane run side by side.
CI=build/ci
STEPS=$CI
PART_RESULTS=build/partition/results/asap7/bmod_partition/base
TOP_RESULTS=build/top/results/asap7/tandil_bmod/base
rm -rf "$CI"
mkdir -p "$CI"

source scripts/steps.sh

# FUNCTION LANE
function_lane() {
  step top_function signoff run signoff/tandil_bmod.toml -j 6 --only lock,design,bench,coverage,mutants --out "$CI/signoff_top"
  step partition_function signoff run signoff/bmod_partition.toml -j 2 --only lock,design,bench --out "$CI/signoff_partition"
  step spectrum python3 scripts/check_spectrum.py
  step spectrum_rejects_no_rotation must_fail python3 scripts/check_spectrum.py --no-rotation
}

# FLOW LANE
flow_lane() {
  step partition_flow make ci-flow NUM_CORES=6
  step partition_early signoff run signoff/bmod_partition.toml -j 6 --early "$PART_RESULTS/3_place.odb" --out "$CI/early_partition"
  step floorplan_rejects_bad_outline must_fail make ci-floorplan-bad
  step top_synthesis make synth-top NUM_CORES=6
  step top_early signoff run signoff/tandil_bmod.toml -j 6 --early "$TOP_RESULTS/1_2_yosys.v" --out "$CI/early_top"
}

function_lane &
function_pid=$!
flow_lane
wait $function_pid

summary ci
