#!/bin/sh
# ---------------------------------------------------------------------------
# run.sh  Quiesce mark case on the RTL of a checkout
# ---------------------------------------------------------------------------
set -e
root=${1:-$(git rev-parse --show-toplevel)}
out=${2:-build/quiesce_mark}
mkdir -p "$out"
iverilog -g2012 -o "$out/sim" \
    tests/cases/quiesce_mark/tb_quiesce_mark.v \
    "$root"/rtl/core/encap_*.v "$root"/rtl/common/*.v "$root"/rtl/asic/sram_macro_1r1w.v
shift $(( $# > 2 ? 2 : $# ))
vvp -n "$out/sim" "$@"
