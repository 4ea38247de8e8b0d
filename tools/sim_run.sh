#!/bin/sh
# Simulator runs for the bench and the tests: sim_run.sh bench|xcheck [PLUSARGS...]
# SIM_PERIOD_NS sets the core clock's period of the bench runs (the base's 1.111 ns by default)
# SIM_FILE_LIST names a file list (rtl_lp/files.f, say) to simulate in place of rtl/*.v
set -e
cd "$(dirname "$0")/.."
kind=$1
shift
out=${SIM_OUT:-build/tb/sim}
mkdir -p "$out"

# Source list, from the checkout or from the patched copy of a revision in SIM_ROOT
root=${SIM_ROOT:-.}
list=$out/files.f
if [ -z "${SIM_FILE_LIST:-}" ]; then
    ls "$root"/tb/models/*.v "$root"/rtl/macros/*.v "$root"/rtl/*.v > "$list"
else
    # Take the list's sources, less comments, with relative paths from the source root
    if [ ! -s "$SIM_FILE_LIST" ]; then
        echo "sim_run: FAIL, file list $SIM_FILE_LIST is missing or empty" >&2
        exit 2
    fi
    ls "$root"/tb/models/*.v "$root"/rtl/macros/*.v > "$list"
    grep -v -e '^#' -e '^[[:space:]]*$' "$SIM_FILE_LIST" | sed "s|^\([^/]\)|$root/\1|" >> "$list"
    echo "sim_run: sources from $SIM_FILE_LIST"
fi

case "$kind" in
    bench)
        echo "sim_run: bench $*"
        poppy sim -f "$list" "$root"/tb/twm_model.sv "$root"/tb/twm_tb.sv -I "$root"/tb --top twm_tb --seed 1 "$@" +period_ns=${SIM_PERIOD_NS:-1.111}
        ;;
    xcheck)
        echo "sim_run: four-state check after reset"
        poppy sim -f "$list" tests/twm_xcheck_tb.sv --top twm_xcheck_tb --seed 1 "$@"
        ;;
    random_start)
        echo "sim_run: bench from a random start state $*"
        poppy sim -f "$list" "$root"/tb/twm_model.sv "$root"/tb/twm_tb.sv -I "$root"/tb --top twm_tb -initreg random:7 --seed 7 "$@" +period_ns=${SIM_PERIOD_NS:-1.111}
        ;;
    *)
        echo "sim_run: unknown kind $kind" >&2
        exit 2
        ;;
esac
