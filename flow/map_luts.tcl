# ---------------------------------------------------------------------------
# map_luts.tcl  LUT mapping of the FPGA build, sourced by synth.tcl and
#               synth_units.tcl after synth_ecp5 has run up to map_luts
# ---------------------------------------------------------------------------

# synth_ecp5 maps with abc9's default script, one delay-oriented mapping
# with area recovery. Two of abc9's longer scripts are used instead. On the
# full design (record 2026-12-24-lut-mapping):
#
# * flow adds rounds of resynthesis and don't-care optimisation. It gave
#   the fewest LUTs, and its delay estimate was below the default script's
#   on every module but the four decap windows, where it was up to 42 %
#   above it. It maps every module but the decap window and drain.
# * flow3 maps, restructures and maps again three times. Its delay estimate
#   and LUT count were below the default script's on every module. It maps
#   the decap windows, and the decap drain, whose loop is the design's
#   tightest core_clk path and where its delay estimate was the lowest of
#   the three.
#
# ABC proves each mapped module equivalent to its input (&verify), and
# flow/check_mapping.py fails the synthesis unless every call says so.

# Modules mapped with flow3; every other module is mapped with flow
set delay_modules {*decap_window* decap_drain}

proc map_luts {top {delay_patterns {}}} {
    check -latchonly -assert
    techmap -map +/lattice/latches_map.v
    if {[llength $delay_patterns] > 0} {
        select -assert-min 1 {*}$delay_patterns
        design -save premap
        scratchpad -copy abc9.script.flow3 abc9.script
        abc9 -maxlut 4 -W 300
        design -save delay_mapped
        design -load premap
    }
    scratchpad -copy abc9.script.flow abc9.script
    abc9 -maxlut 4 -W 300
    if {[llength $delay_patterns] > 0} {
        delete {*}$delay_patterns
        design -copy-from delay_mapped {*}$delay_patterns
    }
    scratchpad -unset abc9.script
    clean
    hierarchy -top $top
}
