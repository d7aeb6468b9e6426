# Testbench: top-level scenarios, unit benches, planted faults
TB_PYTHON ?= $(firstword $(wildcard build/venv/bin/python build/tb/venv/bin/python) python3)
TB_PYTEST = cd tests && ../$(TB_PYTHON) -m pytest -p no:cacheprovider
TB_LINT_FILES = rtl/pkg/ple_pkg.sv tb/tb_pkg.sv tb/tb_regs.sv tb/client_emu.sv tb/egress_cap.sv \
  tb/rgmii_phy.sv tb/ft245_host.sv tb/sdram_model.sv

.PHONY: sim-short sim-long tb-env tb-lint mutants mutants-draw

# CI scenarios, under eight minutes on eight cores
sim-short:
	$(TB_PYTEST) -m "not long" test_harness.py test_tb_env.py test_top.py test_first_cycle.py test_units.py test_units_more.py

# full-length scenarios, outside CI
sim-long:
	$(TB_PYTEST) -m long test_top.py

tb-env:
	$(TB_PYTEST) test_tb_env.py

tb-lint:
	verilator --lint-only --timing -Wall --timescale 1ns/1ps --top-module tb_env \
	  flow/lint.vlt tb/tb.vlt $(TB_LINT_FILES) tb/tb_env.sv

mutants:
	$(TB_PYTHON) tests/mutants/plant.py check

mutants-draw:
	$(TB_PYTHON) tests/mutants/plant.py draw
