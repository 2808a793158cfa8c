#!/bin/bash
# Usage: tests/fault_patches.sh
# Writes tests/NAME/fault.patch for each test of a mended fault. The patch
# puts the RTL of commit 8e0ce80 (release 2.0, which has the fault) back over
# the mended files, and the test's bad variant applies it to a copy of rtl/.
set -euo pipefail
cd "$(dirname "$0")/.."

release=8e0ce80

write() {
  local name=$1
  shift
  {
    echo "Puts back the release 2.0 RTL of $*; written by tests/fault_patches.sh."
    echo
    git diff -R $release -- "$@"
  } > tests/$name/fault.patch
  echo "tests/$name/fault.patch: $(grep -c '^[-+][^-+]' tests/$name/fault.patch) changed lines"
}

write sram_enables rtl/rdo_sram_64x64.sv rtl/rdo_sram_256x32.sv
write one_tone rtl/rdo_decision.sv
write reset_queued rtl/rdo_shot_control.sv rtl/rdo_channel.sv rtl/rdo_channel_result.sv
write register_sweep rtl/rdo_decision_tail.sv
