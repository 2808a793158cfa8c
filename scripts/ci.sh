#!/bin/bash
# Landing checks; each step runs even when an earlier one fails.
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
logs=build/ci
names=()
declare -A command_of lane_of

# step NAME COMMAND... adds a step. The steps are reported in this order.
step() {
  local name=$1
  shift
  names+=("$name")
  command_of[$name]=$(printf '%q ' "$@")
}

# signoff's verdict is read from the step's own log.
signoff_ok() {
  local name=$1
  shift
  signoff "$@" --out "$logs/$name" || return 1
  grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)' "$logs/$name.log"
}

# MODEL
step model python3 -m pytest -q model

# FUNCTION
step top-bench signoff_ok top-bench run signoff/rdo_top.toml --only lock,design,bench,coverage,mutants
step channel-bench signoff_ok channel-bench run signoff/rdo_channel.toml --only lock,design,bench

# LANE RESET RACE
step bench-jitter make bench-jitter
step bench-jitter-bad-input make bench-jitter-bad

# CHANNEL CONFIGURATION PORT
step bench-cfg make bench-cfg
step bench-cfg-bad-input make bench-cfg-bad

# BOUNDARY TURN UNDER A WRITE STREAM
step bench-turn make bench-turn
step bench-turn-bad-input make bench-turn-bad

# CORE RESET RELEASE SKEW
step bench-skew make bench-skew
step bench-skew-bad-input make bench-skew-bad

# CHANNEL PORTS THROUGH A CORE RESET
step bench-core-reset make bench-core-reset
step bench-core-reset-bad-input make bench-core-reset-bad

# TABLE-WRITE HOLD OF THE LANE FIFO
step bench-table-hold make bench-table-hold
step bench-table-hold-bad-input make bench-table-hold-bad

# SRAM ENABLES THROUGH CORE RESETS
step bench-sram-enables make bench-sram-enables
step bench-sram-enables-bad-input make bench-sram-enables-bad

# ONE-TONE BUILD WITH ASSERTIONS
step bench-one-tone make bench-one-tone
step bench-one-tone-bad-input make bench-one-tone-bad

# QUEUED SHOTS THROUGH A LANE RESET
step bench-reset-queued make bench-reset-queued
step bench-reset-queued-bad-input make bench-reset-queued-bad

# QUEUED SHOTS THROUGH TWO LANE RESETS IN A ROW
step bench-reset-twice make bench-reset-twice
step bench-reset-twice-bad-input make bench-reset-twice-bad

# REGISTER WRITES ACROSS A WINDOW
step bench-register-sweep make bench-register-sweep
step bench-register-sweep-bad-input make bench-register-sweep-bad

# PROOFS ON SURVIVING MUTANTS
step formal make formal
step formal-bad-input make formal-bad

# FOUR-STATE RESET CHECK
step xcheck make xcheck
step xcheck-one-tone make xcheck-one-tone
step xcheck-bad-input make xcheck-bad

# STAGE RECORDS
step stage-records tests/hash/stage_hash_test.sh

# FLOW THROUGH GLOBAL PLACEMENT
step channel-flow make ci-flow
step channel-floorplan-rules make check-floorplan-channel
step floorplan-rules-bad-input make check-floorplan-bad

# CONSTRAINTS BEFORE ROUTING
step channel-early signoff_ok channel-early run signoff/rdo_channel.toml --early build/rdo_channel/3_1_place_gp.odb
step top-synth make rdo_top-synth
step top-early signoff_ok top-early run signoff/rdo_top.toml --early build/rdo_top/1_synth.v

# TOP OUTLINE
step top-floorplan-rules make check-floorplan-top-start

# LANES
# lane NAME CPUS STEP... runs the steps one after the other on CPUS cores of
# their own, 15 in all. NUM_THREADS, the bench jobs and signoff's pools (it
# sizes them to the CPUs that it may use) follow the lane's width. The flow
# lane keeps 4, the Makefile's default, so that its stage records and
# databases repeat exactly and match a plain make.
# No two lanes may make the same target, so every step that builds or reads
# either level's databases stays in the flow lane: channel-flow first, the
# top's synthesis before top-early, and the top's floorplan, on views of the
# placed channel, last. The flow lane then runs bench-skew-bad-input,
# bench-reset-queued-bad-input and bench-reset-twice-bad-input, which build
# their own simulators in build/reset_skew/bad, build/reset_queued/bad and
# build/reset_twice/bad.
lanes=()
declare -A width_of steps_of
lane() {
  local name=$1 width=$2
  shift 2
  lanes+=("$name")
  width_of[$name]=$width
  steps_of[$name]="$*"
  for item in "$@"; do
    if [ -z "${command_of[$item]:-}" ] || [ -n "${lane_of[$item]:-}" ]; then
      echo "ci: lane $name: $item is no step, or is in another lane"
      exit 1
    fi
    lane_of[$item]=$name
  done
}

lane function 5 top-bench channel-bench
lane top-benches 4 bench-jitter bench-jitter-bad-input bench-skew bench-reset-queued bench-reset-twice \
  bench-register-sweep bench-register-sweep-bad-input
