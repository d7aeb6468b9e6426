# Checks that CI runs on every landing. Place, route and pack of the full
# design take longer than a CI run on this machine (runs/pnr-narrow.md), so they
# run in make release and by hand with make pack.
.PHONY: ci spec-figures

spec-figures:
	python3 doc/figures.py --check doc/spec.rst > /dev/null

ci: flow-selftest pinplan spec-figures lint model-short sim-short mutants synth
