#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

mode=${1:-}
shift || true
work=${XCHECK_WORK:-build/xcheck/$mode}
bench=tests/xcheck/rdo_xcheck_tb.sv
bench_top=rdo_xcheck_tb
if [ "$mode" = one-tone ]; then
  bench=tests/xcheck_one_tone/rdo_xcheck_one_tone_tb.sv
  bench_top=rdo_xcheck_one_tone_tb
fi
run_limit=${XCHECK_SECONDS:-100}
failures=()

fail() {
  failures+=("FAIL $1: $2")
}

finish() {
  local log=${1:-}
  local passed=0
  local failed=0
  if [ -n "$log" ] && [ -r "$log" ]; then
    grep -E '^(PASS|FAIL) ' "$log"
    passed=$(grep -c '^PASS ' "$log")
    failed=$(grep -c '^FAIL ' "$log")
  fi
  for line in "${failures[@]}"; do
    echo "$line"
    failed=$((failed + 1))
  done
  echo "xcheck: $passed passed, $failed failed"
  [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
  exit $?
}

case $mode in
  rtl|netlist|one-tone) ;;
  *)
    fail usage "scripts/xcheck.sh rtl [RTL_DIR] | one-tone [RTL_DIR] | netlist FILE..."
    finish
    ;;
esac

rm -rf "$work"
mkdir -p "$work"

# TOOLS AND KIT
tools="iverilog vvp timeout"
[ "$mode" != netlist ] && tools="$tools yosys python3"
for tool in $tools; do
  command -v $tool > /dev/null || fail tools "$tool is not installed"
done
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
cell_models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
for file in $cell_models $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $bench; do
  [ -r "$file" ] || fail inputs "cannot read $file"
