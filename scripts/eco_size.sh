#!/bin/sh
# Sizing rounds after the ECO rounds (flow/eco_size.tcl), then the flow's final report.
# Usage: eco_size.sh WORK RESULTS NUM_CORES ORFS-COMMAND...  (SIZE_ROUNDS in the environment, default 2)
# Each round: the sign-off extracts the database as it stands (6_final.odb), flow/eco_size.tcl resizes
# cells on those parasitics alone and routes their nets again, and its result becomes 6_final.odb. The
# second round reads the first one's nets as routed: in E9e the routed nets gave back 0.05 ns of the
# 0.113 ns that the sizing's view had gained.
set -e
rounds=${SIZE_ROUNDS:-2}
work=$1
results=$2
cores=$3
shift 3
name=$(basename "$work")
spef=$(pwd)/build/signoff/${name}_size/parasitics
round=1
while [ "$round" -le "$rounds" ]; do
  echo "Sizing round $round of $rounds"
  cp "$results/6_final.odb" "$results/6_size_in.odb"
  signoff run signoff/ptx_top.toml --only parasitics -D work="$name" --out "build/signoff/${name}_size" -j "$cores"
  rm -f "$results/6_1_fill.odb.size.ok"
  "$@" run RUN_SCRIPT="$(pwd)/flow/eco_size.tcl" RUN_LOG_NAME_STEM="6_size_$round" PTX_SIZE_IN=6_size_in.odb \
    PTX_SIZE_SPEF="$spef"
  # The flow's run target hides the exit status, so the script looks for the file that eco_size.tcl writes last
  test -f "$results/6_1_fill.odb.size.ok"
  cp "$results/6_1_fill.odb" "$results/6_final.odb"
  round=$((round + 1))
done
"$@" do-6_report
