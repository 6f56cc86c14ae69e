#!/bin/sh
# ----------------------------------------------------------------------------
# run_driver_flow.sh  Driver flow against a fresh co-simulation
# ----------------------------------------------------------------------------

# Arguments: co-simulation binary, driver flow binary, log prefix, time limit
# in seconds, then the flow's own arguments. Leaves the flow's output in
# PREFIX.flow.log and the co-simulation's in PREFIX.sim.log. FLOW_CLOSING is
# the closing line that the program must print, the driver flow's by default.
set -u
closing=${FLOW_CLOSING:-'^driver_flow: [0-9]+ passed, 0 failed, [0-9]+ skipped$'}
cosim=$1
flow=$2
prefix=$3
limit=$4
shift 4

socket=$prefix.sock
rm -f "$socket" "$prefix.sim.log" "$prefix.flow.log"
start=$(date +%s)
"$cosim" +socket="$socket" > "$prefix.sim.log" 2>&1 &
simulation=$!

# The model listens once the simulation has started.
waited=0
while [ ! -S "$socket" ] && kill -0 $simulation 2>/dev/null && [ $waited -lt 300 ]; do
    sleep 0.1
    waited=$((waited + 1))
done

status=0
timeout "$limit" "$flow" "$socket" "$@" > "$prefix.flow.log" 2>&1 || status=$?

waited=0
while kill -0 $simulation 2>/dev/null && [ $waited -lt 60 ]; do
    sleep 1
    waited=$((waited + 1))
done
why=""
if kill -0 $simulation 2>/dev/null; then
    kill $simulation
    why="$why, co-simulation still running 60 s after the flow"
fi
simulation_status=0
wait $simulation || simulation_status=$?

[ $status -ne 124 ] || why="$why, flow stopped after $limit s"
[ $status -le 128 ] || [ $status -eq 124 ] || why="$why, flow ended by signal $((status - 128))"
[ $status -eq 0 ] || why="$why, flow exit status $status"
grep -Eq "$closing" "$prefix.flow.log" ||
    why="$why, no closing line with 0 failed"
grep -q '^cosim: PASS$' "$prefix.sim.log" || why="$why, co-simulation did not report PASS"
[ $simulation_status -eq 0 ] || why="$why, co-simulation exit status $simulation_status"

grep -E '^(PASS|FAIL|SKIP|FAILED) |^driver_flow: ' "$prefix.flow.log"
echo "driver flow wall time $(( $(date +%s) - start )) s"
if [ -z "$why" ]; then
    exit 0
fi
echo "driver flow failed: ${why#, } (see $prefix.flow.log and $prefix.sim.log)"
exit 1
