#!/bin/bash
# Register-file wrapper test, on the wrapper or on a copy changed by a sed case
set -u
cd "$(dirname "$0")/../.."

case_file=${1:-}
out=${RF64_WRAPPER_OUT:-build/tests/rf64_wrapper}
simulator=${SIM_VERILATE:-verilator}
jobs=${RF64_WRAPPER_JOBS:-4}
plusargs=${RF64_WRAPPER_PLUSARGS:-}
wrapper=rtl_rf64/twm_sram_1r1w_128x64.v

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

# Build the testbench
echo "rf64_wrapper: building $name with $simulator, log in $work/build.log"
rm -rf "$work/obj"
if ! $simulator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_rf64_wrapper \
        -Mdir "$work/obj" -j "$jobs" rtl/macros/fakeregfile_128x64.v rtl_rf64/fakeregfile_64x64.v \
        tb/models/ICGx1_ASAP7_75t_R.v rtl/twm_clock_gate.v "$source" \
        tests/rf64_wrapper/tb_rf64_wrapper.sv > "$work/build.log" 2>&1; then
    tail -30 "$work/build.log"
    echo "rf64_wrapper: FAIL, the testbench does not build"
    exit 2
fi

# Run, and tell a failed check (1) from a run without a verdict (2)
echo "rf64_wrapper: running $name"
"$work/obj/Vtb_rf64_wrapper" $plusargs > "$work/run.log" 2>&1
status=$?
grep '^rf64_wrapper:' "$work/run.log"
if grep -q '^rf64_wrapper: FAIL' "$work/run.log"; then
    echo "rf64_wrapper: $name failed"
    exit 1
elif [ $status = 0 ] && grep -q '^rf64_wrapper: PASS' "$work/run.log"; then
    echo "rf64_wrapper: $name passed"
    exit 0
fi
tail -n 10 "$work/run.log"
echo "rf64_wrapper: FAIL, no verdict from $name (status $status), see $work/run.log"
exit 2
