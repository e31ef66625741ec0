#!/usr/bin/env bash
# The top's functional constraints with a 600 ps clock. The shared files are copied beside them, because they
# are sourced from their own folder.
set -euo pipefail
source_dir=$1
case_dir=$2
mkdir -p "$case_dir"
sed 's/-period 709 /-period 600 /' "$source_dir/pce_top_func.sdc" > "$case_dir/pce_top_func.sdc"
grep -q -- '-period 600 ' "$case_dir/pce_top_func.sdc"
cp "$source_dir/pce_top.sdc" "$case_dir/pce_top.sdc"
cp "$source_dir/signoff_helper.tcl" "$case_dir/signoff_helper.tcl"
