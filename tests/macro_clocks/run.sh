#!/bin/bash
# Macro clock edges against accesses on the sustained workload
set -u
cd "$(dirname "$0")/../.."

usage() {
    echo "usage: tests/macro_clocks/run.sh [--count-only] RTL_LIST_OR_FOLDER" >&2
    exit 2
}

check=1
if [ "${1:-}" = --count-only ]; then
    check=0
    shift
fi
[ $# = 1 ] || usage
source_list=$1
out=${MACRO_CLOCKS_OUT:-build/tests/macro_clocks}
limit=${MACRO_CLOCKS_LIMIT:-600}
pins=${MACRO_CLOCKS_PINS:-21}
here=tests/macro_clocks
bind=${MACRO_CLOCKS_BIND:-$here/twm_macro_clock_bind.sv}
mkdir -p "$out"
rm -f "$out"/run.log "$out"/table.txt "$out"/counts.txt

fail() {
    echo "macro_clocks: FAIL, $*"
    exit 1
}

# Gather the RTL, from a file list or every Verilog file of a folder, and add the checker
if [ -d "$source_list" ]; then
    ls "$source_list"/*.v > "$out/files.f" || fail "no Verilog files in $source_list"
elif [ -s "$source_list" ]; then
    grep -v -e '^#' -e '^[[:space:]]*$' "$source_list" > "$out/files.f"
else
    fail "no RTL list or folder $source_list"
fi
echo "$here/twm_macro_clock_check.sv" >> "$out/files.f"
[ -s "$bind" ] || fail "no bind file $bind"
echo "$bind" >> "$out/files.f"
echo "macro_clocks: $(($(wc -l < "$out/files.f") - 2)) RTL files from $source_list, checkers bound by $bind, $([ $check = 1 ] && echo checking || echo counting only)"

# Run the workload with the checker bound into both memory wrappers
echo "macro_clocks: simulating the sustained workload, at most $limit s"
started=$SECONDS
SIM_FILE_LIST=$out/files.f SIM_OUT=$out/sim timeout "$limit" tools/sim_run.sh bench +test=workload > "$out/run.log" 2>&1
status=$?
echo "macro_clocks: simulation ended with status $status after $((SECONDS - started)) s"

# Judge the bench first
if [ $status = 124 ]; then
    fail "no result after $limit s"
fi
if grep -q "BENCH FAIL" "$out/run.log"; then
    grep -m 3 "BENCH FAIL" "$out/run.log"
    fail "the bench failed"
fi
if [ $status != 0 ] || ! grep -q "^BENCH PASS" "$out/run.log"; then
    tail -n 20 "$out/run.log"
    fail "the bench did not pass (status $status)"
fi
start=$(sed -n 's/^\[\([0-9]*\)\] workload: workload started.*/\1/p' "$out/run.log")
[ -n "$start" ] || fail "the log has no workload start"
echo "macro_clocks: BENCH PASS, workload started in cycle $start"

# Collect one row a pin: the workload's counts, then the whole run's
export LC_ALL=C
grep '^macro_clock: workload ' "$out/run.log" | awk '{ print $3 "/" $4, $6, $8, $10, $12, $14, $16, $18 }' | sort > "$out/workload.txt"
grep '^macro_clock: run ' "$out/run.log" | awk '{ print $3 "/" $4, $6, $8, $10, $12, $14, $16 }' | sort > "$out/whole.txt"
join "$out/workload.txt" "$out/whole.txt" > "$out/counts.txt"
found=$(wc -l < "$out/counts.txt")
[ "$found" = "$pins" ] || fail "$found macro clock pins reported, $pins expected"
echo "macro_clocks: $found macro clock pins counted"

# Print both tables
awk -v start="$start" '
    function row(name, pin, n, first) {
        printf "%-42s %-" width "s %8d %9d %9d %21d %21d %8d\n", name, pin, value[n, first], value[n, first + 1],
            value[n, first + 2], value[n, first + 3], value[n, first + 4], value[n, first + 5]
    }
    function header(title) {
        print title
        printf "%-42s %-" width "s %8s %9s %9s %21s %21s %8s\n", "instance", "pin", "cycles", "accesses", "edges",
            "edges_without_access", "accesses_without_edge", "unknown"
    }
    BEGIN { width = 5 }
    {
        split($1, key, "/")
        name[NR] = key[1]; pin[NR] = key[2]
        if (length(key[2]) > width) width = length(key[2])
        for (i = 3; i <= 14; i++) {
            value[NR, i] = $i
            total[i] += $i
        }
    }
    END {
        for (i = 3; i <= 14; i++) value[0, i] = total[i]
        value[0, 3] = value[1, 3]
        value[0, 9] = value[1, 9]
        header("From the workload start (after cycle " start ")")
        for (n = 1; n <= NR; n++) row(name[n], pin[n], n, 3)
        row("all pins", "", 0, 3)
        print ""
        header("Whole run")
        for (n = 1; n <= NR; n++) row(name[n], pin[n], n, 9)
        row("all pins", "", 0, 9)
    }' "$out/counts.txt" | tee "$out/table.txt"

# Fail on a window that did not open at the bench's workload start
late=$(awk -v start="$start" '$2 != start { print $1 }' "$out/counts.txt")
[ -z "$late" ] || fail "window not opened after cycle $start for: $late"

# List the macro clock pins that the workload never accesses, as instance/pin, or instance/* for
# every pin of a wrapper. Its flows (0 to 71) all keep their buckets in the first bank, so the
# second bucket wrapper is idle on every level, with both halves on the 64-word derivative. All
# other halves are accessed there, the first bank's upper half by flows 64 to 71.
idle_pins="twm_tb.dut.u_meter.u_bucket_ram1/*"

# Sort the pins: counts of zero outside the list, accessed in it, or idle as listed
verdicts=$(awk -v list="$idle_pins" '
    BEGIN { count = split(list, idle, " ") }
    {
        split($1, key, "/")
        listed = 0
        for (i = 1; i <= count; i++) {
            if (idle[i] == $1 || idle[i] == key[1] "/*") listed = 1
        }
        if ($3 == 0 || $9 == 0) print "empty", $1
        else if (listed && $4 > 0) print "accessed", $1
        else if (listed) print "idle", $1
        else if ($4 == 0 || $5 == 0 || $10 == 0 || $11 == 0) print "empty", $1
    }' "$out/counts.txt")
empty=$(echo "$verdicts" | awk '$1 == "empty" { print $2 }')
[ -z "$empty" ] || fail "counts of zero for: $(echo $empty)"
accessed=$(echo "$verdicts" | awk '$1 == "accessed" { print $2 }')
[ -z "$accessed" ] || fail "listed as idle but accessed in the workload: $(echo $accessed)"
idle=$(echo "$verdicts" | awk '$1 == "idle" { print $2 }')
echo "macro_clocks: no empty counts, $(echo "$idle" | grep -c .) pins idle as expected: $(echo $idle)"

# Fail on an unknown enable or clock in the workload. Before reset they are expected, and only counted.
doubtful=$(awk '$8 > 0 { print $1 }' "$out/counts.txt")
[ -z "$doubtful" ] || fail "unknown enable or clock in the workload for: $(echo $doubtful)"
echo "macro_clocks: no unknown enable or clock in the workload, $(awk '{ sum += $14 } END { print sum }' "$out/counts.txt") cycles with one in the whole run"

# Fail on an edge without an access or an access without an edge
if [ $check = 1 ]; then
    wrong=$(awk '$6 + $7 + $12 + $13 > 0 { print $1 }' "$out/counts.txt")
    if [ -n "$wrong" ]; then
        grep '^macro_clock: mismatch' "$out/run.log" | head -n 10
        fail "edges and accesses disagree for: $(echo $wrong)"
    fi
    echo "macro_clocks: PASS, every edge has an access and every access an edge on $found pins"
else
    echo "macro_clocks: counted $found pins, mismatches not judged"
fi
