# ---------------------------------------------------------------------------
# synth_ooc.tcl  Yosys synthesis of one unit out of context
# ---------------------------------------------------------------------------

yosys -import

set top     $::env(SYNTH_TOP)
set out     $::env(SYNTH_OUT)
set sources $::env(SYNTH_SOURCES)

read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v
read_verilog -defer {*}$sources
hierarchy -check -top $top

# The LUT mapping of the full build (flow/map_luts.tcl), with the decap
# window and drain mapped by flow3 when the unit holds them
source [file join [file dirname [info script]] map_luts.tcl]
synth_ecp5 -nowidelut -top $top -run :map_luts
if {$top in {decap_lane decap_window decap_drain}} {
    map_luts $top $delay_modules
} else {
    map_luts $top
}
synth_ecp5 -nowidelut -top $top -run map_cells:
tee -q -o $out/stat.txt stat
check -assert
write_json $out/$top.json
