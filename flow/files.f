+incdir+rtl/top
rtl/pkg/ple_pkg.sv
rtl/playout/playout_pkg.sv
rtl/lib/async_fifo.sv
rtl/lib/gray_sync.sv
rtl/lib/reset_sync.sv
rtl/lib/sync_bit.sv
rtl/fpga/ecp5_cells.sv
rtl/fpga/fpga_bidir.sv
rtl/fpga/fpga_iddr.sv
rtl/fpga/fpga_lane_rx_bridge.sv
rtl/fpga/fpga_lane_tx_bridge.sv
rtl/fpga/fpga_oddr.sv
rtl/fpga/fpga_pll.sv
rtl/fpga/fpga_pll_a.sv
rtl/fpga/fpga_pll_b.sv
rtl/fpga/fpga_rgmii_rx.sv
rtl/fpga/fpga_rgmii_tx.sv
rtl/fpga/mult18.sv
rtl/fpga/ram_dc_ebr.sv
rtl/fpga/ram_dc_lut.sv
rtl/fpga/ram_pdpw16kd.sv
rtl/fpga/ram_sdp_pw.sv
rtl/fpga/ram_sdp_zero.sv
rtl/mac/eth_mac.sv
rtl/mac/mac_crc32.sv
rtl/mac/mac_fifo.sv
rtl/mac/mac_link.sv
rtl/mac/mac_rx.sv
rtl/mac/mac_stats.sv
rtl/mac/mac_tx.sv
rtl/mac/mdio_master.sv
rtl/pw/decap.sv
rtl/pw/encap.sv
rtl/pw/pw_counter.sv
rtl/lane/lane_deskew.sv
rtl/lane/lane_eg.sv
rtl/lane/lane_egress.sv
rtl/lane/lane_ingress.sv
rtl/lane/lane_rx.sv
rtl/jbuf/jbuf.sv
rtl/jbuf/jbuf_ctrl.sv
rtl/jbuf/jbuf_group.sv
rtl/playout/playout_array.sv
rtl/playout/playout_lane.sv
rtl/playout/playout_store.sv
rtl/playout/playout_loop.sv
rtl/playout/playout_unit.sv
rtl/trace/capture.sv
rtl/trace/inject.sv
rtl/trace/sdram_ctrl.sv
rtl/trace/trace.sv
rtl/trace/trace_pack.sv
rtl/trace/trace_store.sv
rtl/host/client_stats.sv
rtl/host/clk_monitor.sv
rtl/host/ple_regs.sv
rtl/host/ref_select.sv
rtl/host/timebase.sv
rtl/host/usb_bridge.sv
rtl/top/ple_resets.sv
rtl/top/ple_core.sv
rtl/top/ple_top.sv
