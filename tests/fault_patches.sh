#!/bin/bash
# Usage: tests/fault_patches.sh
# Writes tests/NAME/fault.patch for each test of a mended fault. The patch
# puts the RTL of the commit that has the fault back over the mended files,
# and the test's bad variant applies it to a copy of rtl/. That commit is
# 8e0ce80 (release 2.0) unless write_from names another.
set -euo pipefail
cd "$(dirname "$0")/.."

release=8e0ce80

write_from() {
  local commit=$1 name=$2 title="the RTL of commit $1"
  shift 2
  if [ $commit = $release ]; then
    title="the release 2.0 RTL"
  fi
  {
    echo "Puts back $title of $*; written by tests/fault_patches.sh."
    echo
    git diff -R $commit -- "$@"
  } > tests/$name/fault.patch
  echo "tests/$name/fault.patch: $(grep -c '^[-+][^-+]' tests/$name/fault.patch) changed lines"
}

write() {
  write_from $release "$@"
}

write sram_enables rtl/rdo_sram_64x64.sv rtl/rdo_sram_256x32.sv
write one_tone rtl/rdo_decision.sv
write reset_queued rtl/rdo_shot_control.sv rtl/rdo_channel.sv rtl/rdo_channel_result.sv
write register_sweep rtl/rdo_decision_tail.sv
write_from 84c77c9 reset_twice rtl/rdo_shot_control.sv rtl/rdo_channel.sv rtl/rdo_channel_result.sv
write_from 3a3219f xcheck_one_tone rtl/rdo_shot_scheduler.sv
