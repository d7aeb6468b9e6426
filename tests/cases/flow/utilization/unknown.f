rtl/pkg/ple_pkg.sv
rtl/pw/encap.sv
tests/cases/flow/synth/small.v
