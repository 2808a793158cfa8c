#!/bin/bash
# Landing checks; each step runs even when an earlier one fails.
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

signoff_ok() {
  local name=$1
  local log=build/ci/$name.log
  shift
  mkdir -p build/ci
  signoff "$@" --out "build/ci/$name" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)' "$log"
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

# PROOFS ON SURVIVING MUTANTS
step formal make formal
step formal-bad-input make formal-bad

# FOUR-STATE RESET CHECK
step xcheck make xcheck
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

echo "failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
