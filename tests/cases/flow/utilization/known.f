rtl/pkg/ple_pkg.sv
rtl/lib/sync_bit.sv
rtl/pw/encap.sv
