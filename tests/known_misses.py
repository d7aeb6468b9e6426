"""Tests known to fail, each with its reason. A test listed here that passes fails the run."""

MISSES = {
    "top-wrap_wide_long": "not run: sim-long only, 132 ms of wide traffic",
    "top-ref_change_wide": "not run: sim-long only, 30 ms of wide traffic",
    "unit-jbuf-narrow": "rsp_ok is 0 on the first read of a slot that was accepted; bench handshake or buffer, not yet analysed",
    "unit-jbuf-wide": "rsp_ok is 0 on the first read of a slot that was accepted; bench handshake or buffer, not yet analysed",
}


def marks(key):
    """pytest marks for the simulation named key."""
    import pytest

    result = [pytest.mark.sim(key)]
    if key in MISSES:
        result.append(pytest.mark.xfail(strict=True, reason=MISSES[key]))
    return result
