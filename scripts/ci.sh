#!/bin/bash
# Continuous integration checks

set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci
rm -f build/ci/*.status

# Run one named step, keeping its log and its exit status
run_step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "ci: $name started"
  "$@" > "build/ci/$name.log" 2>&1
  echo $? > "build/ci/$name.status"
  echo "ci: $name finished in $((SECONDS - start)) s"
}

# Count a finished step's verdict
count_step() {
  local name=$1
  local status
  status=$(cat "build/ci/$name.status" 2>/dev/null || echo missing)
  if [ "$status" = 0 ]; then
    passed=$((passed + 1))
    echo "ci: $name passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED (status $status), last lines of build/ci/$name.log:"
    tail -n 25 "build/ci/$name.log" 2>/dev/null | sed 's/^/    /'
  fi
}

# Accept a sign-off run only on its exit status and its own verdict line
signoff_check() {
  local out
  out=$(signoff run "$@" 2>&1)
  local status=$?
  echo "$out"
  [ "$status" -eq 0 ] && echo "$out" | grep -Eq '^SIGNOFF (PASS|PARTIAL) '
}

# Place the channel, write its views and synthesize the top beside the function checks, which use
# the other cores. The top's synthesis reads the channel's views as a black box.
flow_steps() {
  run_step channel-flow make --no-print-directory channel-gpl channel-check-test channel-place NUM_CORES=4
  if [ "$(cat build/ci/channel-flow.status)" = 0 ]; then
    run_step top-synth make --no-print-directory top-synth VIEWS_STAGE=3_place NUM_CORES=4
  else
    echo "the channel flow failed, so the top was not synthesized" > build/ci/top-synth.log
    echo 1 > build/ci/top-synth.status
  fi
}
flow_steps &
flow_job=$!

run_step channel-function signoff_check signoff/ssc_channel.toml \
  --only lock,design,bench,coverage,mutants --out build/signoff/ci-channel-function -j 10
run_step top-function signoff_check signoff/ssc_top.toml \
  --only lock,design,bench,coverage,mutants --out build/signoff/ci-top-function -j 10
wait $flow_job

# Hold each level's constraints to its limits
channel_placed=build/channel/results/asap7/ssc_channel/base/3_3_place_gp.odb
top_netlist=build/top/results/asap7/ssc_top/base/1_2_yosys.v
run_step channel-early signoff_check signoff/ssc_channel.toml --early "$channel_placed" \
  --out build/signoff/ci-channel-early -j 4 &
early_job=$!
run_step top-early signoff_check signoff/ssc_top.toml --early "$top_netlist" \
  --out build/signoff/ci-top-early -j 4
wait $early_job

# Run the project's own four-state reset check and the channel's scan shift check, each with the bad
# input that it must reject
run_step four-state make --no-print-directory four-state four-state-bad
run_step scan-shift make --no-print-directory scan-shift scan-shift-bad

for name in channel-function top-function channel-flow top-synth channel-early top-early four-state scan-shift; do
  count_step "$name"
done

echo "ci: ${failures[*]:-no failures}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
