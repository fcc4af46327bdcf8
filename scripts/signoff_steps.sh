#!/usr/bin/env bash
set -uo pipefail

# make signoff: both levels from RTL to GDS, their A0 sign-off runs, the top's closure ECO, flat
# timing and the project's own checks, then the B0 ECO and sign-off run of each level, the
# hand-off and the generated files that record the result (A0 baseline, pin orders).
#
# Two lanes run side by side once the partition is built: the partition lane (its sign-off run,
# own checks and B0 ECO) at SIDE_THREADS, and the top lane (flow and closure ECO at THREADS, then
# its A0 sign-off run beside its B0 ECO at TOP_SIDE_THREADS). The thread counts are pinned, since
# the router's result can depend on them.
# SIGNOFF_FLAGS goes to every whole sign-off run (for example "--release", which compares
# each run with its record in runs/signoff.csv).
# Each step logs to build/signoff/steps/STEP.log.
OUT=build/signoff
STEPS=$OUT/steps
THREADS=${THREADS:-8}
SIDE_THREADS=${SIDE_THREADS:-4}
TOP_SIDE_THREADS=${TOP_SIDE_THREADS:-6}
SIGNOFF_FLAGS=${SIGNOFF_FLAGS:-}
PART_RESULTS=build/partition/results/asap7/bmod_partition/base
TOP_RESULTS=build/top/results/asap7/tandil_bmod/base
TOP_A0=build/eco/top/results/asap7/tandil_bmod/a0
PART_B0=build/b0/partition/results/asap7/bmod_partition/b0
TOP_B0=build/b0/top/results/asap7/tandil_bmod/b0
rm -rf "$STEPS"
mkdir -p "$STEPS"

source scripts/steps.sh

# Wait for a lane's marker file; a lane that ends without it has failed.
await() {
  while [ ! -e "$STEPS/$1.mark" ]; do
    if ! kill -0 "$2" 2>/dev/null; then
      echo "FAIL await_$1: the lane ended without it" | tee -a "$STEPS/results.txt"
      return 1
    fi
    sleep 30
  done
}
mark() { touch "$STEPS/$1.mark"; }

# The views come from the routed partition only when its final stage exists as make starts, so
# the route and the views are two makes.
step partition_build make final-partition NUM_CORES="$THREADS"
step partition_views make abstract-partition NUM_CORES="$THREADS"

# PARTITION LANE
# The partition's run goes first, since the top's run reads it (its levels check) and the B0 ECO
# reads its parasitics.
partition_lane() {
  step partition_signoff signoff run signoff/bmod_partition.toml -j "$SIDE_THREADS" $SIGNOFF_FLAGS \
    --out "$OUT/partition"
  mark partition_signoff
  step partition_scan python3 scripts/check_scan.py "$PART_RESULTS/6_final.v" build/check_scan/partition
  step partition_targets openroad -python -exit -no_splash scripts/check_targets.py --level partition
  step partition_b0_delta openroad -python -exit -no_splash scripts/check_b0_delta.py --level partition --threads 2
  step b0_sdc python3 scripts/check_b0_sdc.py
  step xprop python3 scripts/check_xprop.py
  step partition_b0 make b0-partition b0-abstract-partition NUM_CORES="$SIDE_THREADS"
  mark partition_b0
  step partition_b0_signoff signoff run signoff/bmod_partition_b0.toml -j "$SIDE_THREADS" $SIGNOFF_FLAGS
  mark partition_b0_signoff
  step partition_b0_scan python3 scripts/check_scan.py "$PART_B0/7_b0.v" build/check_scan/partition_b0
  step partition_b0_targets openroad -python -exit -no_splash scripts/check_targets.py --level partition \
    --odb "$PART_B0/7_b0.odb"
  step partition_untimed make count-untimed UNTIMED_LEVELS=partition
  step untimed_bad make count-untimed-bad
  step gds_repeat make gds-repeat NUM_CORES="$SIDE_THREADS"
  step gds_repeat_bad make gds-repeat-bad
}
partition_lane &
partition_pid=$!

# TOP LANE
# The closure ECO reads the parasitics of a run on the routed database, then the whole run
# judges the ECO's result.
step top_build make final-top NUM_CORES="$THREADS"
step top_routed_parasitics signoff run signoff/tandil_bmod.toml --only parasitics -j "$THREADS" \
  -D layout="$TOP_RESULTS/6_final" --out "$OUT/top_routed"
