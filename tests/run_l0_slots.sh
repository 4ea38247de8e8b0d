#!/bin/sh
# Horizon hold and cascades at 128, 256 and 384 level-0 slots
set -e
cd "$(dirname "$0")/.."
status=0
for slots in 128 256 384; do
    dir=build/tb/l0_$slots
    mkdir -p "$dir"

    # The sign-off bench never overrides parameters, so build a top whose default is the size under test
    sed "s/parameter L0_SLOTS = [0-9]*/parameter L0_SLOTS = $slots/" rtl/twm_top.v > "$dir/twm_top.v"
    grep -q "parameter L0_SLOTS = $slots" "$dir/twm_top.v"
    rtl=$(ls rtl/macros/*.v rtl/*.v | grep -v 'rtl/twm_top.v')

    echo "l0_slots: building at $slots slots"
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY -Wno-ZERODLY \
        --top-module twm_tb -Itb tb/models/ICGx1_ASAP7_75t_R.v tb/twm_model.sv tb/twm_tb.sv $rtl "$dir/twm_top.v" \
        -Mdir "$dir/obj" -j 8 -o twm_tb > "$dir/build.log" 2>&1

    echo "l0_slots: running the horizon test at $slots slots"
    "$dir/obj/twm_tb" +test=horizon +period_ns=1.111 > "$dir/horizon.log" 2>&1 || true
    grep -E "L0_SLOTS|counters|BENCH" "$dir/horizon.log" | sed "s/^/l0_slots $slots: /"
    if [ "$(tail -n 1 "$dir/horizon.log" | grep -c 'BENCH PASS')" != 1 ] && ! grep -q "^BENCH PASS" "$dir/horizon.log"; then
        status=1
    fi
    if grep -q "BENCH FAIL" "$dir/horizon.log"; then
        status=1
    fi
done
if [ $status = 0 ]; then
    echo "l0_slots: 3 passed, 0 failed"
else
    echo "l0_slots: at least one size failed"
fi
exit $status
