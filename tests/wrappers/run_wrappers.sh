#!/bin/sh
# ---------------------------------------------------------------------------
# run_wrappers.sh  Run both wrapper builds and compare their traces
# ---------------------------------------------------------------------------

# Usage: run_wrappers.sh OUTPUT_DIR [ENCODER_FILE [FPGA_MACRO_FILE]]
# The optional files replace the repository copies, for planted-fault runs.
# WRAPPER_SHAPE=shared runs a 2,048-word memory with shared rows instead.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
output=$1
encoder=${2:-$root/rtl/common/secded_encode.v}
fpga_macro=${3:-$root/rtl/fpga/sram_macro_1r1w.v}

for tool in iverilog vvp timeout python3; do
    command -v $tool >/dev/null 2>&1 || { echo "wrappers: $tool not found"; exit 1; }
done

case ${WRAPPER_SHAPE:-default} in
    default) shape="" ;;
    shared)  shape="-Ptb_wrappers.DEPTH=2048 -Ptb_wrappers.ADDRESS_WIDTH=11 -Ptb_wrappers.SHARED_ROWS=1" ;;
    *)       echo "wrappers: unknown shape $WRAPPER_SHAPE"; exit 1 ;;
esac

mkdir -p "$output" || exit 1
status=0

# Build and run each folder
for build in asic fpga; do
    if [ $build = asic ]; then
        sources="$root/rtl/asic/sram_macro_1r1w.v $root/rtl/asic/clock_gate.v $root/rtl/asic/clock_divider.v"
    else
        sources="$fpga_macro $root/rtl/fpga/clock_gate.v $root/rtl/fpga/clock_divider.v $root/sim/ecp5/DP16KD.v"
    fi

    iverilog -g2005 -DSRAM_ECC_INJECT $shape -s tb_wrappers -o "$output/$build.vvp" \
        "$root/tests/wrappers/tb_wrappers.v" "$encoder" "$root/rtl/common/secded_decode.v" \
        "$root/rtl/common/sram_1r1w_ecc.v" $sources || { echo "wrappers: $build does not compile"; exit 1; }

    rm -f "$output/$build.txt"
    (cd "$output" && timeout 300 vvp -N "$build.vvp" +trace="$build.txt") > "$output/$build.log" 2>&1
    run_status=$?
    grep -E "^(wrappers|FAIL|ERROR)" "$output/$build.log" | sed "s/^/$build: /"
    if [ $run_status -ne 0 ] || ! grep -q "^RESULT PASS" "$output/$build.log"; then
        echo "wrappers: $build run failed"
        status=1
    fi
done

# Cycle-for-cycle comparison
if [ -s "$output/asic.txt" ] && [ -s "$output/fpga.txt" ] && \
   python3 "$root/tests/wrappers/compare_traces.py" "$output/asic.txt" "$output/fpga.txt"; then
    echo "wrappers: asic and fpga traces equal, $(wc -l < "$output/asic.txt") cycles"
else
    echo "wrappers: asic and fpga traces differ or are missing"
    status=1
fi

exit $status
