#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

level=${1:-}
database=${2:-}
channel_database=${3:-}
step=${SCAN_STEP:-all}
work=${SCAN_WORK:-build/own/scan_shift/$level}
run_limit=${SCAN_SECONDS:-1200}
openroad="openroad -no_init -no_splash -threads ${NUM_THREADS:-4} -exit"
failures=()

fail() {
  failures+=("FAIL $1: $2")
}

finish() {
  local passed=0
  local failed=0
  for log in "$@"; do
    [ -r "$log" ] || continue
    grep -E '^(PASS|FAIL) ' "$log"
    passed=$((passed + $(grep -c '^PASS ' "$log")))
    failed=$((failed + $(grep -c '^FAIL ' "$log")))
  done
  for line in "${failures[@]}"; do
    echo "$line"
    failed=$((failed + 1))
  done
  echo "scan_shift: $passed passed, $failed failed"
  [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
  exit $?
}

case "$level:$step" in
  rdo_channel:all | rdo_channel:netlist)
    [ -r "$database" ] || fail inputs "cannot read the channel database '$database'"
    ;;
  rdo_top:all | rdo_top:netlist)
    [ -r "$database" ] || fail inputs "cannot read the top database '$database'"
    [ -r "$channel_database" ] || fail inputs "cannot read the channel database '$channel_database'"
    ;;
  rdo_channel:simulate | rdo_top:simulate)
    ;;
  *)
    fail usage "scripts/scan_shift.sh rdo_channel CHANNEL_DB | rdo_top TOP_DB CHANNEL_DB (SCAN_STEP=all, netlist or simulate)"
    ;;
esac

# TOOLS AND KIT
for tool in openroad iverilog vvp timeout; do
  command -v $tool > /dev/null || fail tools "$tool is not installed"
done
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
for file in $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v tests/scan/rdo_scan_tb.sv; do
  [ -r "$file" ] || fail inputs "cannot read $file"
done
[ ${#failures[@]} -eq 0 ] || finish

# NETLISTS AND CHAINS
# Each chain is traced in the database from its scan input through scan flops
# (SCD to Q) and buffers to its scan output. A channel instance in the top
# counts with the length of the channel's own chain, so the channel is traced
# first. The lengths found here are what the simulation expects.
mkdir -p $work
cat > $work/trace.tcl <<'TCL'
read_db $::env(TRACE_DB)
set block [ord::get_db_block]
set level [$block getName]
set chain_lengths [expr {[info exists ::env(CHANNEL_CHAINS)] ? $::env(CHANNEL_CHAINS) : {}}]

proc result {passed text} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $text"
}

proc is_scan_flop {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

# True when a net is driven from the test_mode port through buffers.
proc from_test_mode {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "test_mode"} {
        return 1
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Loads of a net, looking through buffers and delay cells, and through the
# AND gates with test_mode that hold the top's channel scan outputs low
# outside test mode, each as pin or port.
proc loads {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set other NULL
    if {[string match sg13g2_and2* [[$inst getMaster] getName]]} {
      set other [$inst findITerm [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]]
    }
    if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      lappend found {*}[loads [[$inst findITerm X] getNet]]
    } elseif {$other ne "NULL" && [from_test_mode [$other getNet]]} {
      lappend found {*}[loads [[$inst findITerm X] getNet]]
    } else {
      lappend found [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port $bterm]
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_flops
  }
}
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
if {$chains == 0} {
  result 0 "trace: $level has no scan_in port"
  exit 1
}

set lengths {}
set on_chains 0
for {set index 0} {$index < $chains} {incr index} {
  set members {}
  set length 0
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set outcome ""
  while {$outcome eq ""} {
    set next {}
    foreach item [loads $net] {
      lassign $item type load
      if {$type eq "port"} {
        if {[string match scan_out* [$load getName]]} {
          lappend next [list port [$load getName]]
        }
        continue
      }
      set inst [$load getInst]
      set pin [[$load getMTerm] getName]
      if {$pin eq "SCD" && [is_scan_flop $inst]} {
        lappend next [list flop $inst]
      } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> inner]} {
        lappend next [list block $inst $inner]
      }
    }
    if {[llength $next] != 1} {
      set outcome "[llength $next] scan loads on net [$net getName] after $length flops"
      break
    }
    lassign [lindex $next 0] kind object inner
    switch $kind {
      port {
        if {$object eq "scan_out\[$index\]"} {
          set outcome done
        } else {
          set outcome "ends at $object"
        }
      }
      flop {
        incr length
        lappend members [$object getName]
        set net [[$object findITerm Q] getNet]
      }
      block {
        if {[llength $chain_lengths] <= $inner} {
          set outcome "no length known for chain $inner of [$object getName]"
          break
        }
        incr length [lindex $chain_lengths $inner]
        lappend members "[$object getName]/scan_in\[$inner\]"
        set net [[$object findITerm "scan_out\[$inner\]"] getNet]
      }
    }
    if {$length > $scan_flops + 100000} {
      set outcome "loops"
    }
  }
  if {$outcome eq "done"} {
    result 1 "trace chain $index: $length flops from scan_in\[$index\] to scan_out\[$index\]"
    incr on_chains [llength [lsearch -all -glob -not $members */scan_in*]]
  } else {
    result 0 "trace chain $index: $outcome"
  }
  lappend lengths $length
  set file [open $::env(TRACE_OUT)/chain_$index.txt w]
  puts $file [join $members "\n"]
  close $file
}

