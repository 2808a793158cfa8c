#!/bin/bash
# Usage: tests/formal/lane_fifo_full/prove.sh [good|bad|overrun|overrun-original]
set -uo pipefail
cd "$(dirname "$0")/../../.."

variant=${1:-good}
here=tests/formal/lane_fifo_full
work=${FORMAL_WORK:-build/formal/lane_fifo_full_$variant}
limit=${FORMAL_LIMIT:-900}

for tool in sby yosys timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL lane_fifo_full: $tool is not installed"
    exit 1
  fi
done

# WIRING OF THE MODEL
# The harness wires the FIFO, its hold and both reset synchronizers as the
# channel does. Stop if the RTL no longer does the same.
instance() {
  sed -n "/^  $2 (/,/^  );/p" "$1"
}
wiring=(
  "rdo_reset_sync u_core_reset_sync|\.reset_in_n  (rst_core_n)"
  "rdo_reset_sync u_core_reset_sync|\.reset_out_n (core_rst_n)"
  "rdo_reset_sync u_lane_reset_sync|\.clk         (lane_clock)"
  "rdo_reset_sync u_lane_reset_sync|\.reset_in_n  (lane_rst_n \&\& rst_core_n)"
  "rdo_reset_sync u_lane_reset_sync|\.reset_out_n (lane_side_rst_n)"
  "rdo_lane_fifo u_lane_fifo|\.lane_clk      (lane_clock)"
  "rdo_lane_fifo u_lane_fifo|\.lane_rst_n    (lane_side_rst_n)"
  "rdo_lane_fifo u_lane_fifo|\.clk           (clk_core)"
  "rdo_lane_fifo u_lane_fifo|\.rst_n         (core_rst_n)"
  "rdo_lane_fifo u_lane_fifo|\.hold          (table_hold \&\& !fifo_half_full)"
  "rdo_lane_fifo u_lane_fifo|\.half_full     (fifo_half_full)"
)
for entry in "${wiring[@]}"; do
  IFS='|' read -r name pattern <<< "$entry"
  if ! instance rtl/rdo_channel.sv "$name" | grep -q "$pattern"; then
    echo "FAIL lane_fifo_full: $name in rtl/rdo_channel.sv no longer matches the harness ($pattern)"
    exit 1
  fi
done

# The proof takes the synchronizers from its own model, which is checked
# here against the two flops of the wrapper.
for pattern in "first_stage <= RESET_VALUE;" "data_out <= RESET_VALUE;" "first_stage <= data_in;" \
               "data_out <= first_stage;"; do
  if [ "$(grep -cF "$pattern" rtl/rdo_sync_bit.sv)" != 1 ]; then
    echo "FAIL lane_fifo_full: rtl/rdo_sync_bit.sv no longer matches the synchronizer model ($pattern)"
    exit 1
  fi
done

# CHANGED COPY
# good is the surviving mutant, full stuck at 0 in the write enable of entry
# 3, proved never to matter because full never rises. bad holds half_full at
# 0 and must fail that proof. overrun is the surviving mutant with the lane
# clock allowed to outrun clk_core, checked for a write over a sample not yet
# read, which must fail, and overrun-original is the same check on the
# unchanged FIFO.
enable="      .enable      (lane_rst_n \&\& !full \&\& write_binary\[3:0\] == 4'(entry)),"
mutant="      .enable      (lane_rst_n \&\& (entry == 3 || !full) \&\& write_binary[3:0] == 4'(entry)),"
half="  assign half_full = 5'(write_binary_core - read_binary) >= 5'd8;"
from=''
to=''
lane_no_faster=1
check_full=1
check_overwrite=0
case $variant in
  good)             from=$enable; to=$mutant ;;
  bad)              from=$(sed 's/[][]/\\&/g' <<< "$half"); to="  assign half_full = 1'b0;" ;;
  overrun)          from=$enable; to=$mutant; lane_no_faster=0; check_full=0; check_overwrite=1 ;;
  overrun-original) lane_no_faster=0; check_full=0; check_overwrite=1 ;;
  *)                echo "FAIL lane_fifo_full: unknown variant $variant"; exit 1 ;;
esac

rm -rf "$work"
mkdir -p "$work/src"
cp rtl/rdo_pkg.sv rtl/rdo_clock_gate.sv rtl/rdo_sync_bit.sv rtl/rdo_reset_sync.sv tb/rdo_kit_cells.sv \
   $here/clock_step.v $here/sync_bit.v $here/harness.sv "$work/src/"
if [ -n "$from" ]; then
  sed "s/^$from\$/$to/" rtl/rdo_lane_fifo.sv > "$work/src/rdo_lane_fifo.sv"
else
  cp rtl/rdo_lane_fifo.sv "$work/src/"
fi
sed -e "s/-G LANE_NO_FASTER=1 -G CHECK_FULL=1 -G CHECK_OVERWRITE=0 /-G LANE_NO_FASTER=$lane_no_faster -G CHECK_FULL=$check_full -G CHECK_OVERWRITE=$check_overwrite /" \
  $here/lane_fifo_full.sby > "$work/src/lane_fifo_full.sby"

# Exactly one changed line, except in overrun-original.
expected=1
[ "$variant" = overrun-original ] && expected=0
if [ "$(diff rtl/rdo_lane_fifo.sv "$work/src/rdo_lane_fifo.sv" | grep -c '^>')" != "$expected" ] ||
   ! grep -q -- "-G LANE_NO_FASTER=$lane_no_faster -G CHECK_FULL=$check_full -G CHECK_OVERWRITE=$check_overwrite " \
     "$work/src/lane_fifo_full.sby"; then
  echo "FAIL lane_fifo_full: the change did not apply to the RTL"
  exit 1
fi
for file in clock_step.v sync_bit.v rdo_pkg.sv rdo_kit_cells.sv rdo_clock_gate.sv rdo_sync_bit.sv \
            rdo_reset_sync.sv rdo_lane_fifo.sv harness.sv; do
  echo "$file" >> "$work/src/lane_fifo_full.sby"
done

# PROOF
start=$SECONDS
(cd "$work/src" && timeout $limit sby -f lane_fifo_full.sby > ../sby.log 2>&1)
status=$?
result=$(grep -oE 'DONE \((PASS|FAIL|UNKNOWN|ERROR|TIMEOUT)' "$work/sby.log" | tail -n 1)
[ $status = 124 ] && result="time-out after $limit s"
echo "lane_fifo_full $variant: ${result:-no result} in $((SECONDS - start)) s ($work/sby.log)"
grep -m1 -oE 'failed assertion .* step [0-9]+' "$work/sby.log"
[ "$status" = 0 ] && [ "$result" = "DONE (PASS" ]
