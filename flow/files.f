+incdir+rtl/top
rtl/pkg/ple_pkg.sv
rtl/lib/sync_bit.sv
rtl/lib/reset_sync.sv
rtl/fpga/ecp5_cells.sv
rtl/fpga/fpga_pll.sv
rtl/fpga/fpga_pll_a.sv
rtl/fpga/fpga_pll_b.sv
rtl/fpga/fpga_oddr.sv
rtl/fpga/fpga_iddr.sv
rtl/fpga/fpga_bidir.sv
rtl/fpga/fpga_lane_rx_bridge.sv
rtl/fpga/fpga_lane_tx_bridge.sv
rtl/fpga/fpga_rgmii_rx.sv
rtl/fpga/fpga_rgmii_tx.sv
rtl/top/ple_resets.sv
rtl/top/ple_core.sv
rtl/top/ple_top.sv
