#!/usr/bin/env bash
# Top-level smoke and release order tests
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build="$root/build/rtl_top"
seeds=${SEEDS:-"1 2 3"}
mkdir -p "$build"

own=(twm_ingress twm_release twm_regs twm_ahb twm_passthru twm_event_counter)
search=(-y "$root/rtl" -y "$root/rtl/macros" -y "$root/tb/models")

# Lint each unit on its own
for unit in "${own[@]}"; do
    echo "lint: $unit"
    if ! verilator --lint-only -Wall "$here/waiver.vlt" "${search[@]}" \
            --top-module "$unit" "$root/rtl/$unit.v" > "$build/lint_$unit.log" 2>&1; then
        cat "$build/lint_$unit.log"
        echo "lint: $unit failed"
        exit 1
    fi
done

# Elaborate the top with every unit, failing on warnings in the files above
echo "lint: twm_top"
verilator --lint-only -Wall -Wno-fatal "$here/waiver.vlt" "${search[@]}" \
    --top-module twm_top "$root/rtl/twm_top.v" > "$build/lint_twm_top.log" 2>&1 || {
    cat "$build/lint_twm_top.log"
    echo "lint: twm_top does not elaborate"
    exit 1
}
if grep -E '^%(Warning|Error)' "$build/lint_twm_top.log" | grep -E "rtl/(twm_top|$(IFS='|'; echo "${own[*]}"))\.v"; then
    echo "lint: twm_top failed"
    exit 1
fi
echo "lint: clean"

# Build both testbenches
for bench in tb_top_smoke:smoke.f tb_release_order:release.f; do
    top=${bench%%:*}
    list=${bench##*:}
    echo "build: $top"
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
        --top-module "$top" -F "$here/$list" -Mdir "$build/obj_$top" -j 4 \
        > "$build/build_$top.log" 2>&1 || { tail -30 "$build/build_$top.log"; exit 1; }
done

# Run the smoke test once and the order test for each seed
status=0
echo "run: tb_top_smoke"
"$build/obj_tb_top_smoke/Vtb_top_smoke" | tee "$build/run_smoke.log" || status=1
grep -q "^smoke: PASS" "$build/run_smoke.log" || status=1
for seed in $seeds; do
    echo "run: tb_release_order seed $seed"
    "$build/obj_tb_release_order/Vtb_release_order" +verilator+seed+"$seed" | tee "$build/run_release_$seed.log" || status=1
    grep -q "^release: PASS" "$build/run_release_$seed.log" || status=1
done

if [ $status -eq 0 ]; then
    echo "top tests: PASS"
else
    echo "top tests: FAIL"
fi
exit $status
