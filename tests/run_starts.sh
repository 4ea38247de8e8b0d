#!/bin/bash
# Bench runs from chosen timestamp starts in both revisions, or in those of STARTS_REVISIONS,
# with the run list of the design file STARTS_DESIGN (design.json by default)
set -u
cd "$(dirname "$0")/.."

# A zero timestamp, and two pages of 384 slots (768 ticks of 64 ns) below the 2^20-tick wrap
starts=${STARTS:-"0 67059712"}
out=${STARTS_OUT:-build/tests/starts}
jobs=${STARTS_JOBS:-4}
limit=${STARTS_LIMIT:-300}
revisions=${STARTS_REVISIONS:-"base eco"}
design=${STARTS_DESIGN:-design.json}
mkdir -p "$out"

# Take the run list from the bench section of the design file, less any start of its own
if ! python3 -c 'import json, sys; [print(entry) for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' "$design" \
        > "$out/plusargs.txt"; then
    echo "starts: FAIL, no bench list in $design"
    exit 1
fi
sed -i 's/ *+ts_start=[^ ]*//g' "$out/plusargs.txt"
if [ ! -s "$out/plusargs.txt" ]; then
    echo "starts: FAIL, the bench list in $design is empty"
    exit 1
fi

# Make the patched copy of the early-release revision
case " $revisions " in *" eco "*)
    echo "starts: making the early-release copy in $out/eco"
    if ! make --no-print-directory eco-rtl ECO_DIR="$out/eco" > "$out/eco-rtl.log" 2>&1; then
        tail -20 "$out/eco-rtl.log"
        echo "starts: FAIL, make eco-rtl failed"
        exit 1
    fi;;
esac

# Run one test from one start and print its result
run_one() {
    local revision=$1 root=$2 start=$3 args=$4
    local name dir status verdict detail ticks first last seconds
    name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
    dir=$out/$revision/ts_$start/$(echo "$name" | tr '=,' '__')
    rm -rf "$dir"
    mkdir -p "$dir"
    seconds=$SECONDS
    SIM_ROOT=$root SIM_OUT=$dir timeout "$limit" tools/sim_run.sh bench $args +ts_start="$start" \
        > "$dir/run.log" 2>&1
    status=$?
    seconds=$((SECONDS - seconds))

    # Judge the log: a pass needs BENCH PASS, no BENCH FAIL and a clean exit
    detail=""
    if [ $status = 124 ]; then
        verdict=TIMEOUT
        detail="no result after $limit s, last step: $(grep '^\[' "$dir/run.log" | tail -n 1)"
    elif grep -q "BENCH FAIL" "$dir/run.log"; then
        verdict=FAIL
        detail=$(grep -m 1 "BENCH FAIL" "$dir/run.log")
    elif [ $status != 0 ] || ! grep -q "^BENCH PASS" "$dir/run.log"; then
        verdict=FAIL
        detail="exit status $status, last step: $(grep '^\[' "$dir/run.log" | tail -n 1)"
    else
        verdict=PASS
        ticks=$(grep -o 'ticks [0-9]* to [0-9]*' "$dir/run.log" | tail -n 1)
        first=$(echo "$ticks" | cut -d' ' -f2)
        last=$(echo "$ticks" | cut -d' ' -f4)
        if [ -n "$first" ] && [ $((first >> 20)) != $((last >> 20)) ]; then
            detail="$ticks, across the 2^20 wrap"
        else
            detail="$ticks"
        fi
    fi
    echo "$verdict" > "$dir/verdict"
    echo "starts: $verdict $revision ts_start=$start $name (${seconds} s) $detail"
}

# Run every test from every start in both revisions, a few at a time
echo "starts: $(wc -l < "$out/plusargs.txt") tests of $revisions from ts_start $starts, $jobs at once, $limit s each, clock period ${SIM_PERIOD_NS:-1.111} ns"
running=0
for revision in $revisions; do
    root=.
    if [ $revision = eco ]; then
        root=$out/eco/src
    fi
    for start in $starts; do
        while read -r args; do
            run_one "$revision" "$root" "$start" "$args" < /dev/null &
            running=$((running + 1))
            if [ $running -ge "$jobs" ]; then
                wait -n
                running=$((running - 1))
            fi
        done < "$out/plusargs.txt"
    done
done
wait

# Count the verdicts, and fail on a run that left none
total=0
passed=0
for revision in $revisions; do
    for start in $starts; do
        while read -r args; do
            dir=$out/$revision/ts_$start/$(echo "$args" | sed 's/^+//; s/ +/,/g' | tr '=,' '__')
            total=$((total + 1))
            if [ "$(cat "$dir/verdict" 2>/dev/null)" = PASS ]; then
                passed=$((passed + 1))
            fi
        done < "$out/plusargs.txt"
    done
done
echo "starts: $passed passed, $((total - passed)) failed"
[ $passed = $total ]
