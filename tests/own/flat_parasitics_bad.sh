#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."

work=build/own/flat_parasitics_bad
rm -rf $work
mkdir -p $work/spef
openroad="openroad -no_init -no_splash -threads ${NUM_THREADS:-4} -exit"

# INPUTS
# The same variables as the flat timing check, with sign-off's SPEF.
if [ -z "${FLAT_TOP_DB:-}" ] || [ -z "${FLAT_CHANNEL_DB:-}" ] ||
   [ -z "${FLAT_TOP_SPEF:-}" ] || [ -z "${FLAT_CHANNEL_SPEF:-}" ]; then
  echo "FAIL inputs: FLAT_TOP_DB, FLAT_CHANNEL_DB, FLAT_TOP_SPEF and FLAT_CHANNEL_SPEF must be set (CHECK_STAGE=6_final)"
  echo "flat_parasitics_bad: 0 passed, 1 failed"
  exit 1
fi
spef_name=$(basename "$FLAT_TOP_SPEF")
prefix=${spef_name%%CORNER*}
suffix=${spef_name##*CORNER}

# TIMED NET WITHOUT PARASITICS
# The top's slow SPEF loses its first net that runs from one cell output to
# a flop's D pin inside the top. The other corners are linked unchanged.
planted=""
for source in $(dirname "$FLAT_TOP_SPEF")/$prefix*$suffix; do
  name=$(basename "$source")
  corner=${name#$prefix}
  corner=${corner%$suffix}
  if [[ $corner != slow_* ]]; then
    ln -s "$(realpath "$source")" $work/spef/$name
    continue
  fi
  awk -v info=$work/planted.txt '
    /^\*NAME_MAP/ { map = 1; print; next }
    /^\*(PORTS|D_NET)/ { map = 0 }
    map && NF == 2 { names[$1] = $2 }
    /^\*D_NET/ { block = $0; net = $2; inside = 1; next }
    inside {
      block = block "\n" $0
      if ($1 == "*I" && $3 == "O") { drivers++; driver = $2 }
      if (!/^\*END/) next
      inside = 0
      if (!done && drivers == 1 && block ~ /\n\*I [^ ]+:D I / && block !~ /rdo_channel|\n\*P /) {
        split(driver, parts, ":")
        instance = (parts[1] in names) ? names[parts[1]] : parts[1]
        net = (net in names) ? names[net] : net
        gsub(/\\/, "", instance)
        gsub(/\\/, "", net)
        print instance "/" parts[2], net > info
        done = 1
      } else {
        print block
      }
      drivers = 0
      next
    }
    { print }
  ' "$source" > $work/spef/$name
  planted=$(cat $work/planted.txt 2>/dev/null)
done

if [ -z "$planted" ]; then
  echo "FAIL plant: no slow SPEF matching $FLAT_TOP_SPEF, or no net from a cell to a flop's D pin in it"
  echo "flat_parasitics_bad: 0 passed, 1 failed"
  exit 1
fi
read -r driver net <<< "$planted"
echo "NOTE planted: the D_NET of $net, driven by $driver, removed from the top's slow SPEF"

# The check must exit non-zero and name the driver in its parasitics verdict.
FLAT_TOP_SPEF=$work/spef/$spef_name FLAT_MODES=func FLAT_CORNERS=slow FLAT_WORK=$work/run \
  $openroad scripts/flat_timing.tcl > $work/flat_timing.out 2>&1
status=$?
verdict=$(grep '^FAIL parasitics func slow: ' $work/flat_timing.out)
if [ $status -ne 0 ] && grep -qF " first $driver on net " <<< "$verdict"; then
  echo "PASS missing_net: flat_timing failed as expected (exit $status)"
  echo "$verdict"
  echo "flat_parasitics_bad: 1 passed, 0 failed"
  exit 0
fi
echo "FAIL missing_net: expected exit non-zero and a parasitics FAIL naming $driver, got exit $status"
grep -E '^(PASS|FAIL|NOTE) ' $work/flat_timing.out | tail -n 20
echo "flat_parasitics_bad: 0 passed, 1 failed"
exit 1