done
[ ${#failures[@]} -eq 0 ] || finish

# ONE TONE
# The one-tone mode runs on a copy of the RTL with TONES set to 1 in rdo_pkg.
if [ "$mode" = one-tone ]; then
  source_dir=${1:-rtl}
  package_line="  localparam int TONES = 2;                // tones per channel, 1 to 2"
  if [ ! -d "$source_dir" ]; then
    fail inputs "cannot read $source_dir"
  elif [ "$(grep -cxF "$package_line" "$source_dir/rdo_pkg.sv" 2>/dev/null)" != 1 ]; then
    fail inputs "expected one '$package_line' in $source_dir/rdo_pkg.sv"
  fi
  [ ${#failures[@]} -eq 0 ] || finish
  cp -r "$source_dir" "$work/rtl"
  sed -i 's/^  localparam int TONES = 2; /  localparam int TONES = 1; /' "$work/rtl/rdo_pkg.sv"
  if [ "$(grep -c '^  localparam int TONES = 1; ' "$work/rtl/rdo_pkg.sv")" != 1 ]; then
    fail inputs "TONES was not set to 1 in $work/rtl/rdo_pkg.sv"
    finish
  fi
  set -- "$work/rtl"
fi

# DESIGN SOURCES
if [ "$mode" != netlist ]; then
  rtl_dir=${1:-rtl}
  sources=$(python3 -c '
import json, sys
design = json.load(open("designs/rdo_top.json"))
print(" ".join(sys.argv[1] + "/" + name.split("/", 1)[1] for name in design["files"]))
' "$rtl_dir") || fail inputs "cannot read the file list of designs/rdo_top.json"
  for file in $sources; do
    [ -r "$file" ] || fail inputs "cannot read $file"
  done
  [ ${#failures[@]} -eq 0 ] || finish

  # Icarus cannot parse the RTL (struct assignment patterns, variable
  # indices into packed arrays), so the synthesis frontend elaborates it to
  # plain Verilog first. No optimization runs, so no unknown value is folded
  # away. An unknown select then gives an unknown mux output, as in gates,
  # where the RTL would take the else branch. Assertions are left out because
  # they fire on the unknown state before reset. The front end refuses a
  # constant index past a vector's bounds. XCHECK_SLANG_OPTIONS adds options
  # to it: tests/xcheck/xcheck_bad.sh makes that refusal a warning with
  # -Wno-error=index-oob, to show the unknown value that such a read gives.
  libraries="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
  for macro in $(grep -ohE 'RM_IHPSG13_\w+' $sources | sort -u); do
    libraries="$libraries $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib"
  done
  script=""
  for library in $libraries; do
    script="$script read_liberty -lib $library;"
  done
  script="$script plugin -i slang;"
  script="$script read_slang --threads 4 ${XCHECK_SLANG_OPTIONS:-} --top rdo_top --keep-hierarchy --ignore-assertions -I $rtl_dir $sources;"
  script="$script hierarchy -check -top rdo_top; proc;"
  script="$script write_verilog -noattr $work/rdo_top_rtl.v"
  if ! timeout 60 yosys -q -l "$work/elaborate.log" -p "$script" > /dev/null 2>&1; then
    fail elaborate "yosys could not elaborate the RTL, see $work/elaborate.log"
    grep -iE 'error' "$work/elaborate.log" | head -n 10
    finish
  fi
  design_files=$work/rdo_top_rtl.v
else
  [ $# -gt 0 ] || fail inputs "no netlist given"
  for file in "$@"; do
    [ -r "$file" ] || fail inputs "cannot read $file"
  done
  [ ${#failures[@]} -eq 0 ] || finish
  for module in rdo_top rdo_channel; do
    grep -qE "^\s*module\s+$module\s*\(" "$@" || fail inputs "no netlist defines $module"
  done
  [ ${#failures[@]} -eq 0 ] || finish

  # The kit's flops update Q in the same time step as their clock, so a flop
  # behind a clock gate or buffer can take its neighbour's new value. A copy
  # of the cell models gives every flop and latch 100 ps from clock to Q.
  sed -E 's/^(\s*)(ihp_(dff|latch)\w*) \(int_fwire_IQ,/\1\2 #(0.1) (int_fwire_IQ,/' \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$work/sg13g2_stdcell.v"
  delayed=$(grep -c '#(0.1) (int_fwire_IQ,' "$work/sg13g2_stdcell.v")
  if [ "$delayed" -eq 0 ]; then
    fail inputs "no flop found in the kit's cell models to delay"
    finish
  fi
  cell_models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $work/sg13g2_stdcell.v"
  design_files="$*"
fi

# COMPILE
sram_models="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for macro in $(grep -ohE 'RM_IHPSG13_\w+' $design_files | sort -u); do
  sram_models="$sram_models $kit/sg13g2_sram/verilog/$macro.v"
done
if ! iverilog -g2012 -DFUNCTIONAL -s $bench_top -o "$work/xcheck.vvp" \
    $bench $design_files $cell_models $sram_models > "$work/compile.log" 2>&1; then
  fail compile "iverilog stopped, see $work/compile.log"
  grep -v 'ifnone with an edge-sensitive path' "$work/compile.log" | head -n 10
  finish
fi

# SIMULATE
timeout $run_limit vvp -n "$work/xcheck.vvp" > "$work/xcheck.log" 2>&1
status=$?
if [ $status -eq 124 ]; then
  fail simulate "no result within $run_limit s"
elif [ $status -ne 0 ]; then
  fail simulate "vvp exited with $status, see $work/xcheck.log"
fi
if ! grep -qE '^xcheck: [0-9]+ passed, [0-9]+ failed$' "$work/xcheck.log"; then
  fail simulate "the bench did not finish, see $work/xcheck.log"
fi

# Any other message from the simulator (a runtime error, a warning) fails too.
unexpected=$(grep -vE '^(PASS|FAIL) |^xcheck: [0-9]+ passed, [0-9]+ failed$|: \$finish called at ' "$work/xcheck.log" | head -n 3)
if [ -n "$unexpected" ]; then
  fail simulate "unexpected output: $(echo "$unexpected" | head -n 1)"
fi
finish "$work/xcheck.log"
