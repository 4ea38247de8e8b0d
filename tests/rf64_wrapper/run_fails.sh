#!/bin/bash
# Register-file wrapper test on its bad cases, each of which it must fail
set -u
cd "$(dirname "$0")/../.."

wrapper=rtl_rf64/twm_sram_1r1w_128x64.v
out=${RF64_WRAPPER_OUT:-build/tests/rf64_wrapper}
failed=0
mkdir -p "$out"

for case_file in tests/cases/rf64_select_every_cycle.sed tests/cases/rf64_half_enable_inverted.sed; do
    name=$(basename "$case_file" .sed)

    # Refuse a case that no longer changes the wrapper
    if [ ! -s "$case_file" ] || cmp -s "$wrapper" <(sed -f "$case_file" "$wrapper"); then
        echo "rf64_wrapper_fails: FAIL, $case_file is missing or changes nothing in $wrapper"
        failed=1
        continue
    fi

    # Run the test, which must end on a failed check
    echo "rf64_wrapper_fails: running the test on $name"
    RF64_WRAPPER_OUT=$out tests/rf64_wrapper/run.sh "$case_file" > "$out/$name.log" 2>&1
    status=$?
    grep -e 'mismatches' -e 'FAIL' -e 'failed' -e 'passed' "$out/$name.log" | sed 's/^/  /'
    case $status in
        1)
            echo "rf64_wrapper_fails: $name failed the test as required"
            ;;
        0)
            echo "rf64_wrapper_fails: FAIL, the test passed on $name"
            failed=1
            ;;
        *)
            echo "rf64_wrapper_fails: FAIL, no verdict on $name (status $status), see $out/$name.log"
            failed=1
            ;;
    esac
done

if [ $failed = 0 ]; then
    echo "rf64_wrapper_fails: pass, the test failed on every bad case"
fi
exit $failed
