#!/bin/sh
# Sizing round after the ECO rounds (flow/eco_size.tcl), then the flow's final report.
# Usage: eco_size.sh WORK RESULTS NUM_CORES ORFS-COMMAND...
# The sign-off extracts the database as it stands (6_final.odb); flow/eco_size.tcl resizes cells on
# those parasitics alone and routes their nets again; its result becomes 6_final.odb.
set -e
work=$1
results=$2
cores=$3
shift 3
name=$(basename "$work")
spef=$(pwd)/build/signoff/${name}_size/parasitics
cp "$results/6_final.odb" "$results/6_size_in.odb"
signoff run signoff/ptx_top.toml --only parasitics -D work="$name" --out "build/signoff/${name}_size" -j "$cores"
rm -f "$results/6_1_fill.odb.size.ok"
"$@" run RUN_SCRIPT="$(pwd)/flow/eco_size.tcl" RUN_LOG_NAME_STEM="6_size" PTX_SIZE_IN=6_size_in.odb \
  PTX_SIZE_SPEF="$spef"
# The flow's run target hides the exit status, so the script looks for the file that eco_size.tcl writes last
test -f "$results/6_1_fill.odb.size.ok"
cp "$results/6_1_fill.odb" "$results/6_final.odb"
"$@" do-6_report
