#!/bin/bash
# Runs an earlier release's testbench on its own memory models and on another set, with the earlier
# release's own runs and plusargs, and compares each run's log line for line. The simulator's closing
# report, whose lines begin with "- " and give wall times, is left out of the comparison.
set -u

release=${1:?usage: scripts/bench_models.sh COMMIT MODELS_FOLDER OUT_FOLDER}
models=${2:?usage: scripts/bench_models.sh COMMIT MODELS_FOLDER OUT_FOLDER}
out=${3:?usage: scripts/bench_models.sh COMMIT MODELS_FOLDER OUT_FOLDER}

git cat-file -e "$release^{commit}" 2>/dev/null || { echo "bench models: $release is not in this repository"; exit 1; }
ls "$models"/*.sv > /dev/null 2>&1 || { echo "bench models: no models in $models"; exit 1; }
mkdir -p "$out" && out=$(cd "$out" && pwd) && models=$(cd "$models" && pwd) || exit 1
rm -rf "${out:?}"/*
mkdir -p "$out/own" "$out/other"
git archive "$release" | tar -x -C "$out/own" || exit 1
git archive "$release" | tar -x -C "$out/other" || exit 1
cp "$models"/*.sv "$out/other/tb/models/"

# SIMULATION
failed_side=
for side in own other; do
  (cd "$out/$side" && signoff run signoff/irl_pipe.toml --only design,bench --out "$out/$side.run" > "$out/$side.log" 2>&1)
  verdict=$(grep -E '^(PASS|FAIL|OPEN) +bench ' "$out/$side.log" | head -n 1)
  echo "$side models: ${verdict:-no bench verdict, see $out/$side.log}"
  [[ $verdict == PASS* ]] || failed_side=$side
done

# COMPARISON
runs=0
different=0
for log in "$out"/own.run/bench/run.*.log; do
  name=$(basename "$log")
  runs=$((runs + 1))
  if [[ ! -f $out/other.run/bench/$name ]]; then
    echo "  ${name#run.}: no run on the other models"
    different=$((different + 1))
  elif ! diff <(grep -v '^- ' "$log") <(grep -v '^- ' "$out/other.run/bench/$name") > "$out/${name%.log}.diff"; then
    echo "  ${name#run.}: differs, $(grep -c '^[<>]' "$out/${name%.log}.diff") lines"
    different=$((different + 1))
  fi
done
expected=$(cd "$out/own" && python3 -c 'import json; print(len(json.load(open("design.json"))["bench"]["plusargs"]))')
if [[ -n $failed_side ]]; then
  echo "bench models: FAILED, the bench did not pass on the $failed_side models"
  exit 1
fi
if [[ $runs -ne $expected ]]; then
  echo "bench models: FAILED, $runs run logs for $expected runs"
  exit 1
fi
if [[ $different -gt 0 ]]; then
  echo "bench models: FAILED, $different of $runs runs differ"
  exit 1
fi
echo "bench models: passed, $runs runs of $release give the same logs on both sets of models"
