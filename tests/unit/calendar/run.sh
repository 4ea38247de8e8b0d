#!/bin/sh
# Calendar unit test at 128, 256 and 384 slots
set -e
cd "$(dirname "$0")/../../.."
out=build/rtl_calendar
mkdir -p $out
status=0
for slots in ${SIZES:-128 256 384}; do
    echo "== building L0_SLOTS=$slots"
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_calendar \
        -GL0_SLOTS=$slots -Mdir $out/obj$slots -f tests/unit/calendar/files.f -o tb$slots > $out/build$slots.log 2>&1
    echo "== running L0_SLOTS=$slots"
    $out/obj$slots/tb$slots +verilator+seed+${SEED:-1} | tee $out/run$slots.log | grep -v '^- '
    grep -q "^PASS" $out/run$slots.log || status=1
done
exit $status
