#!/bin/sh
# Horizon hold and cascades at 128, 256 and 384 level-0 slots
set -e
cd "$(dirname "$0")/.."
out=${L0_SLOTS_OUT:-build/tests/l0_slots}
sizes=${*:-128 256 384}
rtl=$(ls rtl/macros/*.v rtl/*.v | grep -v 'rtl/twm_top.v')
bench="tb/models/ICGx1_ASAP7_75t_R.v tb/twm_model.sv tb/twm_tb.sv tb/twm_tests.svh"
passed=0
failed=0

for slots in $sizes; do
    dir=$out/l0_$slots
    mkdir -p "$dir"

    # Build a top whose default is the size under test, since the bench never overrides parameters
    sed "s/parameter L0_SLOTS = [0-9]*/parameter L0_SLOTS = $slots/" rtl/twm_top.v > "$dir/twm_top.new"
    if ! grep -q "parameter L0_SLOTS = $slots" "$dir/twm_top.new"; then
        echo "l0_slots: no L0_SLOTS parameter found in rtl/twm_top.v" >&2
        exit 2
    fi
    if cmp -s "$dir/twm_top.new" "$dir/twm_top.v"; then
        rm "$dir/twm_top.new"
    else
        mv "$dir/twm_top.new" "$dir/twm_top.v"
    fi

    # Rebuild only when a source is newer than the binary
    stale=1
    if [ -x "$dir/obj/twm_tb" ]; then
        stale=0
        for file in $rtl $bench "$dir/twm_top.v" "$0"; do
            if [ "$file" -nt "$dir/obj/twm_tb" ]; then
                stale=1
            fi
        done
    fi
    if [ $stale = 1 ]; then
        echo "l0_slots: building at $slots slots"
        if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY \
            -Wno-ZERODLY --top-module twm_tb -Itb tb/models/ICGx1_ASAP7_75t_R.v tb/twm_model.sv tb/twm_tb.sv \
            $rtl "$dir/twm_top.v" --output-split-cfuncs 1000 --output-groups 8 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" -Mdir "$dir/obj" -j 8 -o twm_tb > "$dir/build.log" 2>&1; then
            echo "l0_slots $slots: build failed, see $dir/build.log"
            failed=$((failed + 1))
            continue
        fi
    else
        echo "l0_slots: reusing the build at $slots slots"
    fi

    echo "l0_slots: running the horizon test at $slots slots"
    "$dir/obj/twm_tb" +test=horizon +period_ns=1.111 > "$dir/horizon.log" 2>&1 || true
    grep -E "L0_SLOTS|page base|cascades|counters|BENCH" "$dir/horizon.log" | sed "s/^/l0_slots $slots: /"

    # Pass needs BENCH PASS last, no failure, a hold and at least one cascade
    last=$(grep -v -e '^- ' -e '^$' "$dir/horizon.log" | tail -n 1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$dir/horizon.log" &&
        grep -q "L0_SLOTS $slots," "$dir/horizon.log" && grep -q "cascades seen" "$dir/horizon.log"; then
        passed=$((passed + 1))
    else
        echo "l0_slots $slots: failed, see $dir/horizon.log"
        failed=$((failed + 1))
    fi
done

echo "l0_slots: $passed passed, $failed failed"
[ $failed = 0 ]
