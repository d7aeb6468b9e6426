"""Tests known to fail, each with its reason. A test listed here that passes fails the run."""

MISSES = {
    "unit-jbuf-case-quick_restart": "the encapsulator's 1 ms hold-off after an engine reset is not built; a far end that "
                                    "restarts at once loses 81 packets as duplicates and old ones play in their place",
}


def marks(key):
    """pytest marks for the simulation named key."""
    import pytest

    result = [pytest.mark.sim(key)]
    if key in MISSES:
        result.append(pytest.mark.xfail(strict=True, reason=MISSES[key]))
    return result
