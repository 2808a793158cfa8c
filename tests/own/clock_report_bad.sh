#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."

database=${1:-build/rdo_channel/3_place.odb}
top_database=${2:-build/rdo_top/3_place.odb}
work=build/own/clock_report_bad
rm -rf $work
mkdir -p $work
openroad="openroad -no_init -no_splash -threads ${NUM_THREADS:-4} -exit"
passed=0
failed=0

# expect NAME PATTERN COMMAND...: the command must exit non-zero and print PATTERN.
expect() {
  local name=$1 pattern=$2
  shift 2
  "$@" > $work/$name.out 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -qE "$pattern" $work/$name.out; then
    echo "PASS $name: clock_report failed as expected (exit $status)"
    passed=$((passed + 1))
  else
    echo "FAIL $name: expected a failure matching '$pattern', got exit $status"
    tail -n 20 $work/$name.out
    failed=$((failed + 1))
  fi
}

# LATE FLOPS
# Eight delay cells in front of a flop's clock pin make it the latest sink of
# its clock, by 3 to 4.5 ns at the slow corner. In the channel this is the
# lane's frame capture flop. In a channel copy placed in the top it is a core
# flop, which the top's timing view of the channel does not show, so only the
# flat design finds it late.
cat > $work/plant.tcl <<'TCL'
read_db $::env(PLANT_DB)
set block [ord::get_db_block]
set flop [$block findInst $::env(PLANT_INST)]
if {$flop eq "NULL"} {
  puts "no instance $::env(PLANT_INST)"
  exit 1
}
set pin [$flop findITerm CLK]
set net [$pin getNet]
$pin disconnect
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
lassign [$flop getLocation] x y
for {set index 0} {$index < 8} {incr index} {
  set cell [odb::dbInst_create $block $master planted_delay_$index]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block planted_delay_net_$index]
  [$cell findITerm X] connect $net
}
$pin connect $net
write_db $::env(PLANT_OUT)
TCL
if ! PLANT_DB=$database PLANT_OUT=$work/late_flop.odb PLANT_INST='captured_frame$_DFF_P_' \
    $openroad $work/plant.tcl > $work/plant.log 2>&1; then
  echo "FAIL plant: the delay cells were not inserted"
  tail -n 20 $work/plant.log
  failed=$((failed + 1))
else
  expect late_flop '^FAIL lane_clk insertion func slow: [0-9.]+ ns at captured_frame\$_DFF_P_/CLK' \
    env CLOCK_DB=$work/late_flop.odb CLOCK_LEVEL=rdo_channel CLOCK_WORK=$work/late_flop $openroad scripts/clock_report.tcl
fi

core_flop='u_decision.g_tone\[1\].copy_n_i_bank\[1\]$_DFF_P_'
if ! PLANT_DB=$database PLANT_OUT=$work/late_core_flop.odb PLANT_INST=$core_flop \
    $openroad $work/plant.tcl > $work/plant_core.log 2>&1; then
  echo "FAIL plant_core: the delay cells were not inserted"
  tail -n 20 $work/plant_core.log
  failed=$((failed + 1))
else
  expect late_channel_flop \
    '^FAIL clk_core insertion func slow: [0-9.]+ ns at u_channel[0-3]/u_decision\.g_tone\[1\]\.copy_n_i_bank\[1\]\$_DFF_P_/CLK' \
    env CLOCK_LEVEL=rdo_top FLAT_TOP_DB=$top_database FLAT_CHANNEL_DB=$work/late_core_flop.odb CLOCK_MODES=func \
    CLOCK_WORK=$work/late_channel_flop $openroad scripts/clock_report.tcl
fi

# CLOCK TREE WITHOUT PARASITICS
# A SPEF with the reset net alone leaves every clock net of the channel bare.
cat > $work/empty.spef <<'SPEF'
*SPEF "IEEE 1481-1998"
*DESIGN "rdo_channel"
*DATE "0"
*VENDOR "none"
*PROGRAM "none"
*VERSION "0"
*DESIGN_FLOW "NAME_SCOPE LOCAL"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*D_NET rst_core_n 0.001
*CONN
*P rst_core_n I
*CAP
1 rst_core_n 0.001
*END
SPEF
expect bare_tree '^FAIL parasitics func slow: [0-9]+ clock tree drivers without parasitics' \
  env CLOCK_DB=$database CLOCK_LEVEL=rdo_channel CLOCK_SPEF=$work/empty.spef CLOCK_MODES=func \
  CLOCK_WORK=$work/bare_tree $openroad scripts/clock_report.tcl

# INPUTS THAT ARE MISSING
expect missing '^FAIL inputs: ' \
  env CLOCK_DB=$work/no_such.odb CLOCK_LEVEL=rdo_channel CLOCK_WORK=$work/missing $openroad scripts/clock_report.tcl

echo "clock_report_bad: $passed passed, $failed failed"
[ $failed -eq 0 ]
