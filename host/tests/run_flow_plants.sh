#!/bin/sh
# ----------------------------------------------------------------------------
# run_flow_plants.sh  Planted libraries and bridge, each must fail the flow
# ----------------------------------------------------------------------------

# Arguments: plant table, co-simulation binary, build folder, time limit in
# seconds, C compiler, then its flags.
set -u
plants=$1
cosim=$2
build=$3
limit=$4
cc=$5
shift 5
flags="$*"

mkdir -p "$build/flow_plant"
grep -v '^#' "$plants" | grep -v '^$' > "$build/flow_plant/table.txt"
number=0
missed=0
started=""
# a build that stops the script still lets the runs already started end
trap wait EXIT
while IFS='|' read -r name kind plant steps text; do
    number=$((number + 1))
    folder=$build/flow_plant/$name
    rm -rf "$folder"
    mkdir -p "$folder/include" "$folder/obj"

    # planted flow binary, or the true one against a planted bridge
    simulation=$cosim
    if [ "$kind" = bridge ]; then
        simulation=$build/$plant/obj/cosim_top
        cp "$build/driver_flow" "$folder/driver_flow" || exit 1
    elif [ "$kind" = expectation ]; then
        sed "$plant" host/include/barbet_regs.h > "$folder/include/barbet_regs.h"
        $cc -I"$folder/include" $flags host/tests/driver_flow.c "$build/../libbarbet.a" \
            -o "$folder/driver_flow" || exit 1
    elif [ "$kind" = transport ]; then
        $cc $flags -D"$plant" host/tests/driver_flow.c host/tests/transport_plant.c \
            "$build/../libbarbet.a" -Wl,--wrap=read,--wrap=write,--wrap=poll -o "$folder/driver_flow" || exit 1
    else
        sed "$plant" host/include/barbet_regs.h > "$folder/include/barbet_regs.h"
        if cmp -s "$folder/include/barbet_regs.h" host/include/barbet_regs.h; then
            echo "FAIL flow plant $name: the sed script changed nothing"
            missed=$((missed + 1))
            continue
        fi
        for source in host/lib/*.c; do
            object=$folder/obj/$(basename "$source" .c).o
            $cc -I"$folder/include" $flags -c "$source" -o "$object" || exit 1
        done
        if [ -z "$(for object in "$folder"/obj/*.o; do
                       cmp -s "$object" "$build/../obj/$(basename "$object")" || echo changed; done)" ]; then
            echo "FAIL flow plant $name: the planted header changes no library object"
            missed=$((missed + 1))
            continue
        fi
        ar rcs "$folder/libbarbet.a" "$folder"/obj/*.o
        $cc $flags host/tests/driver_flow.c "$folder/libbarbet.a" -o "$folder/driver_flow" || exit 1
    fi

    # Each plant runs against a co-simulation of its own, all side by side;
    # the verdicts are read once every run has ended.
    (
        status=0
        sh host/tests/run_driver_flow.sh "$simulation" "$folder/driver_flow" "$folder/run" "$limit" \
            --steps "$steps" > "$folder/summary.log" 2>&1 || status=$?
        echo $status > "$folder/status"
    ) &
    started="$started $name"
done < "$build/flow_plant/table.txt"
wait

while IFS='|' read -r name kind plant steps text; do
    folder=$build/flow_plant/$name
    case " $started " in *" $name "*) ;; *) continue ;; esac
    status=$(cat "$folder/status" 2>/dev/null || echo none)
    if [ "$status" != none ] && [ "$status" -ne 0 ] && grep -qF "$text" "$folder/run.flow.log" &&
       ! grep -q 'flow stopped after\|ended by signal' "$folder/summary.log"; then
        echo "PASS flow plant $name caught: $(grep -F "$text" "$folder/run.flow.log" | head -1)"
    else
        echo "FAIL flow plant $name not caught with '$text' (status $status), see $folder/summary.log"
        missed=$((missed + 1))
    fi
done < "$build/flow_plant/table.txt"
if [ $missed -ne 0 ]; then
    echo "driver-flow-planted: $missed of $number plants not caught"
    exit 1
fi
echo "driver-flow-planted: $number plants caught"
