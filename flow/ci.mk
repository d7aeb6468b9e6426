# Checks that CI runs on every landing, down to the bitstream. Routing takes
# about half an hour of the run (runs/pnr-store.md).
.PHONY: ci spec-figures

spec-figures:
	python3 doc/figures.py --check doc/spec.rst > /dev/null

ci: flow-selftest pinplan spec-figures lint model-short sim-short mutants pack
