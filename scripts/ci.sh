#!/bin/bash
set -u

ci_dir=${1:?usage: scripts/ci.sh BUILD_FOLDER}
make_command=(${MAKE:-make} --no-print-directory)
gate_modes=(${GATE_MODES:-func shift capture mbist})
step_limit=${CI_STEP_LIMIT:-2400}
results=$ci_dir/steps
logs=$ci_dir/logs

steps=(bucket-age clock-gate pipe-function top-function pipe-synth pipe-place "${gate_modes[@]/#/gate-}" gate-bad floorplan
  floorplan-bad equiv-placed pipe-early pipe-views top-synth top-early)

rm -rf "$results" "$logs"
mkdir -p "$results" "$logs"

# STEP RESULTS
# One line a step: verdict, seconds and the reason of a failure.
show() {
  local verdict seconds reason
  if [[ -f $results/$1 ]]; then
    read -r verdict seconds reason < "$results/$1"
  else
    verdict=fail seconds=0 reason="no result"
  fi
  printf '%-4s  %-14s %5d s  %s\n' "$verdict" "$1" "$seconds" "$reason"
}

# run NAME [STEPS THAT MUST HAVE PASSED] -- COMMAND
run() {
  local name=$1 needs=()
  shift
  while [[ $1 != -- ]]; do
    needs+=("$1")
    shift
  done
  shift

  local need
  for need in "${needs[@]}"; do
    if [[ $(cut -d ' ' -f 1 "$results/$need" 2>/dev/null) != pass ]]; then
      echo "fail 0 not run, since $need did not pass" > "$results/$name"
      show "$name"
      return
    fi
  done

  # Each step has its own time limit, so that a hung tool cannot use up the whole run.
  local start=$SECONDS status
  timeout --kill-after=60 "$step_limit" "$@" > "$logs/$name.log" 2>&1
  status=$?
  local seconds=$((SECONDS - start))
  case $status in
    0) echo "pass $seconds" ;;
    124 | 137) echo "fail $seconds stopped after $step_limit s" ;;
    *) echo "fail $seconds exit $status, see $logs/$name.log" ;;
  esac > "$results/$name"
  show "$name"
}

# FUNCTION
# The sign-off runs of the testbench, mutants and coverage of the two levels go side by side, each
# with the jobs that ci.mk gives it, since the top's mutants take most of the time.
pipe_function_lane() {
  run bucket-age -- "${make_command[@]}" age-unit age-bad
  run clock-gate -- "${make_command[@]}" gate-unit gate-unit-bad
  run pipe-function -- "${make_command[@]}" pipe-function
}

top_function_lane() {
  run top-function -- "${make_command[@]}" top-function
}

# PARTITION LAYOUT AND ITS CHECKS
# One make at a time in this lane, because the stages' content stamps are not safe against two
# makes that check them together.
layout_lane() {
  run pipe-synth -- "${make_command[@]}" synth
  run pipe-place pipe-synth -- "${make_command[@]}" floorplan place placed_def
  local mode
  for mode in "${gate_modes[@]}"; do
    run "gate-$mode" pipe-place -- "${make_command[@]}" "gate-$mode"
  done
  run gate-bad pipe-place -- "${make_command[@]}" gate-bad
  run floorplan pipe-place -- "${make_command[@]}" floorplan-rules
  run floorplan-bad -- "${make_command[@]}" floorplan-bad
  run equiv-placed pipe-place -- "${make_command[@]}" equiv-placed
  run pipe-early pipe-place -- "${make_command[@]}" pipe-early

  # The top is synthesized against the partition's timing views, which come from its routed layout.
  run pipe-views pipe-place -- "${make_command[@]}" views
  run top-synth pipe-views -- "${make_command[@]}" top-synth
  run top-early top-synth -- "${make_command[@]}" top-early
}

start=$SECONDS

pipe_function_lane &
top_function_lane &
layout_lane &
wait

# SUMMARY
echo
echo "CI steps, $((SECONDS - start)) s in all"
passed=0
failed=0
for step in "${steps[@]}"; do
  show "$step"
  if [[ $(cut -d ' ' -f 1 "$results/$step" 2>/dev/null) == pass ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

for step in "${steps[@]}"; do
  if [[ $(cut -d ' ' -f 1 "$results/$step" 2>/dev/null) != pass && -s $logs/$step.log ]]; then
    echo
    echo "$step, last lines of $logs/$step.log:"
    tail -n 15 "$logs/$step.log" | cut -c 1-300 | sed 's/^/  | /'
  fi
done

echo
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