step top_eco make eco-top NUM_CORES="$THREADS"
await partition_signoff "$partition_pid"
top_signoff() {
  step top_signoff signoff run signoff/tandil_bmod.toml -j "$TOP_SIDE_THREADS" $SIGNOFF_FLAGS --out "$OUT/top"
  mark top_signoff
}
top_signoff &
top_pid=$!

# The top's B0 ECO starts from the A0 database with the A0 run's parasitics, which that run
# writes in its first minutes, and with the partition's B0 views; its second round reads the
# reference registers of that run's SDC for each mode and corner, written before its setup report
# a few minutes later.
spefs=$OUT/top/parasitics
sleep 60
until [ -s "$spefs/SS.spef" ] && [ -s "$spefs/TT.spef" ] && [ -s "$spefs/FF.spef" ]; do sleep 20; done
for mode in func shift; do
  for corner in SS TT FF; do
    until [ -s "$OUT/top/timing/$mode/$corner/setup.rpt" ]; do
      kill -0 "$top_pid" 2>/dev/null || break 2
      sleep 20
    done
  done
done
sizes=""
while [ "$sizes" != "$(stat -c %s "$spefs"/*.spef)" ]; do sizes=$(stat -c %s "$spefs"/*.spef); sleep 60; done
await partition_b0 "$partition_pid"
step top_b0 make b0-top NUM_CORES="$TOP_SIDE_THREADS"
await partition_b0_signoff "$partition_pid"
step top_b0_signoff signoff run signoff/tandil_bmod_b0.toml -j "$TOP_SIDE_THREADS" $SIGNOFF_FLAGS
wait "$top_pid"

# OWN CHECKS
# Flat timing of each revision with both netlists and every SPEF as the sign-off runs wrote them,
# then the scan and target checks on each revision's netlist and database.
flat() {
  local revision=$1 corner=$2 mode=$3 top=$4 partition=$5 sdc=$6
  step "flat_${revision}_${corner}_${mode}" python3 scripts/flat_timing.py --corner "$corner" --mode "$mode" \
    --threads 2 --top-netlist "$top/layout/final.v" --top-spef "$top/parasitics/$corner.spef" \
    --partition-netlist "$partition/layout/final.v" --partition-spef "$partition/parasitics/$corner.spef" \
    --top-sdc "flow/top/tandil_bmod_${sdc}${mode}.sdc" --partition-sdc "flow/partition/bmod_partition_${sdc}${mode}.sdc" \
    --out "build/flat/$revision/${corner}_${mode}"
}
for mode in func shift; do
  flat a0 SS "$mode" "$OUT/top" "$OUT/partition" "" &
  slow=$!
  flat a0 FF "$mode" "$OUT/top" "$OUT/partition" ""
  wait "$slow"
  flat b0 SS "$mode" "$OUT/tandil_bmod_b0" "$OUT/bmod_partition_b0" b0_ &
  slow=$!
  flat b0 FF "$mode" "$OUT/tandil_bmod_b0" "$OUT/bmod_partition_b0" b0_
  wait "$slow"
done
step top_scan python3 scripts/check_scan.py --level top "$TOP_A0/7_eco.v" "$PART_RESULTS/6_final.v" \
  build/check_scan/top
step top_b0_scan python3 scripts/check_scan.py --level top "$TOP_B0/7_b0.v" "$PART_B0/7_b0.v" \
  build/check_scan/top_b0
step top_targets openroad -python -exit -no_splash scripts/check_targets.py --level top
step top_b0_targets openroad -python -exit -no_splash scripts/check_targets.py --level top --odb "$TOP_B0/7_b0.odb"
step top_b0_delta openroad -python -exit -no_splash scripts/check_b0_delta.py --level top --threads 2
step top_untimed make count-untimed UNTIMED_LEVELS=top
wait "$partition_pid"

# The top's own views of both revisions and their LEF check, then the stand-alone SDCs of both
# levels and revisions timed against their sign-off runs; each -bad target passes only when its
# check rejects the bad input for the planted reason.
step top_views make top-views
step top_views_check make check-top-views
step top_views_bad make check-top-views-bad
step standalone_sdc make check-standalone-sdc
step standalone_sdc_bad make check-standalone-sdc-bad

# RECORDS
# The generated files that describe the result (baseline, ECO reports, pin orders). git diff
# shows what the run changed in them.
step a0_baseline make a0-baseline
step eco_reports make eco-reports
step pin_order make pin-order
step handoff make handoff

summary signoff
