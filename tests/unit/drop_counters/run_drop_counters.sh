#!/bin/sh
# ---------------------------------------------------------------------------
# run_drop_counters.sh  Both builds of the drop counter bench, compared
# ---------------------------------------------------------------------------

# Usage: run_drop_counters.sh OUTPUT_DIR [UNIT_FILE]
# UNIT_FILE replaces rtl/core/drop_counters.v, for planted-fault runs.

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
output=$1
unit=${2:-$root/rtl/core/drop_counters.v}

for tool in iverilog vvp timeout python3; do
    command -v $tool >/dev/null 2>&1 || { echo "drop_counters: $tool not found"; exit 1; }
done

mkdir -p "$output" || exit 1
status=0

for build in asic fpga; do
    if [ $build = asic ]; then
        macro="$root/rtl/asic/sram_macro_1r1w.v"
    else
        macro="$root/rtl/fpga/sram_macro_1r1w.v $root/sim/ecp5/DP16KD.v"
    fi

    iverilog -g2005 -DSRAM_ECC_INJECT -s tb_drop_counters -o "$output/$build.vvp" \
        "$root/tests/unit/drop_counters/tb_drop_counters.v" "$unit" \
        "$root/rtl/common/secded_encode.v" "$root/rtl/common/secded_decode.v" \
        "$root/rtl/common/sram_1r1w_ecc.v" $macro || { echo "drop_counters: $build does not compile"; exit 1; }

    rm -f "$output/$build.txt"
    (cd "$output" && timeout 900 vvp -N "$build.vvp" +trace="$build.txt") > "$output/$build.log" 2>&1
    run_status=$?
    grep -E "^(FAIL|ERROR|drop_counters)|^      " "$output/$build.log" | head -40 | sed "s/^/$build: /"
    if [ $run_status -ne 0 ] && ! grep -q "^ERROR" "$output/$build.log"; then
        echo "drop_counters: $build run ended with status $run_status"
        status=1
    fi
done

# Case results, with the listed misses
python3 "$root/tests/unit/drop_counters/check_cases.py" "$output/asic.log" "$output/fpga.log" || status=1

# Cycle-for-cycle comparison
if [ -s "$output/asic.txt" ] && [ -s "$output/fpga.txt" ] && \
   python3 "$root/tests/wrappers/compare_traces.py" "$output/asic.txt" "$output/fpga.txt"; then
    echo "drop_counters: asic and fpga outputs equal in every cycle"
else
    echo "drop_counters: asic and fpga outputs differ or are missing"
    status=1
fi

exit $status
