# Checks that CI runs on every landing
.PHONY: ci

ci: flow-selftest pinplan lint synth pack
