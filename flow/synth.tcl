# ---------------------------------------------------------------------------
# synth.tcl  Yosys synthesis of the FPGA build
# ---------------------------------------------------------------------------

yosys -import

set top     $::env(SYNTH_TOP)
set out     $::env(SYNTH_OUT)
set sources $::env(SYNTH_SOURCES)

# ---------------------------------------------------------------------------
# Read and elaborate
# ---------------------------------------------------------------------------

read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v
read_verilog -defer {*}$sources

# Parameters of the top changed for a simulation netlist, as name value pairs
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach {name value} $::env(SYNTH_PARAMETERS) {
        lappend parameters -chparam $name $value
    }
}
hierarchy -check -top $top {*}$parameters

# ---------------------------------------------------------------------------
# Map flat
# ---------------------------------------------------------------------------

# Flattened before mapping, so constants and unused outputs are removed
# across unit boundaries. The reset releases are mapped on their own and
# flattened afterwards, because the merge of equal flops would otherwise
# leave one release flop driving the transmitters of all eight ports. The
# decap drain and window and the RGMII port bridges carry keep_hierarchy in
# their source and stay modules of their own in the netlist, which nextpnr
# flattens on reading.
setattr -mod -set keep_hierarchy 1 reset_release
source [file join [file dirname [info script]] map_luts.tcl]
synth_ecp5 -nowidelut -top $top -run :map_luts
map_luts $top $delay_modules
synth_ecp5 -nowidelut -top $top -run map_cells:
setattr -mod -unset keep_hierarchy reset_release
flatten
hierarchy -top $top
opt_clean -purge
tee -q -o $out/flat_stat.txt stat
check -assert
write_json $out/$top.json
