#!/bin/bash
# Macro clock test on a read clock gate held open, which it must fail
set -u
cd "$(dirname "$0")/../.."

source_list=${1:-rtl_lp/files.f}
out=${MACRO_CLOCKS_OUT:-build/tests/macro_clocks}/stuck
case_file=${MACRO_CLOCKS_CASE:-tests/cases/macro_clock_stuck.sed}
failing_pin=${MACRO_CLOCKS_FAILING_PIN:-rclk}
mkdir -p "$out"

# Find the register-file wrapper in the list, unless it is given
wrapper=${MACRO_CLOCKS_WRAPPER:-$(grep -x '[^#]*/twm_sram_1r1w_128x64\.v' "$source_list" 2>/dev/null | head -n 1)}
if [ -z "$wrapper" ]; then
    echo "macro_clocks_fails: FAIL, no register-file wrapper in $source_list"
    exit 1
fi
bad=$out/$(basename "$wrapper")

# Make the bad wrapper from the gated one and put it in its place
if ! grep -qx "$wrapper" "$source_list"; then
    echo "macro_clocks_fails: FAIL, $source_list does not list $wrapper"
    exit 1
fi
if [ ! -s "$case_file" ] || ! sed -f "$case_file" "$wrapper" > "$bad"; then
    echo "macro_clocks_fails: FAIL, $case_file is missing or does not apply"
    exit 1
fi
if cmp -s "$wrapper" "$bad"; then
    echo "macro_clocks_fails: FAIL, $case_file changed nothing in $wrapper"
    exit 1
fi
sed "s|^$wrapper\$|$bad|" "$source_list" > "$out/list.f"
echo "macro_clocks_fails: $wrapper replaced by its copy changed by $case_file"

# Run the test, which must fail on the held gates' pins alone, with the bench passing
MACRO_CLOCKS_OUT=$out tests/macro_clocks/run.sh "$out/list.f" > "$out/test.log" 2>&1
status=$?
grep '^macro_clocks:' "$out/test.log" | sed 's/^/  /'
if [ $status = 0 ]; then
    echo "macro_clocks_fails: FAIL, the test passed on $case_file"
    exit 1
fi
if ! grep -q '^BENCH PASS' "$out/run.log"; then
    echo "macro_clocks_fails: FAIL, the bench itself failed, so the bad case proves nothing"
    exit 1
fi
wrong=$(sed -n 's/^macro_clocks: FAIL, edges and accesses disagree for: //p' "$out/test.log")
read_pins=$(echo "$wrong" | tr ' ' '\n' | grep -c "/$failing_pin\$")
other_pins=$(echo "$wrong" | tr ' ' '\n' | grep -v "/$failing_pin\$" | grep -c .)
if [ "$read_pins" != 10 ] || [ "$other_pins" != 0 ]; then
    echo "macro_clocks_fails: FAIL, expected a disagreement on the 10 $failing_pin pins alone, found $read_pins $failing_pin and $other_pins other pins"
    exit 1
fi
echo "macro_clocks_fails: pass, the test failed on all 10 $failing_pin pins of $case_file"
