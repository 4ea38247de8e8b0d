#!/bin/bash
# Hand faults in the early-release change
set -u

# Take scripts named on the command line from the caller's folder
scripts=""
for script in "$@"; do
    case "$script" in
        /*) scripts="$scripts $script";;
        *) scripts="$scripts $PWD/$script";;
    esac
done
cd "$(dirname "$0")/../.."

source_root=${ECO_FAULTS_SOURCE:-build/eco/src}
out=${ECO_FAULTS_OUT:-build/tests/eco_faults}
tests=${ECO_FAULTS_TESTS:-"config early_idle early_resets early_pages early_cases"}
limit=${ECO_FAULTS_LIMIT:-300}
patches=${ECO_FAULTS_PATCHES:-$(ls eco/*.patch)}
if [ -z "$scripts" ]; then
    scripts=$(ls tests/eco_faults/*.sed)
fi

# Refuse a patched copy that differs from the checkout and its patches
if [ ! -f "$source_root/design.json" ]; then
    echo "eco_faults: FAIL, no patched copy in $source_root (run make eco-rtl)"
    exit 1
fi
rm -rf "$out/current"
mkdir -p "$out/current"
cp -r rtl tb "$out/current/"
for patch in $patches; do
    if ! patch -p1 --batch --no-backup-if-mismatch -d "$out/current" < "$patch" >> "$out/current/patch.log" 2>&1; then
        echo "eco_faults: FAIL, $patch does not apply to the checkout"
        exit 1
    fi
done

# Leave documents out of the compare, since they do not reach the simulator
if ! diff -r -x '*.rst' "$out/current/rtl" "$source_root/rtl" > /dev/null ||
        ! diff -r -x '*.rst' "$out/current/tb" "$source_root/tb" > /dev/null; then
    echo "eco_faults: FAIL, $source_root is not the checkout with" $patches "applied (run make eco-rtl)"
    exit 1
fi
echo "eco_faults: $source_root matches the checkout with" $patches "applied"

# Run one test on one source copy, and print pass, fail, timeout or error
run_test() {
    local root=$1 dir=$2 test=$3 status
    SIM_ROOT=$root SIM_OUT=$dir/sim_$test timeout "$limit" tools/sim_run.sh bench +test="$test" \
        > "$dir/$test.log" 2>&1
    status=$?
    if [ $status = 124 ]; then
        echo timeout
    elif grep -q "BENCH FAIL" "$dir/$test.log"; then
        echo fail
    elif [ $status = 0 ] && grep -q "^BENCH PASS" "$dir/$test.log"; then
        echo pass
    else
        echo error
    fi
}

# Check that the unchanged copy passes every test
echo "eco_faults: $(echo $scripts | wc -w) faults, tests $tests, $limit s each"
mkdir -p "$out/reference"
for test in $tests; do
    verdict=$(run_test "$source_root" "$out/reference" "$test")
    echo "eco_faults: reference $test: $verdict"
    if [ "$verdict" != pass ]; then
        echo "eco_faults: FAIL, the unchanged copy does not pass $test (see $out/reference/$test.log)"
        exit 1
    fi
done

caught=0
survived=0
broken=0
for script in $scripts; do
    name=$(basename "$script" .sed)
    dir=$out/$name
    rm -rf "$dir"
    mkdir -p "$dir"

    # Copy the patched revision and apply the fault
    cp -r "$source_root" "$dir/src"
    changed=""
    lines=0
    for file in "$dir"/src/rtl/*.v; do
        if ! sed -f "$script" "$file" > "$dir/mutated.v" 2> "$dir/sed.log"; then
            changed="error"
            break
        fi
        if ! cmp -s "$file" "$dir/mutated.v"; then
            diff "$file" "$dir/mutated.v" > "$dir/fault.diff"
            lines=$(grep -c '^>' "$dir/fault.diff")
            changed="$changed ${file#"$dir"/src/}:$(head -n 1 "$dir/fault.diff" | sed 's/[acd].*//')"
            mv "$dir/mutated.v" "$file"
        fi
    done
    rm -f "$dir/mutated.v"
    case "$changed" in
        "")
            echo "eco_faults: $name: SETUP FAIL, $script changes nothing"
            broken=$((broken + 1))
            continue;;
        error)
            echo "eco_faults: $name: SETUP FAIL, sed refuses $script: $(head -n 1 "$dir/sed.log")"
            broken=$((broken + 1))
            continue;;
        *" "*" "*)
            echo "eco_faults: $name: SETUP FAIL, $script changes more than one file:$changed"
            broken=$((broken + 1))
            continue;;
    esac
    if [ "$lines" != 1 ]; then
        echo "eco_faults: $name: SETUP FAIL, $script changes $lines lines in$changed"
        broken=$((broken + 1))
        continue
    fi
    place=${changed# }

    # Run every test, and count a failure or a hang as a catch
    caught_by=""
    error=""
    for test in $tests; do
        verdict=$(run_test "$dir/src" "$dir" "$test")
        echo "eco_faults: $name ($place): $test $verdict"
        case $verdict in
            fail) caught_by="$caught_by, $test";;
            timeout) caught_by="$caught_by, $test (no result after $limit s)";;
            error) error="$error $test";;
        esac
    done
    if [ -n "$error" ]; then
        echo "eco_faults: $name ($place): FAIL, no result from$error, so the copy does not build or run (see $dir)"
        broken=$((broken + 1))
    elif [ -n "$caught_by" ]; then
        echo "eco_faults: $name ($place): caught by ${caught_by#, }"
        caught=$((caught + 1))
    else
        echo "eco_faults: $name ($place): survived"
        survived=$((survived + 1))
    fi
done

echo "eco_faults: $caught caught, $survived survived"
if [ $broken -gt 0 ]; then
    echo "eco_faults: FAIL, $broken faults could not be applied or built"
    exit 1
fi
