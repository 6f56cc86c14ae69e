#!/bin/sh
# ----------------------------------------------------------------------------
# run_plants.sh  Runs each planted unit test and requires its failure
# ----------------------------------------------------------------------------

set -u
plants=$1
cases=$2
build=$3
limit=$4

mkdir -p "$build/plant"
number=0
grep -v '^#' "$plants" | grep -v '^$' > "$build/plant/table.txt"
while IFS='|' read -r binary recording script text; do
    number=$((number + 1))
    copy=$build/plant/$number.$recording
    if [ "$script" = none ]; then
        cp "$cases/$recording" "$copy"
    else
        sed "$script" "$cases/$recording" > "$copy"
        if cmp -s "$copy" "$cases/$recording"; then
            echo "FAIL plant $number: the sed script changed nothing"
            exit 1
        fi
    fi

    status=0
    timeout "$limit" "$build/$binary" "$copy" "$build/plant/$number.sock" \
        > "$build/plant/$number.log" 2>&1 || status=$?
    if [ $status -ne 0 ] && [ $status -ne 124 ] && grep -qF "$text" "$build/plant/$number.log"; then
        echo "PASS plant $number ($binary) caught: $text"
    else
        echo "FAIL plant $number ($binary, exit $status) not caught with '$text', see $build/plant/$number.log"
        exit 1
    fi
done < "$build/plant/table.txt"
echo "host-unit-planted: $number plants caught"
