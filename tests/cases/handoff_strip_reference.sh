#!/usr/bin/env bash
# The bank's plain functional constraints with the reference register taken off every port delay, so that the
# delays count from the clock's edge at its port.
set -euo pipefail
handoff_dir=$1
case_dir=$2
mkdir -p "$case_dir/pce_bank"
sed 's/ -reference_pin \[get_pins {[^}]*}\]//' "$handoff_dir/pce_bank/pce_bank_func.sdc" \
  > "$case_dir/pce_bank/pce_bank_func.sdc"
grep -q '^set_input_delay ' "$case_dir/pce_bank/pce_bank_func.sdc"
if grep -q -- '-reference_pin' "$case_dir/pce_bank/pce_bank_func.sdc"; then
  exit 1
fi
