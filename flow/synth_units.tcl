# ---------------------------------------------------------------------------
# synth_units.tcl  Hierarchical synthesis for the per-unit report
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
hierarchy -check -top $top

# ---------------------------------------------------------------------------
# Map with hierarchy kept
# ---------------------------------------------------------------------------

# Each unit is optimised without its neighbours, so these counts run about
# 5 % above the flat netlist that is placed and routed
source [file join [file dirname [info script]] map_luts.tcl]
synth_ecp5 -nowidelut -noflatten -top $top -run :map_luts
map_luts $top $delay_modules
synth_ecp5 -nowidelut -noflatten -top $top -run map_cells:
tee -q -o $out/hierarchy_stat.txt stat -top $top
tee -q -o $out/hierarchy_stat.json stat -json -top $top
