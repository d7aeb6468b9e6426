"""The runner's process start: EFAULT is tried again, anything else is not."""

import errno
import subprocess

import pytest

import tbsim


class FailingStart:
    """Stands in for subprocess.run: raises the given errors, then returns."""

    def __init__(self, errors):
        self.errors = list(errors)
        self.calls = 0

    def __call__(self, command, **kwargs):
        self.calls += 1
        if self.errors:
            raise self.errors.pop(0)
        return subprocess.CompletedProcess(command, 0, "RESULT PASS\n", "")


def efault():
    return OSError(errno.EFAULT, "Bad address")


@pytest.fixture
def quick(monkeypatch):
    monkeypatch.setattr(tbsim.time, "sleep", lambda s: None)
    monkeypatch.setattr(tbsim, "START_RETRIES", [])


def test_efault_tried_again(monkeypatch, quick):
    start = FailingStart([efault()] * (tbsim.START_TRIES - 1))
    monkeypatch.setattr(tbsim.subprocess, "run", start)
    proc = tbsim.run_process(["Vtb_x"], capture_output=True, text=True)
    assert proc.stdout == "RESULT PASS\n"
    assert start.calls == tbsim.START_TRIES
    assert len(tbsim.START_RETRIES) == tbsim.START_TRIES - 1


def test_efault_every_try_raises(monkeypatch, quick):
    start = FailingStart([efault()] * tbsim.START_TRIES)
    monkeypatch.setattr(tbsim.subprocess, "run", start)
    with pytest.raises(OSError) as caught:
        tbsim.run_process(["Vtb_x"])
    assert caught.value.errno == errno.EFAULT
    assert start.calls == tbsim.START_TRIES


def test_other_error_not_tried_again(monkeypatch, quick):
    start = FailingStart([FileNotFoundError(errno.ENOENT, "No such file")])
    monkeypatch.setattr(tbsim.subprocess, "run", start)
    with pytest.raises(FileNotFoundError):
        tbsim.run_process(["Vtb_x"])
    assert start.calls == 1
    assert tbsim.START_RETRIES == []


def test_run_reports_failed_start(monkeypatch, quick, tmp_path):
    """A bench whose start fails on every try fails its test with the error."""
    start = FailingStart([efault()] * tbsim.START_TRIES)
    monkeypatch.setattr(tbsim.subprocess, "run", start)
    monkeypatch.setattr(tbsim, "BUILD", tmp_path)

    class Built:
        def build(self):
            return tmp_path / "Vtb_x", None

    passed, reason, _ = tbsim.Run(Built(), "harness", [], 10).execute()
    assert not passed
    assert reason.startswith("could not start Vtb_x") and "Bad address" in reason


def test_unit_run_reports_failed_start(monkeypatch, quick, tmp_path):
    """The same for the unit benches, which have their own runner."""
    import test_units_more

    start = FailingStart([efault()] * tbsim.START_TRIES)
    monkeypatch.setattr(tbsim.subprocess, "run", start)
    monkeypatch.setattr(test_units_more, "BUILD", tmp_path)

    class Built:
        def build(self):
            return tmp_path / "Vtb_x", None

    passed, reason, _ = test_units_more.UnitRun(Built(), "harness", [], 10).execute()
    assert not passed
    assert reason.startswith("could not start Vtb_x") and "Bad address" in reason
    assert start.calls == tbsim.START_TRIES
