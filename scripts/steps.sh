# Steps for scripts/ci_steps.sh and scripts/signoff_steps.sh. STEPS names the folder for the logs.

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$STEPS/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" | tee -a "$STEPS/results.txt"
  else
    echo "FAIL $name ($((SECONDS - start)) s), see $STEPS/$name.log" | tee -a "$STEPS/results.txt"
    tail -20 "$STEPS/$name.log"
  fi
}

# A check that must reject a bad input: the step passes only when the command fails.
must_fail() {
  ! "$@"
}

summary() {
  local label=$1
  local passed failed
  passed=$(grep -c "^PASS" "$STEPS/results.txt")
  failed=$(grep -c "^FAIL" "$STEPS/results.txt")
  echo "$label: $passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
