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
