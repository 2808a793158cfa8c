#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

database=${1:-build/rdo_channel/3_1_place_gp.odb}
netlist=${2:-build/rdo_channel/1_synth.v}
level=rdo_channel
rules=flow/$level/floorplan_rules.tcl
work=build/check_floorplan_bad
mkdir -p $work
openroad="openroad -no_init -no_splash -threads ${NUM_THREADS:-4} -exit"
failed=0

# BROKEN DATABASES
# One copy with its first SRAM or partition turned by 90 degrees, one with a
# signal port moved to the middle of another edge.
cat > $work/break.tcl <<'TCL'
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
switch $::env(BREAK) {
  rotate {
    set macros [lsort [lmap inst [$block getInsts] {
      expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
    }]]
    set inst [$block findInst [lindex $macros 0]]
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    puts "rotated [$inst getName]"
  }
  move_pin {
    set die [$block getDieArea]
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      set layer [$box getTechLayer]
      set width [expr {[$box xMax] - [$box xMin]}]
      set height [expr {[$box yMax] - [$box yMin]}]
      set x [expr {([$die xMin] + [$die xMax]) / 2}]
      if {[$box yMin] == [$die yMin]} {
        set y [expr {[$die yMax] - $height}]
      } else {
        set y [$die yMin]
      }
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer $x $y [expr {$x + $width}] [expr {$y + $height}]
      $bpin setPlacementStatus PLACED
      puts "moved [$bterm getName] to the middle of the [expr {$y == [$die yMin] ? "south" : "north"}] edge"
      break
    }
  }
}
write_db $::env(BAD_DB)
TCL

# expect NAME DATABASE RULE STAGE: the check must exit non-zero with a FAIL line for RULE.
expect() {
  local name=$1 db=$2 rule=$3 stage=$4
  FLOORPLAN_DB=$db FLOORPLAN_RULES=$rules FLOORPLAN_STAGE=$stage $openroad scripts/check_floorplan.tcl > $work/$name.log 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q "^FAIL $rule " $work/$name.log; then
    echo "PASS $name: the check failed on $rule (exit $status)"
  else
    echo "FAIL $name: expected a failure on $rule, got exit $status"
    tail -n 30 $work/$name.log
    failed=1
  fi
}

if [ ! -r "$database" ]; then
  echo "FAIL no database $database to break"
  exit 1
fi

for case in rotate move_pin; do
  if ! GOOD_DB=$database BAD_DB=$work/$case.odb BREAK=$case $openroad $work/break.tcl > $work/break_$case.log 2>&1; then
    echo "FAIL could not write the $case database"
    tail -n 20 $work/break_$case.log
    failed=1
  fi
done

# OUTLINE WITH THE OLD ALLOWANCE
# The channel's floorplan stage, run from a copy of the flow whose sizing
# grows the cells by the planning allowance again and takes its rows with no
# die-area cap, as release 1.1 did.
copy=$work/old_allowance
rm -rf $copy
mkdir -p $copy/build/rdo_channel
cp -r flow constraints $copy/
ln -s "$(realpath "$netlist")" $copy/build/rdo_channel/1_synth.v
plant=$(python3 - $copy/flow/rdo_channel/floorplan.tcl <<'PY'
import sys
path = sys.argv[1]
text = open(path).read()
sizing = "set needed [expr {($cell_area + $macro_area) / $target_utilization}]"
grown = "set needed [expr {($cell_area * (1 + $growth_after_synthesis) + $macro_area) / $target_utilization}]"
if text.count(sizing) != 1:
    print("sizing line found %d times" % text.count(sizing))
    sys.exit(1)
open(path, "w").write(text.replace(sizing, grown))
outline_path = path.replace("rdo_channel/floorplan.tcl", "common/outline.tcl")
outline = open(outline_path).read()
goals = ["set channel_die_area_goal 1460000.0", "set top_die_area_goal 7000000.0"]
for goal in goals:
    if outline.count(goal) != 1:
        print("goal line found %d times: %s" % (outline.count(goal), goal))
        sys.exit(1)
    outline = outline.replace(goal, goal.split(" ")[0] + " " + goal.split(" ")[1] + " 1e12")
open(outline_path, "w").write(outline)
print("planted")
PY
)
if [ "$plant" != planted ]; then
  echo "FAIL could not plant the old allowance: $plant"
  failed=1
elif ! BLOCK=rdo_channel $openroad $copy/flow/stages/floorplan.tcl > $work/floorplan_old_allowance.log 2>&1; then
  echo "FAIL the floorplan with the old allowance did not run"
  tail -n 20 $work/floorplan_old_allowance.log
  failed=1
else
  grep "FLW-0020" $work/floorplan_old_allowance.log
fi

expect rotate $work/rotate.odb orientation placed
expect move_pin $work/move_pin.odb pin_order placed
expect missing $work/no_such.odb inputs placed
expect old_allowance $copy/build/rdo_channel/2_floorplan.odb utilization start

exit $failed
