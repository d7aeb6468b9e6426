# ECP5 mapping shared by flow/synth.tcl and flow/netlist_smoke.tcl, so that the
# smoke test simulates the mapping that is placed. Expects top and extra.

# reset nets probed by name in the netlist smoke test
yosys setattr -set keep 1 $top/w:rst_engine_n $top/w:rst_egress_n $top/w:rst_eth_tx_n $top/w:rst_lane_n

# ABC's &mfs aborts on this design when it puts its result back around the
# carry chains and flip-flop boxes, and yosys then quietly uses the mapping
# written before it. The step is left out, so an abort is never routine and
# flow/synth_check.py can fail on any of them.
yosys scratchpad -set abc9.nomfs 1
yosys synth_ecp5 -top $top {*}$extra
