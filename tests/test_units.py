"""Unit benches written from the specification."""

import pytest

from known_misses import marks

from benches import JBUF_CASES, LANE_CASES

UNITS = ["pw-narrow", "pw-wide", "pw-refused", "pw-mode_bit", "pw-counts", "host", "lane-narrow", "lane-wide",
         "jbuf-narrow", "jbuf-wide", "loop", "pw-header"]
UNITS += [f"jbuf-case-{case}" for case in JBUF_CASES] + ["jbuf-case-quick_restart-holdoff"]
UNITS += [f"lane-case-{case}" for case in LANE_CASES]
PLANTS = ["pw-plant-ts", "host-plant-read", "lane-plant-stamp", "jbuf-plant-verdict",
          "pw-plant-entry", "pw-plant-framing", "pw-plant-stall", "jbuf-plant-jv", "jbuf-plant-placement",
          "jbuf-plant-stray", "jbuf-plant-scrub", "jbuf-plant-collide", "jbuf-plant-flush_early",
          "jbuf-plant-flush_late", "jbuf-plant-hold_early", "jbuf-plant-hold_late", "pw-plant-refused",
          "pw-plant-wide_bit", "pw-plant-control", "pw-plant-misdirected", "pw-plant-drop", "pw-plant-commit",
          "pw-plant-old_mode", "pw-plant-gap", "pw-plant-ready_path", "pw-plant-overrun", "loop-plant-gain",
          "pw-plant-quiet"]


@pytest.mark.parametrize("name", [pytest.param(n, marks=marks(f"unit-{n}")) for n in UNITS])
def test_unit(sim, name):
    passed, reason, _ = sim(f"unit-{name}")
    assert passed, reason


# each unit check must fail on a wrong expected value
@pytest.mark.parametrize("name", [pytest.param(n, marks=marks(f"unit-{n}")) for n in PLANTS])
def test_unit_catches(sim, name):
    passed, reason, output = sim(f"unit-{name}")
    assert "RESULT FAIL" in output, f"planted fault not caught: {reason}"


# the decapsulator counter checks, each on its own wrong expectation
COUNT_REASONS = {
    "pw-plant-order": "bad FCS, another destination, 298 bytes: counted bad frame +1, expected misdirected +1",
    "pw-plant-disabled": "(disabled): counted misdirected +1, expected none",
    "pw-plant-wide_label": "client 3, wide bit 1: counted misdirected +1, expected none",
}


@pytest.mark.parametrize("name", [pytest.param(n, marks=marks(f"unit-{n}")) for n in COUNT_REASONS])
def test_unit_counts_catches(sim, name):
    passed, reason, output = sim(f"unit-{name}")
    assert "RESULT FAIL" in output, f"planted fault not caught: {reason}"
    assert COUNT_REASONS[name] in reason, f"planted fault caught by another check: {reason}"
