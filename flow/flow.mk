# Implementation flow: lint, synthesis, place and route, bitstream, and
# out-of-context runs of single units. Every stage reruns when the SHA-256 of
# its inputs and settings changes (flow/stamp.py), never on file dates alone.

FLOW_FILES      ?= flow/files.f
FLOW_TOP        ?= ple_top
SEED            ?= 1
SYNTH_OPTS      ?=
PNR_OPTS        ?= --placer heap --router router1 --threads 8
# 0 lets a missed clock pass as a listed miss (CI only); releases keep the gate
PNR_TIMING_GATE ?= 1
# floorplan: jitter-buffer EBR sites and MAC boxes (flow/floorplan.py)
PNR_FIXED       := --pre-place flow/floorplan.py
LPF             := constraints/ple_top.lpf
DEVICE_OPTS     := --85k --package CABGA756 --speed 8
FLOW_PYTHON     ?= python3
FLOW_VENV       ?= build/venv

flow_sources    := $(shell sed -n 's/^\([^+#].*\)/\1/p' $(FLOW_FILES))
flow_headers    := $(wildcard $(patsubst +incdir+%,%/*.svh,$(shell grep '^+incdir+' $(FLOW_FILES))))
flow_rtl        := $(FLOW_FILES) $(flow_sources) $(flow_headers)
stamp           := $(FLOW_PYTHON) flow/stamp.py

.PHONY: lint synth pnr pnr-placed-picture unit-regions crossings pack pnr-ooc pinplan io-timing flow-selftest flow-venv flow-clean FORCE

# lint
build/lint/inputs.sha256: FORCE
	@$(stamp) $@ --files $(flow_rtl) flow/lint.vlt --text "$(FLOW_TOP)" "$$(verilator --version)"

build/lint/lint.ok: build/lint/inputs.sha256
	@rm -f $@
	verilator --lint-only -Wall --timing --top-module $(FLOW_TOP) flow/lint.vlt -f $(FLOW_FILES) \
	  > build/lint/lint.log 2>&1 || { cat build/lint/lint.log; exit 1; }
	touch $@

lint: build/lint/lint.ok

# pin plan against the I/O database and the committed LPF
pinplan:
	$(FLOW_PYTHON) flow/pinplan.py --compare $(LPF)

# synthesis
synth_scripts   := flow/synth.tcl flow/synth_map.tcl flow/synth_check.py

build/synth/inputs.sha256: FORCE
	@$(stamp) $@ --files $(flow_rtl) $(synth_scripts) --text "$(FLOW_TOP) $(SYNTH_OPTS)" "$$(yosys -V)"

build/synth/$(FLOW_TOP).json: build/synth/inputs.sha256
	@rm -f $@
	FLOW_FILES=$(FLOW_FILES) FLOW_TOP=$(FLOW_TOP) FLOW_JSON=$@.tmp FLOW_SYNTH_OPTS="$(SYNTH_OPTS)" \
	  yosys -q -l build/synth/synth.log -c flow/synth.tcl > /dev/null
	$(FLOW_PYTHON) flow/synth_check.py build/synth/synth.log
	$(FLOW_PYTHON) flow/pinplan.py --compare $(LPF) --netlist $@.tmp
	mv $@.tmp $@

synth: build/synth/$(FLOW_TOP).json

# place and route
build/pnr/inputs.sha256: build/synth/$(FLOW_TOP).json FORCE
	@$(stamp) $@ --files build/synth/$(FLOW_TOP).json $(LPF) flow/floorplan.py flow/dump_placement.py flow/report.py \
	  --text "$(DEVICE_OPTS) --seed $(SEED) $(PNR_FIXED) $(PNR_OPTS) gate=$(PNR_TIMING_GATE) sdf" "$$(nextpnr-ecp5 --version 2>&1)"

build/pnr/$(FLOW_TOP).config: build/pnr/inputs.sha256
	@rm -f $@ build/pnr/report.json build/pnr/routed.json build/pnr/routed.sdf build/pnr/summary.txt \
	  build/pnr/placement.tsv build/pnr/placement.png build/pnr/placed.png
	PLACE_DUMP=build/pnr/placement.tsv \
	nextpnr-ecp5 $(DEVICE_OPTS) --seed $(SEED) $(PNR_OPTS) $(if $(filter 0,$(PNR_TIMING_GATE)),--timing-allow-fail) \
	  --json build/synth/$(FLOW_TOP).json $(PNR_FIXED) --pre-route flow/dump_placement.py \
	  --lpf $(LPF) --textcfg $@.tmp --report build/pnr/report.json --write build/pnr/routed.json \
	  --sdf build/pnr/routed.sdf -l build/pnr/pnr.log -q
	$(FLOW_PYTHON) flow/report.py --report build/pnr/report.json --log build/pnr/pnr.log --lpf $(LPF) \
	  $(if $(filter 0,$(PNR_TIMING_GATE)),--timing-listed) \
	  > build/pnr/summary.txt 2>&1; status=$$?; cat build/pnr/summary.txt; exit $$status
	mv $@.tmp $@

build/pnr/placement.png: build/pnr/$(FLOW_TOP).config | $(FLOW_VENV)/ok
	$(FLOW_VENV)/bin/python flow/placement.py build/pnr/routed.json $@

pnr: build/pnr/$(FLOW_TOP).config build/pnr/placement.png

# picture of the placement that make pnr wrote before routing, for a run that
# did not finish routing
pnr-placed-picture: | $(FLOW_VENV)/ok
	$(FLOW_VENV)/bin/python flow/placement.py build/pnr/placement.tsv build/pnr/placed.png

# region of every unit in a routed design, as the table of doc/pins.rst
ROUTED_JSON     ?= build/pnr/routed.json

unit-regions:
	@mkdir -p build/pnr
	@rm -f build/pnr/unit_regions.txt
	$(FLOW_PYTHON) flow/unit_regions.py $(ROUTED_JSON) > build/pnr/unit_regions.txt.tmp \
	  || { rm -f build/pnr/unit_regions.txt.tmp; exit 1; }
	mv build/pnr/unit_regions.txt.tmp build/pnr/unit_regions.txt
	@cat build/pnr/unit_regions.txt

# I/O budgets of a routed design. nextpnr reloads the routed JSON without
# packing, placing or routing, only to write the SDF.
IO_JSON         ?= build/pnr/routed.json
IO_DIR          ?= build/io
IO_RUN          ?= $(FLOW_TOP) seed $(SEED)

$(IO_DIR)/inputs.sha256: FORCE
	@$(stamp) $@ --files $(IO_JSON) $(LPF) --text "$(DEVICE_OPTS)" "$$(nextpnr-ecp5 --version 2>&1)"

$(IO_DIR)/routed.sdf: $(IO_DIR)/inputs.sha256
	@rm -f $@
	nextpnr-ecp5 $(DEVICE_OPTS) --json $(IO_JSON) --lpf $(LPF) --no-pack --no-place --no-route \
	  --sdf $@.tmp -l $(IO_DIR)/reload.log -q
	mv $@.tmp $@

io-timing: $(IO_DIR)/routed.sdf
	$(FLOW_PYTHON) flow/io_timing.py --sdf $(IO_DIR)/routed.sdf --json $(IO_JSON) --run "$(IO_RUN)" \
	  > $(IO_DIR)/io_timing.txt 2>&1; status=$$?; cat $(IO_DIR)/io_timing.txt; exit $$status

# Clock-domain crossings of the routed design in build/pnr against
# flow/crossings.csv. The SDF must come from the same run as routed.json,
# because a reloaded design loses some carry-chain delays.
crossings:
	@mkdir -p build/pnr
	$(FLOW_PYTHON) flow/crossings.py --json build/pnr/routed.json --sdf build/pnr/routed.sdf \
	  --table flow/crossings.csv --clocks doc/spec.rst > build/pnr/crossings.txt 2>&1; \
	  status=$$?; cat build/pnr/crossings.txt; exit $$status

# bitstream
build/pack/inputs.sha256: build/pnr/$(FLOW_TOP).config FORCE
	@$(stamp) $@ --files build/pnr/$(FLOW_TOP).config --text "$$(ecppack --version 2>&1)"

build/pack/$(FLOW_TOP).bit: build/pack/inputs.sha256
	ecppack --compress --input build/pnr/$(FLOW_TOP).config --bit $@.tmp
	mv $@.tmp $@

pack: build/pack/$(FLOW_TOP).bit

# out of context: make pnr-ooc UNIT=<module> FREQ=<MHz>
OOC_MARGIN      ?= 1.33
ooc_dir         := build/ooc/$(UNIT)

pnr-ooc:
	@test -n "$(UNIT)" -a -n "$(FREQ)" || { echo "usage: make pnr-ooc UNIT=<module> FREQ=<MHz>"; exit 1; }
	@mkdir -p $(ooc_dir)
	@$(stamp) $(ooc_dir)/inputs.sha256 --files $(flow_rtl) $(synth_scripts) flow/report.py \
	  --text "$(UNIT) $(FREQ) $(OOC_MARGIN) $(SEED)" "$$(yosys -V)" "$$(nextpnr-ecp5 --version 2>&1)"
	@if [ ! -e $(ooc_dir)/done -o $(ooc_dir)/inputs.sha256 -nt $(ooc_dir)/done ]; then \
	  set -e; rm -f $(ooc_dir)/done; \
	  FLOW_FILES=$(FLOW_FILES) FLOW_TOP=$(UNIT) FLOW_JSON=$(ooc_dir)/synth.json FLOW_SYNTH_OPTS=-nowidelut \
	    yosys -q -l $(ooc_dir)/synth.log -c flow/synth.tcl > /dev/null; \
	  $(FLOW_PYTHON) flow/synth_check.py $(ooc_dir)/synth.log; \
	  nextpnr-ecp5 $(DEVICE_OPTS) --out-of-context --placer static --seed $(SEED) --freq $(FREQ) \
	    --json $(ooc_dir)/synth.json --report $(ooc_dir)/report.json -l $(ooc_dir)/pnr.log -q; \
	  touch $(ooc_dir)/done; \
	fi
	$(FLOW_PYTHON) flow/report.py --report $(ooc_dir)/report.json --log $(ooc_dir)/pnr.log \
	  --freq $(FREQ) --margin $(OOC_MARGIN)

# Python packages for the flow, from PyPI into a venv under build/
$(FLOW_VENV)/ok: flow/requirements.txt
	$(FLOW_PYTHON) -m venv $(FLOW_VENV)
	$(FLOW_VENV)/bin/pip install -q pytest -r flow/requirements.txt
	touch $@

flow-venv: $(FLOW_VENV)/ok

# The flow's own checks must reject every bad case in tests/cases/flow.
flow-selftest:
	$(FLOW_PYTHON) flow/selftest.py

flow-clean:
	rm -rf build/lint build/synth build/pnr build/pack build/ooc

FORCE:
