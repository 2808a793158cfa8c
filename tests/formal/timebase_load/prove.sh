#!/bin/bash
# Usage: tests/formal/timebase_load/prove.sh [good|bad|skew|original]
set -uo pipefail
cd "$(dirname "$0")/../../.."

variant=${1:-good}
here=tests/formal/timebase_load
work=${FORMAL_WORK:-build/formal/timebase_load_$variant}

for tool in sby yosys; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL timebase_load: $tool is not installed"
    exit 1
  fi
done

# WIRING OF THE MODEL
# The miter connects the top's timebase and channel 1's copy directly, each
# behind its own reset synchronizer on the raw pin. Stop if the RTL no longer
# does the same.
instance() {
  sed -n "/^  $2 (/,/^  );/p" "$1"
}
wiring=(
  "rtl/rdo_top.sv|rdo_reset_sync u_reset_sync|\.reset_in_n  (rst_core_n)"
  "rtl/rdo_top.sv|rdo_reset_sync u_reset_sync|\.reset_out_n (rst_n)"
  "rtl/rdo_top.sv|rdo_timebase u_timebase|\.rst_n          (rst_n)"
  "rtl/rdo_top.sv|rdo_channel u_channel1|\.rst_core_n     (rst_core_n)"
  "rtl/rdo_top.sv|rdo_channel u_channel1|\.timebase_load  (timebase_load\[1\])"
  "rtl/rdo_top.sv|rdo_channel u_channel1|\.timebase_value (timebase_value\[1\])"
  "rtl/rdo_channel.sv|rdo_reset_sync u_core_reset_sync|\.reset_in_n  (rst_core_n)"
  "rtl/rdo_channel.sv|rdo_reset_sync u_core_reset_sync|\.reset_out_n (core_rst_n)"
  "rtl/rdo_channel.sv|rdo_timebase_copy u_timebase|\.rst_n    (core_rst_n)"
  "rtl/rdo_channel.sv|rdo_timebase_copy u_timebase|\.load     (timebase_load)"
  "rtl/rdo_channel.sv|rdo_timebase_copy u_timebase|\.value    (timebase_value)"
)
for entry in "${wiring[@]}"; do
  IFS='|' read -r file name pattern <<< "$entry"
  if ! instance "$file" "$name" | grep -q "$pattern"; then
    echo "FAIL timebase_load: $name in $file no longer matches the miter ($pattern)"
    exit 1
  fi
done

# CHANGED COPY
# good is the surviving mutant, load_sum stuck at 0, with the release on the
# same edge for both synchronizers. bad adds 5 instead of 4 on a load and
# must fail. skew is the surviving mutant with the release allowed to reach
# the two synchronizers on adjacent edges, and original is the unchanged copy
# under that skew.
skew=0
from=''
to=''
case $variant in
  good)     from='load_sum <= load_q;'; to="load_sum <= 1'b0;" ;;
  bad)      from="low_sum <= {1'b0, value_q\[15:0\]} + 17'd4;"; to="low_sum <= {1'b0, value_q[15:0]} + 17'd5;" ;;
  skew)     from='load_sum <= load_q;'; to="load_sum <= 1'b0;"; skew=1 ;;
  original) skew=1 ;;
  *)        echo "FAIL timebase_load: unknown variant $variant"; exit 1 ;;
esac

rm -rf "$work"
mkdir -p "$work/src"
cp rtl/rdo_pkg.sv rtl/rdo_reset_sync.sv rtl/rdo_timebase.sv rtl/rdo_timebase_copy.sv \
   $here/miter.sv "$work/src/"
sed -e "s/RELEASE_SKEW=0/RELEASE_SKEW=$skew/" $here/timebase_load.sby > "$work/src/timebase_load.sby"
edit=(-e 's/^module rdo_timebase_copy (/module rdo_timebase_copy_mutant (/')
[ -n "$from" ] && edit+=(-e "s/$from/$to/")
sed "${edit[@]}" rtl/rdo_timebase_copy.sv > "$work/src/rdo_timebase_copy_mutant.sv"

# The renamed module line and, except in original, the changed line.
expected=2
[ "$variant" = original ] && expected=1
changed=$(diff rtl/rdo_timebase_copy.sv "$work/src/rdo_timebase_copy_mutant.sv" | grep -c '^>')
if [ "$changed" != "$expected" ] ||
   ! grep -q '^module rdo_timebase_copy_mutant (' "$work/src/rdo_timebase_copy_mutant.sv" ||
   ! grep -q "RELEASE_SKEW=$skew " "$work/src/timebase_load.sby"; then
  echo "FAIL timebase_load: the change did not apply to the RTL"
  exit 1
fi
for file in "$work"/src/*.sv; do
  echo "$(basename "$file")" >> "$work/src/timebase_load.sby"
done

# PROOF
(cd "$work/src" && timeout 300 sby -f timebase_load.sby > ../sby.log 2>&1)
status=$?
result=$(grep -oE 'DONE \((PASS|FAIL|UNKNOWN|ERROR|TIMEOUT)' "$work/sby.log" | tail -n 1)
echo "timebase_load $variant: ${result:-no result} ($work/sby.log)"
[ "$status" = 0 ] && [ "$result" = "DONE (PASS" ]
