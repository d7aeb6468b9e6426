"""Top-level scenarios: ple_top with the board, network and host models."""

import pytest

from benches import (ACCESS_PLANTS, CDC_PLANTS, FULL_HOLDOFF, GAIN_PLANTS, HOST_PATH_PLANTS, LONG, MEET_PLANTS,
                     MODEL_COMPARE, PLANTED, RATE_PLANTS, RECOVER_PLANTS, RELEASE_PLANTS, SHORT, SLOT_PLANTS)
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


# the playout read check must fail when it sees acquisition three cycles late
@pytest.mark.parametrize("name", [pytest.param("read_acq", marks=marks("top-plant-read_acq"))])
def test_read_check_catches(sim, name):
    passed, reason, output = sim(f"top-plant-{name}")
    assert "RESULT FAIL" in output, f"planted fault not caught: {reason}"
    assert "while its client is unacquired" in reason, f"planted fault caught by another check: {reason}"


# The hold-off after a release and the refused channel, each check on its own
# planted fault. The first failure must be the planted check's, and a bad input
# that several checks see must fail each of them.
RELEASE_REASONS = {
    "reenable-release": "disabled, within the hold-off",
    "reenable-held": "disabled, inside the hold-off",
    "reenable-keep": "packets in the hold-off after",
    "reenable-no_enable": "sent no packet within",
    "mode_wide-release": "after the change to wide, within the hold-off",
    "refused-none": "refused a channel, expected none",
    "refused-served": "waits for a channel, yet",
    "refused-kept": "expected its refused bit 1",
    "refused-release": "disabled, within the hold-off",
}
RELEASE_OUTPUTS = {
    "reenable-no_enable": ["no data after", "expected its acquired bit 1"],
}


@pytest.mark.parametrize("name", [pytest.param(n, marks=marks(f"top-plant-{n}")) for n in RELEASE_PLANTS])
def test_release_catches(sim, name):
    passed, reason, output = sim(f"top-plant-{name}")
    assert "RESULT FAIL" in output, f"planted fault not caught: {reason}"
    assert RELEASE_REASONS[name] in reason, f"planted fault caught by another check: {reason}"
    for words in RELEASE_OUTPUTS.get(name, []):
        assert words in output, f"planted fault missed by the check that reports '{words}': {reason}"


# a client counter read in an engine reset and an MDIO write while busy, each
# check on its wrong expectation, and the read placed after the release (early)
ACCESS_REASONS = {
    "meet_counter_reset-counter_ack": "client counter read in the engine reset answered 15, expected 06",
    "meet_counter_reset-early": "outside the engine reset",
    "meet_mdio_busy-taken": "PHY model saw 1 MDIO write frames after a write while busy, expected 2",
}


@pytest.mark.parametrize("name", [pytest.param(n, marks=marks(f"top-plant-{n}")) for n in ACCESS_PLANTS])
def test_access_catches(sim, name):
    passed, reason, output = sim(f"top-plant-{name}")
    assert "RESULT FAIL" in output, f"planted fault not caught: {reason}"
    assert ACCESS_REASONS[name] in reason, f"planted fault caught by another check: {reason}"


# the DECAP words read through the host port must fail on a wrong expected count
@pytest.mark.parametrize("name", [pytest.param("counters-decap", marks=marks("top-plant-counters-decap"))])
def test_decap_catches(sim, name):
    passed, reason, output = sim(f"top-plant-{name}")
    assert "RESULT FAIL" in output, f"planted fault not caught: {reason}"
    assert "after the injected frames" in reason, f"planted fault caught by another check: {reason}"


@pytest.mark.parametrize("name", [pytest.param(n, marks=marks(f"top-plant-{n}")) for n in RATE_PLANTS])
def test_rates_catch(sim, name):
    passed, reason, output = sim(f"top-plant-{name}")
    assert "RESULT FAIL" in output, f"planted fault not caught: {reason}"
    for words in RATE_PLANTS[name][1]:
        assert words in output, f"planted fault missed by the check that reports '{words}': {reason}"


# Requests that meet, each check on its planted fault. The first failure must be
# the first check's, and every listed check must fail.
@pytest.mark.parametrize("name", [pytest.param(n, marks=marks(f"top-plant-{n}")) for n in MEET_PLANTS])
def test_meet_catches(sim, name):
    passed, reason, output = sim(f"top-plant-{name}")
    words = MEET_PLANTS[name][1]
    assert "RESULT FAIL" in output, f"planted fault not caught: {reason}"
    assert words[0] in reason, f"planted fault caught by another check: {reason}"
    for each in words:
        assert each in output, f"planted fault missed by the check that reports '{each}': {reason}"


# Lane recovery, fill, deskew and egress-line checks on their planted faults. A
# design that fails the scenario itself fails there first, so the words of each
# check are looked for anywhere in the output.
@pytest.mark.parametrize("name", [pytest.param(n, marks=marks(f"top-plant-{n}")) for n in RECOVER_PLANTS])
def test_recover_catches(sim, name):
    passed, reason, output = sim(f"top-plant-{name}")
    assert "RESULT FAIL" in output, f"planted fault not caught: {reason}"
    for each in RECOVER_PLANTS[name][1]:
        assert each in output, f"planted fault missed by the check that reports '{each}': {reason}"


# the slot scenarios, each check on its bad input or wrong expectation
@pytest.mark.parametrize("name", [pytest.param(n, marks=marks(f"top-plant-{n}")) for n in SLOT_PLANTS])
def test_slots_catch(sim, name):
    passed, reason, output = sim(f"top-plant-{name}")
    words = SLOT_PLANTS[name][1]
    assert "RESULT FAIL" in output, f"planted fault not caught: {reason}"
    assert words[0] in reason, f"planted fault caught by another check: {reason}"


# the gain scenario's check that its writes met the loop, on too few writes
@pytest.mark.parametrize("name", [pytest.param(n, marks=marks(f"top-plant-{n}")) for n in GAIN_PLANTS])
def test_gains_catch(sim, name):
    passed, reason, output = sim(f"top-plant-{name}")
    assert "RESULT FAIL" in output, f"planted fault not caught: {reason}"
    for words in GAIN_PLANTS[name][1]:
        assert words in output, f"planted fault missed by the check that reports '{words}': {reason}"


# each clock-crossing rule must fail on its planted fault, and no other check first
CDC_REASONS = {
    "cdc_gray": "Gray source count went from",
    "cdc_link": "reset request fell before its acknowledge",
    "cdc_edge": "serializer reset released with an edge clock running",
}


@pytest.mark.parametrize("name", [pytest.param(n, marks=marks(f"top-plant-{n}")) for n in CDC_PLANTS])
def test_cdc_catches(sim, name):
    passed, reason, output = sim(f"top-plant-{name}")
    assert "RESULT FAIL" in output, f"planted fault not caught: {reason}"
    assert CDC_REASONS[name] in reason, f"planted fault caught by another check: {reason}"


# host writes that meet a release, a capture, a trace or a passing block, and the
# SDRAM DQ enable, each check on its wrong expectation
@pytest.mark.parametrize("name", [pytest.param(n, marks=marks(f"top-plant-{n}")) for n in HOST_PATH_PLANTS])
def test_host_paths_catch(sim, name):
    passed, reason, output = sim(f"top-plant-{name}")
    assert "RESULT FAIL" in output, f"planted fault not caught: {reason}"
    for words in HOST_PATH_PLANTS[name][2]:
        assert words in output, f"planted fault missed by the check that reports '{words}': {reason}"
