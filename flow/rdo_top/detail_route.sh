#!/bin/bash
# Usage: OPENROAD="openroad ..." flow/rdo_top/detail_route.sh
# The top's detailed route: a full route, then up to three rounds of antenna
# diodes, each followed by a fresh session for the nets of any router
# violation left. Every step is a session of its own.
set -uo pipefail
cd "$(dirname "$0")/../.."

step() {
  echo "detail_route: step $1"
  ROUTE_STEP=$1 $OPENROAD flow/rdo_top/run_detail_route.tcl
}

step first || exit 1
step violations || exit 1
for round in 1 2 3; do
  step diodes
  status=$?
  if [ $status -eq 3 ]; then
    echo "detail_route: no antenna violation after round $((round - 1))"
    exit 0
  fi
  [ $status -eq 0 ] || exit 1
  step violations || exit 1
done
echo "detail_route: three rounds of diodes done"
