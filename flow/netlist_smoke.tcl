# Gate-level Verilog netlist for the smoke test, mapped as in flow/synth.tcl
# apart from the black boxes and the hold-off. Settings come from release.mk.
yosys -import

set files   $::env(FLOW_FILES)
set top     $::env(FLOW_TOP)
set netlist $::env(NETLIST)
set boxes   $::env(NETLIST_BOXES)
set holdoff $::env(NETLIST_HOLDOFF)
set extra   $::env(FLOW_SYNTH_OPTS)

# The wrappers in NETLIST_BOXES stay black boxes, so the testbench links their
# behavioural models instead. Only their interfaces are read, with SYNTHESIS
# defined so that the parser never sees the simulation models.
yosys read_verilog -lib +/ecp5/cells_bb.v
set box_options {}
foreach box $boxes {
  lappend box_options --blackboxed-module [file rootname [file tail $box]]
}
yosys read_slang -f $files --top $top -G HOLDOFF_CYCLES=$holdoff {*}$box_options
foreach box $boxes {
  yosys read_verilog -sv -lib -DSYNTHESIS $box
}

# The front end also hands local parameters and genvars of a black box to its
# instances, which the wrapper does not accept, so everything but its own
# parameters is removed from each instance.
foreach box $boxes {
  set module [file rootname [file tail $box]]
  set handle [open $box]
  set source [read $handle]
  close $handle
  set own {}
  foreach {match name} [regexp -all -inline {\mparameter\s+(?:(?:int|bit|logic|integer)\s+)?(\w+)\s*=} $source] {
    lappend own $name
  }
  set dump [file rootname $netlist].$module.il
  yosys tee -q -o $dump dump t:$module
  set handle [open $dump]
  set cells [read $handle]
  close $handle
  foreach {match name} [regexp -all -inline {parameter \\(\w+)} $cells] {
    if {[lsearch -exact $own $name] < 0} {
      yosys setparam -unset $name t:$module
    }
  }
}
yosys hierarchy -check -top $top

source [file join [file dirname [info script]] synth_map.tcl]

# The cell library has no model of MULT18X18D, so every multiplier must sit in
# the mult18 box. The flow infers none elsewhere, and this stops the test if
# one appears.
yosys select -assert-none t:MULT18X18D
yosys select -assert-count 4 $top/w:rst_engine_n $top/w:rst_egress_n $top/w:rst_eth_tx_n $top/w:rst_lane_n
yosys write_verilog -noattr $netlist
yosys tee -q -o [file rootname $netlist].stat stat
