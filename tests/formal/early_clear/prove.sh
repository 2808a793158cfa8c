#!/bin/bash
# Usage: tests/formal/early_clear/prove.sh [good|bad]
set -uo pipefail
cd "$(dirname "$0")/../../.."

variant=${1:-good}
here=tests/formal/early_clear
work=${FORMAL_WORK:-build/formal/early_clear_$variant}

for tool in sby yosys timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL early_clear: $tool is not installed"
    exit 1
  fi
done

# WIRING OF THE MODEL
# The miter drives the integrator straight from the shot control, on the
# same reset and scan enable, and the early sums reach nothing but the
# decision's tails. Stop if the RTL no longer does the same.
instance() {
  sed -n "/^ *$2 (/,/^ *);/p" "$1"
}
wiring=(
  "rtl/rdo_channel.sv|rdo_shot_control u_shot_control|\.rst_n           (core_rst_n)"
  "rtl/rdo_channel.sv|rdo_shot_control u_shot_control|\.test_enable     (scan_en)"
  "rtl/rdo_channel.sv|rdo_shot_control u_shot_control|\.sample_taken    (sample_taken)"
  "rtl/rdo_channel.sv|rdo_shot_control u_shot_control|\.sample_first    (sample_first)"
  "rtl/rdo_channel.sv|rdo_shot_control u_shot_control|\.sample_early    (sample_early)"
  "rtl/rdo_channel.sv|rdo_shot_control u_shot_control|\.sample_part_end (sample_part_end)"
  "rtl/rdo_channel.sv|rdo_shot_control u_shot_control|\.sample_flag     (sample_flag)"
  "rtl/rdo_channel.sv|rdo_integrator u_integrator|\.rst_n             (core_rst_n)"
  "rtl/rdo_channel.sv|rdo_integrator u_integrator|\.test_enable       (scan_en)"
  "rtl/rdo_channel.sv|rdo_integrator u_integrator|\.sample_taken      (sample_taken)"
  "rtl/rdo_channel.sv|rdo_integrator u_integrator|\.sample_first      (sample_first)"
  "rtl/rdo_channel.sv|rdo_integrator u_integrator|\.sample_early      (sample_early)"
  "rtl/rdo_channel.sv|rdo_integrator u_integrator|\.sample_part_end   (sample_part_end)"
  "rtl/rdo_channel.sv|rdo_integrator u_integrator|\.sample_flag       (sample_flag)"
  "rtl/rdo_channel.sv|rdo_decision u_decision|\.rst_n               (core_rst_n)"
  "rtl/rdo_channel.sv|rdo_decision u_decision|\.test_enable         (scan_en)"
  "rtl/rdo_decision.sv|rdo_decision_tail u_tail|\.rst_n        (rst_n)"
  "rtl/rdo_decision.sv|rdo_decision_tail u_tail|\.test_enable  (test_enable)"
)
for entry in "${wiring[@]}"; do
  IFS='|' read -r file name pattern <<< "$entry"
  if ! instance "$file" "$name" | grep -q "$pattern"; then
    echo "FAIL early_clear: $name in $file no longer matches the miter ($pattern)"
    exit 1
  fi
done

# Every line that names an early sum is a declaration or one of the port
# connections from the integrator through the decision to its tail.
readers=$(grep -hE '\bearly_(i|q|valid)\b' rtl/rdo_channel.sv rtl/rdo_decision.sv |
  grep -vE '^ *logic \[TONES-1:0\](\[31:0\])? +early_(i|q|valid);$' |
  grep -vE '^ *input +logic \[TONES-1:0\](\[31:0\])? +early_(i|q|valid),' |
  grep -vE '^ *\.early_(i|q|valid) +\(early_(i|q|valid)(\[(tone|t)\])?\)')
if [ -n "$readers" ]; then
  echo "FAIL early_clear: the early sums have another reader:"
  echo "$readers"
  exit 1
fi

# MUTATED COPIES
# good is the surviving mutant: early_clear is first_stage[3] alone. bad
# leaves early_clear as it is and sticks valid_stage[4] at 1 in early_add,
# so the early sums take the mixer output of cycles without a sample, and
# lets the tail's second product take early_i again in place of the held
# early_q. Each proof must fail on bad.
rm -rf "$work"
mkdir -p "$work/src"
cp rtl/rdo_pkg.sv rtl/rdo_clock_gate.sv rtl/rdo_shot_control.sv rtl/rdo_integrator.sv rtl/rdo_decision_tail.sv \
   tb/rdo_kit_cells.sv $here/global_step.v $here/miter.sv $here/tail_reads.sv \
   $here/early_clear.sby $here/tail_reads.sby "$work/src/"
mutant=$work/src/rdo_integrator_mutant.sv
tail=$work/src/rdo_decision_tail.sv

edit=(-e 's/^module rdo_integrator (/module rdo_integrator_mutant (/')
case $variant in
  good)
    edit+=(-e 's/^  assign early_clear = valid_stage\[3\] && first_stage\[3\];$/  assign early_clear = first_stage[3];/')
    changed='  assign early_clear = first_stage\[3\];'
    ;;
  bad)
    edit+=(-e 's/^  assign early_add = valid_stage\[4\] && early_stage\[4\];$/  assign early_add = early_stage[4];/')
    changed='  assign early_add = early_stage\[4\];'
    sed -i 's/^  assign operand = early_valid ? early_i : early_q_held;$/  assign operand = early_valid || weight_second ? early_i : early_q_held;/' "$tail"
    ;;
  *)
    echo "FAIL early_clear: unknown variant $variant"
    exit 1
    ;;
esac
sed "${edit[@]}" rtl/rdo_integrator.sv > "$mutant"

# The renamed module line and the changed line in the integrator, and in bad
# the changed line of the tail.
tail_lines=0
[ "$variant" = bad ] && tail_lines=1
if [ "$(diff rtl/rdo_integrator.sv "$mutant" | grep -c '^>')" != 2 ] ||
   ! grep -q '^module rdo_integrator_mutant ($' "$mutant" ||
   ! grep -q "^$changed\$" "$mutant" ||
   [ "$(diff rtl/rdo_decision_tail.sv "$tail" | grep -c '^>')" != $tail_lines ]; then
  echo "FAIL early_clear: the mutation did not apply to the RTL"
  exit 1
fi
for file in rdo_pkg.sv rdo_kit_cells.sv rdo_clock_gate.sv rdo_shot_control.sv rdo_integrator.sv \
            rdo_integrator_mutant.sv global_step.v miter.sv; do
  echo "$file" >> "$work/src/early_clear.sby"
done
for file in rdo_kit_cells.sv rdo_clock_gate.sv rdo_decision_tail.sv global_step.v tail_reads.sv; do
  echo "$file" >> "$work/src/tail_reads.sby"
done

# PROOFS
# early_clear compares the integrators at their outputs to the decision.
# tail_reads shows that the tails read the early sums only where that
# comparison holds.
status=0
for proof in early_clear tail_reads; do
  (cd "$work/src" && timeout 300 sby -f $proof.sby > ../$proof.log 2>&1)
  result=$(grep -oE 'DONE \((PASS|FAIL|UNKNOWN|ERROR|TIMEOUT)' "$work/$proof.log" | tail -n 1)
  echo "$proof $variant: ${result:-no result} ($work/$proof.log)"
  [ "$result" = "DONE (PASS" ] || status=1
done
exit $status