result [expr {$on_chains == $scan_flops}] \
  "trace coverage: $on_chains of $scan_flops scan flops of $level on a chain"

set file [open $::env(TRACE_OUT)/lengths.txt w]
puts $file $lengths
close $file
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $::env(TRACE_OUT)/$level.v
TCL

# trace NAME DATABASE [CHANNEL_LENGTHS]: copies the database, traces its chains
# and writes its netlist to $work/NAME.
trace() {
  local name=$1 source=$2 channel_lengths=${3:-}
  mkdir -p $work/$name
  rm -f $work/$name/*
  cp "$source" $work/$name/$name.odb
  TRACE_DB=$work/$name/$name.odb TRACE_OUT=$work/$name CHANNEL_CHAINS="$channel_lengths" \
    timeout $run_limit $openroad $work/trace.tcl > $work/trace_$name.log 2>&1
  local status=$?
  rm -f $work/$name/$name.odb
  if [ $status -ne 0 ]; then
    fail "trace $name" "openroad exited with $status, see $work/trace_$name.log"
    grep -E '^\[ERROR' $work/trace_$name.log | head -n 5
  elif [ ! -s $work/$name/$name.v ] || [ ! -s $work/$name/lengths.txt ]; then
    fail "trace $name" "no netlist or chain lengths written, see $work/trace_$name.log"
  fi
}

logs=()
if [ "$step" != simulate ]; then
  rm -rf $work/rdo_channel $work/rdo_top $work/trace_*.log
  if [ "$level" = rdo_top ]; then
    trace rdo_channel "$channel_database"
    logs+=($work/trace_rdo_channel.log)
    if [ -s $work/rdo_channel/lengths.txt ]; then
      trace rdo_top "$database" "$(cat $work/rdo_channel/lengths.txt)"
      logs+=($work/trace_rdo_top.log)
    fi
  else
    trace rdo_channel "$database"
    logs+=($work/trace_rdo_channel.log)
  fi
  [ "$step" = netlist ] && finish "${logs[@]}"
fi

# SIMULATE
# The kit's flops update Q in the same time step as their clock, so a flop
# behind a clock gate or a tree buffer could take its neighbour's new value.
# A copy of the cell models gives every flop and latch 100 ps from clock to Q.
netlists=$work/rdo_channel/rdo_channel.v
defines=""
if [ "$level" = rdo_top ]; then
  netlists="$work/rdo_top/rdo_top.v $netlists"
  defines="-DRDO_TOP"
fi
for file in $netlists $work/$level/lengths.txt; do
  [ -s "$file" ] || fail inputs "cannot read $file"
done
[ ${#failures[@]} -eq 0 ] || finish "${logs[@]}"

sed -E 's/^(\s*)(ihp_(dff|latch)\w*) \(int_fwire_IQ,/\1\2 #(0.1) (int_fwire_IQ,/' \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$work/sg13g2_stdcell.v"
if ! grep -q '#(0.1) (int_fwire_IQ,' "$work/sg13g2_stdcell.v"; then
  fail inputs "no flop found in the kit's cell models to delay"
  finish "${logs[@]}"
fi
sram_models="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for macro in $(grep -ohE 'RM_IHPSG13_\w+' $netlists | sort -u); do
  sram_models="$sram_models $kit/sg13g2_sram/verilog/$macro.v"
done

if ! iverilog -g2012 -DFUNCTIONAL $defines -s rdo_scan_tb -o "$work/scan.vvp" tests/scan/rdo_scan_tb.sv \
    $netlists $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $work/sg13g2_stdcell.v $sram_models \
    > "$work/compile.log" 2>&1; then
  fail compile "iverilog stopped, see $work/compile.log"
  grep -v 'ifnone with an edge-sensitive path' "$work/compile.log" | head -n 10
  finish "${logs[@]}"
fi

index=0
plusargs=""
for length in $(cat $work/$level/lengths.txt); do
  plusargs="$plusargs +length$index=$length"
  index=$((index + 1))
done
timeout $run_limit vvp -n "$work/scan.vvp" $plusargs > "$work/simulate.log" 2>&1
status=$?
if [ $status -eq 124 ]; then
  fail simulate "no result within $run_limit s"
elif [ $status -ne 0 ]; then
  fail simulate "vvp exited with $status, see $work/simulate.log"
elif ! grep -qE '^rdo_scan_tb: [0-9]+ passed, [0-9]+ failed$' "$work/simulate.log"; then
  fail simulate "the bench did not finish, see $work/simulate.log"
fi
finish "${logs[@]}" "$work/simulate.log"