lane flow 4 channel-flow channel-floorplan-rules floorplan-rules-bad-input channel-early top-synth top-early \
  top-floorplan-rules bench-skew-bad-input bench-reset-queued-bad-input bench-reset-twice-bad-input
lane checks 2 model bench-cfg bench-cfg-bad-input bench-turn bench-turn-bad-input bench-core-reset \
  bench-core-reset-bad-input bench-table-hold bench-table-hold-bad-input bench-sram-enables \
  bench-sram-enables-bad-input bench-one-tone bench-one-tone-bad-input formal formal-bad-input xcheck \
  xcheck-one-tone xcheck-bad-input stage-records

width=0
for name in "${lanes[@]}"; do
  width=$((width + width_of[$name]))
done
for name in "${names[@]}"; do
  if [ -z "${lane_of[$name]:-}" ] || [ $width -gt 15 ]; then
    echo "ci: step $name is in no lane, or the lanes take more than 15 CPUs"
    exit 1
  fi
done

# CPUS
# Each lane takes the next CPUs that this process may use, wrapping round
# when there are fewer than the lanes need.
allowed=()
for range in $(sed -n 's/^Cpus_allowed_list:\s*//p' /proc/self/status | tr ',' ' '); do
  allowed+=($(seq "${range%-*}" "${range#*-}"))
done
declare -A cpus_of
next=0
for name in "${lanes[@]}"; do
  list=()
  for ((count = 0; count < width_of[$name]; count++)); do
    list+=("${allowed[next % ${#allowed[@]}]}")
    next=$((next + 1))
  done
  cpus_of[$name]=$(tr ' ' ',' <<< "${list[*]}")
done

# RUN A LANE
# Each step leaves its output in build/ci/NAME.log and its verdict and time
# in build/ci/NAME.result, written whole by a rename.
run_lane() {
  local lane=$1 name start verdict
  taskset -pc "${cpus_of[$lane]}" $BASHPID > /dev/null || exit 1
  export NUM_THREADS=${width_of[$lane]} JITTER_JOBS=${width_of[$lane]} SKEW_JOBS=${width_of[$lane]}
  for name in ${steps_of[$lane]}; do
    start=$SECONDS
    if eval "${command_of[$name]}" > "$logs/$name.log" 2>&1 < /dev/null; then
      verdict=pass
    else
      verdict=FAIL
    fi
    echo "$verdict $((SECONDS - start))" > "$logs/$name.result.new"
    mv "$logs/$name.result.new" "$logs/$name.result"
  done
  echo $((SECONDS - lane_start)) > "$logs/lane-$lane.seconds"
  exit 0
}

# Stop every lane, with whatever it started, when CI itself is stopped.
stop_tree() {
  local child
  for child in $(cat /proc/$1/task/*/children 2>/dev/null); do
    stop_tree "$child"
  done
  kill -TERM "$1" 2>/dev/null
}

declare -A pid_of status_of
stop_lanes() {
  trap - INT TERM HUP
  for name in "${lanes[@]}"; do
    [ -n "${pid_of[$name]:-}" ] && stop_tree "${pid_of[$name]}"
  done
  echo "ci: stopped"
  exit 1
}
trap stop_lanes INT TERM HUP

rm -rf "$logs"
mkdir -p "$logs"
lane_start=$SECONDS
for name in "${lanes[@]}"; do
  echo "ci: lane $name on CPUs ${cpus_of[$name]}: ${steps_of[$name]}"
  run_lane "$name" &
  pid_of[$name]=$!
done

# REPORT
# Steps are printed in their own order as their results come in. A lane that
# ends without a step's result, because it crashed or was killed, fails it.
lane_status() {
  if [ -z "${status_of[$1]:-}" ]; then
    wait "${pid_of[$1]}"
    status_of[$1]=$?
  fi
}

passed=0
failed=0
failures=()
for name in "${names[@]}"; do
  lane=${lane_of[$name]}
  result=$logs/$name.result
  while [ ! -e "$result" ] && kill -0 "${pid_of[$lane]}" 2>/dev/null; do
    sleep 2
  done
  echo "=== $name"
  [ -e "$logs/$name.log" ] && cat "$logs/$name.log"
  if [ -e "$result" ]; then
    read -r verdict seconds < "$result"
    timing="$seconds s"
  else
    lane_status "$lane"
    verdict=FAIL
    timing="lane $lane ended with status ${status_of[$lane]} before this step did"
  fi
  if [ "$verdict" = pass ]; then
    passed=$((passed + 1))
    echo "=== $name: pass ($timing)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($timing)"
  fi
done

for name in "${lanes[@]}"; do
  lane_status "$name"
  if [ "${status_of[$name]}" -eq 0 ]; then
    echo "ci: lane $name: $(cat "$logs/lane-$name.seconds") s on CPUs ${cpus_of[$name]}"
  else
    failed=$((failed + 1))
    failures+=("lane-$name")
    echo "ci: lane $name: FAIL (status ${status_of[$name]})"
  fi
done
echo "ci: $((SECONDS - lane_start)) s in all"

echo "failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
