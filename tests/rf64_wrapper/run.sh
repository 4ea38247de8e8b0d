#!/bin/bash
# Register-file wrapper test, on the wrapper or on a copy changed by a sed case
set -u
cd "$(dirname "$0")/../.."

case_file=${1:-}
out=${RF64_WRAPPER_OUT:-build/tests/rf64_wrapper}
simulator=${SIM_VERILATE:-verilator}
four_state_simulator=${SIM_FOUR_STATE:-}
jobs=${RF64_WRAPPER_JOBS:-4}
plusargs=${RF64_WRAPPER_PLUSARGS:-}
wrapper=rtl_rf64/twm_sram_1r1w_128x64.v

# Refuse to run without the four-state runner, whose check would be missing
if [ -z "$four_state_simulator" ]; then
    echo "rf64_wrapper: FAIL, no four-state simulator runner given in SIM_FOUR_STATE"
    exit 2
fi

# Take the wrapper from the checkout, or change a copy of it
if [ -n "$case_file" ]; then
    name=$(basename "$case_file" .sed)
    work=$out/$name
    source=$work/twm_sram_1r1w_128x64.v
    mkdir -p "$work"
    if [ ! -s "$case_file" ] || ! sed -f "$case_file" "$wrapper" > "$source" 2> "$work/sed.log"; then
        cat "$work/sed.log" 2>/dev/null
        echo "rf64_wrapper: FAIL, $case_file does not apply"
        exit 2
    fi
    if cmp -s "$wrapper" "$source"; then
        echo "rf64_wrapper: FAIL, $case_file changes nothing in $wrapper"
        exit 2
    fi
    echo "rf64_wrapper: $wrapper changed by $case_file into $source"
    diff "$wrapper" "$source" | sed -n 's/^\([<>]\) */rf64_wrapper:   \1 /p'
else
    name=design
    work=$out/$name
    source=$wrapper
    mkdir -p "$work"
fi

sources="rtl/macros/fakeregfile_128x64.v rtl_rf64/fakeregfile_64x64.v tb/models/ICGx1_ASAP7_75t_R.v
    rtl/twm_clock_gate.v $source tests/rf64_wrapper/tb_rf64_wrapper.sv"

# Give a run's verdict: passed (0), a failed check (1) or no verdict (2)
verdict() {
    local states=$1 status=$2 log=$3
    if grep -q '^rf64_wrapper: FAIL' "$log"; then
        echo "rf64_wrapper: $name failed in $states"
        return 1
    elif [ "$status" = 0 ] && grep -q '^rf64_wrapper: PASS' "$log"; then
        echo "rf64_wrapper: $name passed in $states"
        return 0
    fi
    tail -n 10 "$log"
    echo "rf64_wrapper: FAIL, no verdict from $name in $states (status $status), see $log"
    return 2
}

# Build the testbench in two states
echo "rf64_wrapper: building $name with $simulator, log in $work/build.log"
rm -rf "$work/obj"
if ! $simulator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_rf64_wrapper \
        -Mdir "$work/obj" -j "$jobs" $sources > "$work/build.log" 2>&1; then
    tail -30 "$work/build.log"
    echo "rf64_wrapper: FAIL, the testbench does not build"
    exit 2
fi

# Run in two states
echo "rf64_wrapper: running $name in two states"
"$work/obj/Vtb_rf64_wrapper" $plusargs > "$work/two_state.log" 2>&1
status=$?
grep '^rf64_wrapper:' "$work/two_state.log"
verdict "two states" $status "$work/two_state.log"
two_state_result=$?

# Run the same testbench in four states, where the checks also see X and Z
echo "rf64_wrapper: running $name in four states with $four_state_simulator, log in $work/four_state.log"
printf '%s\n' $sources > "$work/files.f"
$four_state_simulator -f "$work/files.f" --top-module tb_rf64_wrapper $plusargs > "$work/four_state.log" 2>&1
status=$?
grep -e '^rf64_wrapper: [0-9]* mismatches' -e '^rf64_wrapper: mismatch' "$work/four_state.log"
verdict "four states" $status "$work/four_state.log"
four_state_result=$?

# Fail on either run, and give no verdict where either run has none
if [ $two_state_result = 2 ] || [ $four_state_result = 2 ]; then
    exit 2
elif [ $two_state_result = 1 ] || [ $four_state_result = 1 ]; then
    exit 1
fi
exit 0
