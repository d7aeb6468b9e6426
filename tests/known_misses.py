"""Tests known to fail, each with its reason. A test listed here that passes fails the run."""

MISSES = {
    "top-lane_drop_narrow": "after lane 3 returns its delay reaches 6451.3 lane clocks against 6400 +- 50; not yet analysed",
    "top-lane_drop_wide": "a lane-4 block after its return is missing from a packet; the allowance for wide readmission "
                          "in the bench may be too short, not yet analysed",
    "top-reset_egress": "after the egress reset a block that no lane sent is captured, possibly a record cut by the reset",
    "top-reset_engine": "port 0 asserts TX_ER during the engine reset, which the PHY model takes as an error",
    "top-reset_replay": "after the lane, transmit and receive resets a delay of 6450.4 lane clocks against 6400 +- 50",
    "top-model_narrow": "the design's frames differ from the model's at byte 20 (pseudowire label)",
    "top-model_wide": "the design's frames differ from the model's at byte 28 (timestamp)",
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
