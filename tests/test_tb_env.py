"""Self-test of the testbench models, with no design in the loop."""

import pytest

from benches import ENV_CASES, ENV_PLANTS
from known_misses import marks


@pytest.mark.parametrize("case", [pytest.param(c, marks=pytest.mark.sim(f"env-{c}")) for c in ENV_CASES])
def test_env(sim, case):
    passed, reason, _ = sim(f"env-{case}")
    assert passed, reason


MODEL_CASES = ["model", "model_wide", "model-lossy", "model_wide-lossy"]


# the reference model standing in for the engine, through the same checks as the design
@pytest.mark.parametrize("case", [pytest.param(c, marks=marks(f"env-{c}")) for c in MODEL_CASES])
def test_env_model(sim, case):
    passed, reason, _ = sim(f"env-{case}")
    assert passed, reason


# every check of the environment must fail on its planted fault, the model
# comparison on a lane clock count off by one
@pytest.mark.parametrize("plant", [pytest.param(k, marks=pytest.mark.sim(f"env-plant-{k}"))
                                   for k in list(ENV_PLANTS) + ["model-compare"]])
def test_env_catches(sim, plant):
    passed, reason, output = sim(f"env-plant-{plant}")
    assert "RESULT FAIL" in output, f"planted fault {plant} not caught: {reason}"
    assert not passed
