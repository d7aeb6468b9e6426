"""Top-level scenarios: each domain reset alone with a transfer in its first cycle."""

import pytest

from first_cycle import FIRST, FIRST_PLANTS
from known_misses import marks


@pytest.mark.parametrize("name", [pytest.param(n, marks=marks(f"top-{n}")) for n in FIRST])
def test_first_cycle(sim, name):
    passed, reason, _ = sim(f"top-{name}")
    assert passed, reason


# the first failure must be the planted check's
@pytest.mark.parametrize("name", [pytest.param(n, marks=marks(f"top-plant-{n}")) for n in FIRST_PLANTS])
def test_first_cycle_catches(sim, name):
    passed, reason, output = sim(f"top-plant-{name}")
    assert "RESULT FAIL" in output, f"planted fault not caught: {reason}"
    assert FIRST_PLANTS[name][2] in reason, f"planted fault caught by another check: {reason}"
