"""Unit benches written from the specification."""

import pytest

from known_misses import marks

from benches import JBUF_CASES

UNITS = ["pw-narrow", "pw-wide", "pw-refused", "pw-mode_bit", "host", "lane-narrow", "lane-wide",
         "jbuf-narrow", "jbuf-wide"]
UNITS += [f"jbuf-case-{case}" for case in JBUF_CASES] + ["jbuf-case-quick_restart-holdoff"]
PLANTS = ["pw-plant-ts", "host-plant-read", "lane-plant-stamp", "jbuf-plant-verdict",
          "pw-plant-entry", "pw-plant-framing", "pw-plant-stall", "jbuf-plant-jv", "jbuf-plant-placement",
          "jbuf-plant-stray", "jbuf-plant-flush_early", "jbuf-plant-flush_late", "jbuf-plant-hold_early",
          "jbuf-plant-hold_late", "pw-plant-refused", "pw-plant-wide_bit", "pw-plant-control",
          "pw-plant-misdirected", "pw-plant-drop", "pw-plant-commit", "pw-plant-old_mode"]


@pytest.mark.parametrize("name", [pytest.param(n, marks=marks(f"unit-{n}")) for n in UNITS])
def test_unit(sim, name):
    passed, reason, _ = sim(f"unit-{name}")
    assert passed, reason


# each unit check must fail on a wrong expected value
@pytest.mark.parametrize("name", [pytest.param(n, marks=marks(f"unit-{n}")) for n in PLANTS])
def test_unit_catches(sim, name):
    passed, reason, output = sim(f"unit-{name}")
    assert "RESULT FAIL" in output, f"planted fault not caught: {reason}"
