`verilator_config

// The models are behavioural: they block-assign inside clocked processes,
// drive pins from initial blocks and wait computed delays.
lint_off -rule BLKSEQ -file "*tb/?*.sv"
lint_off -rule INITIALDLY -file "*tb/?*.sv"
lint_off -rule ZERODLY -file "*tb/?*.sv"

// One package holds the testbench classes, and the register map names every register.
lint_off -rule DECLFILENAME -file "*tb/tb_pkg.sv"
lint_off -rule DECLFILENAME -file "*tb/tb_env.sv"
lint_off -rule UNUSEDPARAM -file "*tb/tb_regs.sv"

// Members of testbench classes are reported as unused or undriven.
lint_off -rule UNUSEDSIGNAL -file "*tb/tb_pkg.sv"
lint_off -rule UNDRIVEN -file "*tb/tb_pkg.sv"

// Loop indices and lane numbers are ints, of which few bits are used.
lint_off -rule UNUSEDSIGNAL -file "*tb/?*.sv" -match "Bits of *"
lint_off -rule UNUSEDSIGNAL -file "*tb/tb_env.sv" -match "*not driven, nor used*"
lint_off -rule DECLFILENAME -file "*tb/unit/?*.sv" -match "*CLASS*"
lint_off -rule UNUSEDSIGNAL -file "*tb/unit/?*.sv" -match "*not driven, nor used*"
lint_off -rule UNUSEDSIGNAL -file "*tb/unit/?*.sv" -match "Signal is not used: *"
lint_off -rule UNUSEDPARAM -file "*tb/tb_pkg.sv"
lint_off -rule DECLFILENAME -file "*tb/tb_model.sv"
lint_off -rule UNUSEDSIGNAL -file "*tb/tb_model.sv"
lint_off -rule UNDRIVEN -file "*tb/tb_model.sv"
lint_off -rule UNUSEDPARAM -file "*tb/tb_model.sv"
lint_off -rule UNUSEDSIGNAL -file "*tb/tb_env.sv" -match "Function variable is not used: *"
lint_off -rule UNDRIVEN -file "*tb/tb_env.sv" -match "*model_mode*"

// The crossing checks hold several bound modules, and start disarmed before the first reset edge.
lint_off -rule DECLFILENAME -file "*tb/tb_cdc.sv"
lint_off -rule PROCASSINIT -file "*tb/tb_cdc.sv"
