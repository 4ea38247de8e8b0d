#!/bin/bash
# Cascade hold test, on the RTL or on a copy patched with the file given
set -u
cd "$(dirname "$0")/../.."

patch_file=${1:-}
out=${CASCADE_OUT:-build/grade_mutant}
period=${SIM_PERIOD_NS:-1.111}
simulator=${SIM_VERILATE:-verilator}
jobs=${CASCADE_JOBS:-4}
plusargs=${CASCADE_PLUSARGS:-}

# Take the RTL from the checkout, or patch a copy of it
if [ -n "$patch_file" ]; then
    name=$(basename "$patch_file" .patch)
    work=$out/$name
    root=$work/src
    echo "cascade_hold: applying $patch_file to a copy of rtl/ in $root"
    rm -rf "$root"
    mkdir -p "$root"
    cp -r rtl "$root/"
    if ! patch -p1 --batch --no-backup-if-mismatch -d "$root" < "$patch_file" > "$work/patch.log" 2>&1; then
        cat "$work/patch.log"
        echo "cascade_hold: FAIL, $patch_file does not apply"
        exit 2
    fi
    sed 's/^/cascade_hold: /' "$work/patch.log"
else
    name=design
    work=$out/$name
    root=.
fi
mkdir -p "$work"

# Build the testbench
echo "cascade_hold: building $name, log in $work/build.log"
rm -rf "$work/obj"
if ! $simulator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_cascade_hold \
        -Mdir "$work/obj" -j "$jobs" "$root"/rtl/macros/*.v "$root"/rtl/*.v tb/models/ICGx1_ASAP7_75t_R.v \
        tests/cascade_hold/tb_cascade_hold.sv > "$work/build.log" 2>&1; then
    tail -30 "$work/build.log"
    echo "cascade_hold: FAIL, the testbench does not build"
    exit 2
fi

# Run at the level's clock period
# The exit status tells a failed check (1) from a run without a verdict (2), which the bad-case target needs
echo "cascade_hold: running $name at a clk period of $period ns"
"$work/obj/Vtb_cascade_hold" +period_ns="$period" $plusargs 2>&1 | tee "$work/run.log" | grep -v '^- '
if grep -q '^cascade_hold: PASS' "$work/run.log"; then
    echo "cascade_hold: $name passed"
    exit 0
elif grep -q 'cascade_hold: FAIL' "$work/run.log"; then
    echo "cascade_hold: $name failed"
    exit 1
fi
echo "cascade_hold: FAIL, no verdict from $name, see $work/run.log"
exit 2
