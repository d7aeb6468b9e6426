# Synthesis for the ECP5. Settings come from flow.mk through the environment.
yosys -import

set files  $::env(FLOW_FILES)
set top    $::env(FLOW_TOP)
set json   $::env(FLOW_JSON)
set extra  $::env(FLOW_SYNTH_OPTS)

# The hard blocks of the cell library are loaded first, so that wrappers can
# instantiate them. The front end drops their parameters, and rtl/fpga/ecp5_cells.sv
# declares again every primitive that needs parameters. read_slang defines
# SYNTHESIS, which selects the primitives in rtl/fpga.
yosys read_verilog -lib +/ecp5/cells_bb.v
yosys read_slang -f $files --top $top
yosys hierarchy -check -top $top

source [file join [file dirname [info script]] synth_map.tcl]
yosys write_json $json
yosys tee -q -o [file dirname $json]/stat.txt stat
