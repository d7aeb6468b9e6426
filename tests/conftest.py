"""Start every selected simulation at once; each test then waits for its own."""

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import tbsim  # noqa: E402
from tbsim import Pool  # noqa: E402
import benches  # noqa: E402

POOL = Pool()


def pytest_configure(config):
    config.addinivalue_line("markers", "sim(key): runs the simulation named key")
    config.addinivalue_line("markers", "long: outside CI (make sim-long)")


def pytest_collection_finish(session):
    for item in session.items:
        for mark in item.iter_markers("sim"):
            POOL.submit(benches.RUNS[mark.args[0]])


def pytest_sessionfinish(session, exitstatus):
    POOL.shutdown()


def pytest_terminal_summary(terminalreporter):
    """Process starts that were tried again, so that none passes unseen."""
    if tbsim.START_RETRIES:
        terminalreporter.section("process starts tried again")
        for note in tbsim.START_RETRIES:
            terminalreporter.line(note)


def simulate(key):
    """(passed, reason, output) of a simulation, started if the hook has not done it."""
    run = POOL.submit(benches.RUNS[key])
    return run.future.result()


@pytest.fixture
def sim():
    return simulate
