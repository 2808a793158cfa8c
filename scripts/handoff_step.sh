#!/bin/bash
# handoff_step.sh WORK NAME COMMAND...: runs one hand-off session into WORK/NAME.log.
set -uo pipefail
work=$1
name=$2
shift 2
echo "handoff: $name"
start=$SECONDS
if ! "$@" > "$work/$name.log" 2>&1; then
  tail -n 30 "$work/$name.log"
  echo "handoff: $name failed after $((SECONDS - start)) s, see $work/$name.log"
  exit 1
fi
echo "handoff: $name done in $((SECONDS - start)) s"
