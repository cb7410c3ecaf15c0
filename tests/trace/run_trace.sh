#!/bin/sh
# ---------------------------------------------------------------------------
# run_trace.sh  Build and run the trace path bench
# ---------------------------------------------------------------------------

# Usage: run_trace.sh OUTPUT_DIR RATE_MICROSECONDS [PLUSARGS...]
# Exit status 0 only when the bench prints "N passed, 0 failed".

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
output=$1
rate=$2
shift 2

for tool in iverilog vvp timeout; do
    command -v $tool >/dev/null 2>&1 || { echo "trace: $tool not found"; exit 1; }
done

mkdir -p "$output" || exit 1

iverilog -g2005 -s tb_trace -Ptb_trace.RATE_MICRONS="$rate" -o "$output/tb_trace.vvp" \
    "$root/tests/trace/tb_trace.v" \
    "$root/rtl/core/trace_capture.v" "$root/rtl/core/trace_merge.v" \
    "$root/rtl/core/drop_counters.v" "$root/rtl/common/sram_1r1w_ecc.v" \
    "$root/rtl/common/secded_encode.v" "$root/rtl/common/secded_decode.v" \
    "$root/rtl/asic/sram_macro_1r1w.v" \
    "${TRACE_HOST_BRIDGE:-$root/rtl/shell/host_bridge.v}" \
    "$root/rtl/shell/usb_io.v" \
    "$root/rtl/shell/trace_buffer.v" \
    "$root/rtl/shell/trace_fifo.v" \
    "$root/rtl/shell/sdram_controller.v" \
    "$root/rtl/shell/sdram_io.v" \
    "$root/rtl/shell/cdc_bit_sync.v" \
    "$root/sim/sdram_model.v" \
    "$root/sim/ecp5/ODDRX1F.v" \
    "$root/sim/ecp5/OFS1P3DX.v" \
    "$root/sim/ecp5/OFS1P3BX.v" \
    "$root/sim/ecp5/IFS1P3DX.v" \
    "$root/sim/ecp5/BB.v" || { echo "trace: bench does not compile"; exit 2; }

(cd "$output" && timeout 1800 vvp -n tb_trace.vvp "$@") > "$output/run.log" 2>&1
run_status=$?

grep -E "^(FAIL|rate|saturation|filter|trigger|sdram|mismatch|record [0-9])" "$output/run.log"
summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed" "$output/run.log" | tail -n 1)
echo "trace: ${summary:-no result}"

if [ $run_status -ne 0 ] || [ -z "$summary" ]; then
    echo "trace: run did not finish"
    exit 1
fi
case "$summary" in
    *" 0 failed") exit 0 ;;
    *) exit 1 ;;
esac
