#!/bin/bash
# Register-file wrapper test on its bad cases, each of which it must fail
set -u
cd "$(dirname "$0")/../.."

wrapper=rtl_rf64/twm_sram_1r1w_128x64.v
out=${RF64_WRAPPER_OUT:-build/tests/rf64_wrapper}
failed=0
mkdir -p "$out"

# Each case, and the runs that must fail on it
while read -r case_file states; do
    name=$(basename "$case_file" .sed)

    # Refuse a case that no longer changes the wrapper
    if [ ! -s "$case_file" ] || cmp -s "$wrapper" <(sed -f "$case_file" "$wrapper"); then
        echo "rf64_wrapper_fails: FAIL, $case_file is missing or changes nothing in $wrapper"
        failed=1
        continue
    fi

    # Run the test, which must end on a failed check
    echo "rf64_wrapper_fails: running the test on $name"
    RF64_WRAPPER_OUT=$out tests/rf64_wrapper/run.sh "$case_file" < /dev/null > "$out/$name.log" 2>&1
    status=$?
    grep -e 'mismatches' -e 'FAIL' -e 'failed' -e 'passed' "$out/$name.log" | sed 's/^/  /'
    if [ $status = 0 ]; then
        echo "rf64_wrapper_fails: FAIL, the test passed on $name"
        failed=1
        continue
    elif [ $status != 1 ]; then
        echo "rf64_wrapper_fails: FAIL, no verdict on $name (status $status), see $out/$name.log"
        failed=1
        continue
    fi

    # Check that each named run failed on its own
    missed=0
    for state in $states; do
        if ! grep -q "^rf64_wrapper: $name failed in $state states$" "$out/$name.log"; then
            echo "rf64_wrapper_fails: FAIL, the run in $state states did not fail on $name"
            missed=1
        fi
    done
    if [ $missed = 0 ]; then
        echo "rf64_wrapper_fails: $name failed the test in $(echo $states | sed 's/ / and /') states as required"
    else
        failed=1
    fi
done <<'EOF'
tests/cases/rf64_select_every_cycle.sed two four
tests/cases/rf64_half_enable_inverted.sed two four
tests/cases/rf64_gate_test_enable_open.sed four
EOF

if [ $failed = 0 ]; then
    echo "rf64_wrapper_fails: pass, the test failed on every bad case"
fi
exit $failed
