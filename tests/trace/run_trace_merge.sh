#!/bin/sh
# ---------------------------------------------------------------------------
# run_trace_merge.sh  Build and run the merge queue bench
# ---------------------------------------------------------------------------

# Usage: run_trace_merge.sh OUTPUT_DIR TIMESTAMP_BITS [PLUSARGS...]
# Exit status 0 only when the bench prints "N passed, 0 failed".

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
output=$1
timestamp_bits=$2
shift 2

for tool in iverilog vvp timeout; do
    command -v $tool >/dev/null 2>&1 || { echo "trace_merge: $tool not found"; exit 1; }
done

mkdir -p "$output" || exit 1

iverilog -g2005 -s tb_trace_merge -Ptb_trace_merge.TIMESTAMP_BITS="$timestamp_bits" \
    -o "$output/tb_trace_merge.vvp" \
    "$root/tests/trace/tb_trace_merge.v" "$root/rtl/core/trace_merge.v" ||
    { echo "trace_merge: bench does not compile"; exit 2; }

(cd "$output" && timeout 900 vvp -n tb_trace_merge.vvp "$@") > "$output/run.log" 2>&1
run_status=$?

grep -E "^(PASS|FAIL|ERROR|mismatch|records)" "$output/run.log"
summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed" "$output/run.log" | tail -n 1)
echo "trace_merge: ${summary:-no result}"

if [ $run_status -ne 0 ] || [ -z "$summary" ]; then
    echo "trace_merge: run did not finish"
    exit 1
fi
case "$summary" in
    *" 0 failed") exit 0 ;;
    *) exit 1 ;;
esac
