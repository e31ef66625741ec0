#!/usr/bin/env bash
# The bank's functional constraints with every port delay set against the clock's edge at its port, as before
# the clock tree. The shared files are copied beside them, because they are sourced from their own folder.
set -euo pipefail
source_dir=$1
case_dir=$2
mkdir -p "$case_dir"
cp "$source_dir/pce_bank_func.sdc" "$source_dir/signoff_helper.tcl" "$case_dir/"
sed 's/^set outside \[at_mean_arrival clk\]$/set outside [list -clock clk]/' "$source_dir/pce_bank.sdc" \
  > "$case_dir/pce_bank.sdc"
grep -q '^set outside \[list -clock clk\]$' "$case_dir/pce_bank.sdc"
