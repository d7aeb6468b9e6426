"""Top-level scenarios: ple_top with the board, network and host models."""

import pytest

from benches import FULL_HOLDOFF, LONG, MODEL_COMPARE, PLANTED, SHORT
from known_misses import marks


def run(sim, key):
    passed, reason, _ = sim(key)
    assert passed, reason


@pytest.mark.parametrize("name", [pytest.param(n, marks=marks(f"top-{n}")) for n in SHORT])
def test_scenario(sim, name):
    run(sim, f"top-{name}")


# egress records and frames against the reference model, cycle for cycle
@pytest.mark.parametrize("name", [pytest.param(n, marks=marks(f"top-{n}")) for n in MODEL_COMPARE])
def test_model_compare(sim, name):
    run(sim, f"top-{name}")


# the bench built with the design's hold-off of 65,536 engine cycles
@pytest.mark.parametrize("name", [pytest.param(n, marks=marks(f"top-{n}")) for n in FULL_HOLDOFF])
def test_full_holdoff(sim, name):
    run(sim, f"top-{name}")


@pytest.mark.long
@pytest.mark.parametrize("name", [pytest.param(n, marks=marks(f"top-{n}")) for n in LONG])
def test_scenario_long(sim, name):
    run(sim, f"top-{name}")


# the refusal check must fail when the external input is a good 10 MHz clock, and
# every other planted scenario on its wrong expectation
@pytest.mark.parametrize("name", [pytest.param(n, marks=marks(f"top-plant-{n}")) for n in ["ext_ref_10mhz"] + PLANTED])
def test_top_catches(sim, name):
    passed, reason, output = sim(f"top-plant-{name}")
    assert "RESULT FAIL" in output, f"planted fault not caught: {reason}"


# the hold-off check must fail when it expects twice the design's hold-off
@pytest.mark.parametrize("name", [pytest.param("holdoff", marks=marks("top-plant-holdoff"))])
def test_holdoff_catches(sim, name):
    passed, reason, output = sim(f"top-plant-{name}")
    assert "RESULT FAIL" in output, f"planted fault not caught: {reason}"
    assert "hold-off" in reason, f"planted fault caught by another check: {reason}"
