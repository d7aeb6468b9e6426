`verilator_config

// The package serves every unit, so a unit linted alone leaves most of it unused.
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/ple_pkg.sv"

// Outputs that a design does not need are left open by name.
lint_off -rule PINCONNECTEMPTY

// The PLL model schedules each edge from the measured VCO period at run time,
// and its reset input is tied low in the device.
lint_off -rule ZERODLY -file "*rtl/fpga/fpga_pll.sv"
lint_off -rule WAITCONST -file "*rtl/fpga/fpga_pll.sv"

// The clock of a bidirectional pin is used only when it is registered.
lint_off -rule UNUSEDSIGNAL -file "*rtl/fpga/fpga_bidir.sv" -match "*'clk'*"

// The pseudowire units reset synchronously and the other engine units
// asynchronously. The engine reset is asserted for many cycles and released
// synchronously, so both uses are safe.
lint_off -rule SYNCASYNCNET -file "*rtl/top/ple_top.sv" -match "*rst_engine_n*"

// Clearing every status word at reset is a wide but plain replication.
lint_off -rule WIDTHCONCAT -file "*rtl/host/ple_regs.sv"
