#!/bin/sh
# ECO rounds on a routed work folder (flow/eco.tcl), then the flow's final report.
# Usage: eco_rounds.sh WORK RESULTS NUM_CORES ORFS-COMMAND...  (ECO_ROUNDS in the environment, default 3)
# Each round: the sign-off extracts the database as it stands (6_final.odb), flow/eco.tcl repairs on
# those parasitics and routes the touched nets again, and its result becomes 6_final.odb for the next
# round. A round's own repairs are routed after its view, so only the next round reads them extracted.
# E6 to E8 took three rounds on R4's routed database; run 9 missed setup on one endpoint after two.
# The last round repairs setup without new buffers (PTX_ECO_LAST). A hold round in shift mode follows.
set -e
rounds=${ECO_ROUNDS:-3}
work=$1
results=$2
cores=$3
shift 3
name=$(basename "$work")
spef=$(pwd)/build/signoff/${name}_eco/parasitics
cp "$results/6_final_route.odb" "$results/6_final.odb"
round=1
while [ "$round" -le "$rounds" ]; do
  echo "ECO round $round of $rounds"
  cp "$results/6_final.odb" "$results/6_eco_in.odb"
  signoff run signoff/ptx_top.toml --only parasitics -D work="$name" --out "build/signoff/${name}_eco" -j "$cores"
  rm -f "$results/6_1_fill.odb.eco.ok"
  "$@" run RUN_SCRIPT="$(pwd)/flow/eco.tcl" RUN_LOG_NAME_STEM="6_eco_$round" PTX_ECO_IN=6_eco_in.odb \
    PTX_ECO_ROUND="$round" PTX_ECO_LAST=$([ "$round" -eq "$rounds" ] && echo 1 || echo 0) \
    PTX_ECO_SPEF="$spef" PTX_ECO_TCL="$PTX_ECO_TCL"
  # The flow's run target hides the exit status, so the round looks for the file that eco.tcl writes last
  test -f "$results/6_1_fill.odb.eco.ok"
  cp "$results/6_1_fill.odb" "$results/6_final.odb"
  round=$((round + 1))
done
# Then one hold round in shift mode on a fresh extraction (flow/eco.tcl, PTX_ECO_MODE): the func
# rounds do not time the tester's 0 ns budget on the sample ports, and their reroutes can take a
# shift-mode hold path under zero (run C18).
echo "ECO hold round in shift mode"
cp "$results/6_final.odb" "$results/6_eco_in.odb"
signoff run signoff/ptx_top.toml --only parasitics -D work="$name" --out "build/signoff/${name}_eco" -j "$cores"
rm -f "$results/6_1_fill.odb.eco.ok"
"$@" run RUN_SCRIPT="$(pwd)/flow/eco.tcl" RUN_LOG_NAME_STEM="6_eco_shift" PTX_ECO_IN=6_eco_in.odb \
  PTX_ECO_ROUND=shift PTX_ECO_LAST=1 PTX_ECO_MODE=shift PTX_ECO_SPEF="$spef" PTX_ECO_TCL="$PTX_ECO_TCL"
test -f "$results/6_1_fill.odb.eco.ok"
cp "$results/6_1_fill.odb" "$results/6_final.odb"
"$@" do-6_report
